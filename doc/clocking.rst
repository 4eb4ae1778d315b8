Clocks and resets
=================

The aligner runs on four clocks. Three of them are synchronous and come from
the ``clk_smp`` pin. ``clk_half`` and ``clk_q`` are divided from it on the
block, and ``clk_cfg`` comes from the chip controller and is asynchronous to
the other three. The three synchronous clocks are timed against each other on
every path, and no path among them is cut. Only the register port bridge
crosses between ``clk_cfg`` and ``clk_q``, through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period (ns)
     - Used by
   * - ``clk_smp``
     - pin ``clk_smp``
     - 115.2 MHz
     - 8.68
     - input, delay line, interpolator, snapshot writes
   * - ``clk_half``
     - divider, ``u_clocks/u_half_mux/u_cell``
     - 57.6 MHz
     - 17.36
     - lag MACs, accumulator banks, DFT, snapshot reads
   * - ``clk_q``
     - divider, ``u_clocks/u_q_mux/u_cell``
     - 28.8 MHz
     - 34.72
     - analyzer, harmonic store, register file, bridge (clk_q side)
   * - ``clk_cfg``
     - pin ``clk_cfg``, through ``u_clocks/u_cfg_mux/u_cell``
     - 25 MHz
     - 40.0
     - bridge (port side)

Divider
-------

The divider is two registers in ``pkda_clocks``. ``half_divided`` toggles on
every ``clk_smp`` edge, and ``quarter_divided`` toggles on the edges where
``half_divided`` is low. Both are cleared by the divider's own reset
synchronizer (``u_divider_reset_sync``), so both clocks are low in reset and
both rise on the first ``clk_smp`` edge after the divider leaves reset. From
then on every rising edge of ``clk_q`` falls on a rising edge of ``clk_half``
and of ``clk_smp``.

.. list-table::
   :header-rows: 1

   * - clk_smp edge after ``rst_smp_n`` rises
     - Event
   * - 2
     - ``rst_smp_n_sync`` and the divider's reset are released
   * - 3
     - ``clk_half`` and ``clk_q`` rise for the first time
   * - 5
     - ``rst_half_n`` is released
   * - 7
     - ``rst_q_n`` is released
   * - 3 + 4k
     - ``clk_half`` and ``clk_q`` rise together

The divider is clocked from a branch of its own, the buffer
``u_clocks/u_divider_clock_buf/u_cell``, which the placement puts beside the
``clk_smp`` pin. In the release 1.0 run its registers were clocked
0.21 ns after the pin at the slow corner. They (the two divider registers and
the divider's reset synchronizer) only generate clocks and share no data path
with the other registers, so the specification counts them as part of the
clock network and the skew report lists them apart.

Two concurrent assertions in ``pkda_clocks`` check the divider in every RTL
simulation outside test mode. ``a_start_together`` requires both divided
clocks to rise on the edge after the divider's reset is released, and
``a_rise_together`` requires that ``clk_q`` never rises without ``clk_half``.
No assertion holds the clocks low in reset. The clock phase simulation
(``make clock_phase_rtl`` and ``clock_phase_netlist``) checks that, together
with the first rise after each release, on the RTL and on the final netlist.

Clock multiplexers and modes
----------------------------

Each divided clock and ``clk_cfg`` passes through a kit multiplexer cell
(``sg13g2_mux2_2``, instance ``u_cell`` inside ``pkda_clock_mux``) that
``test_mode`` switches to the ``clk_smp`` pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_half``, ``clk_q``, ``clk_cfg``
     - Reset synchronizers
   * - ``func``
     - 0
     - 0
     - divider outputs and the ``clk_cfg`` pin
     - in use
   * - ``shift``
     - 1
     - 1
     - the ``clk_smp`` pin, at 20 MHz
     - bypassed to the reset pins

In ``shift`` every register is clocked from the ``clk_smp`` pin, including the
``clk_cfg`` domain, and each reset synchronizer passes its reset pin straight
through, so the scan chains see no divided or asynchronous clock.

The ``clk_cfg`` multiplexer stands beside the ``clk_cfg`` pin on the north
edge, across the die from the ``clk_smp`` pin. Its test input is driven by a
buffer of its own beside the ``clk_smp`` pin (``clk_cfg_test``), and the
clock tree buffers the long wire behind it, so this wire does not load the
pin or delay the divider's branch.

Both inputs of every clock multiplexer arrive at the same time. The layout
adds delay cells to the earlier input until the functional clock and the
``clk_smp`` pin's clock meet within 0.05 ns at the multiplexer. In the
release 1.0 run they met about 0.55 ns after the pin for ``clk_half`` and
``clk_q`` and about 0.47 ns for ``clk_cfg``, on placement estimates at the
slow corner. Each tree therefore has the same insertion delay in both modes,
and paths between trees need no extra hold cells in ``shift``.

Generated clocks
----------------

You define the generated clocks on the multiplexer outputs, after the divider
register, not on the register's output pin, because a clock defined on the
register's output stops the tree builder. The constraints therefore read as
follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Master
     - Division
   * - ``clk_half``
     - ``u_clocks/u_half_mux/u_cell/X``
     - ``clk_smp``
     - 2
   * - ``clk_q``
     - ``u_clocks/u_q_mux/u_cell/X``
     - ``clk_smp``
     - 4

Because the generated clocks start at the cell output, the divider register's
clock-to-output and the multiplexer delay become source latency, and the tree
builder balances the divided trees against the ``clk_smp`` trunk.

Insertion delay
---------------

The chip balances the ADC capture and DAC blocks to 2.7 ns of insertion
delay. The block's pin-fed trees are built to that figure, and the divided
trees are built to follow ``clk_smp``. Insertion delay is measured from the
clock pin to every register and SRAM clock pin of the clock, with nominal
delays, and the divider's own registers are left out. The block must meet
the rules below.

.. list-table::
   :header-rows: 1

   * - Clocks
     - Rule
   * - ``clk_smp``, ``clk_cfg``
     - At the slow corner the mean arrival is within 0.05 ns of 2.7 ns, and
       every sink lands between 2.6 and 2.8 ns.
   * - ``clk_half``, ``clk_q``
     - At the slow corner every sink lands at most 3.2 ns after the
       ``clk_smp`` pin. Each tree is built to match the measured latency of
       ``clk_smp``, not a fixed number.
   * - each of the four clocks
     - The skew within the domain is at most 0.6 ns.
   * - ``clk_smp``, ``clk_half``, ``clk_q``
     - On every crossing path among the three clocks, the launch and capture
       clocks differ by at most 0.5 ns with the 5% derate, at the slow and at
       the fast corner.

The port budgets count from the block's own mean arrival, so an error in the
mean of ``clk_smp`` or ``clk_cfg`` moves margin between this block and its
neighbours without showing in the block's sign-off. A tolerance of 0.05 ns
keeps that error small against the 0.5 ns crossing skew. The 0.1 ns allowed
on each sink is what the extraction leaves after the routed trim.

The clock tree step builds each tree and adds delay cells at its root until
its mean arrival on placement estimates reaches 2.6 ns, 0.1 ns under the
target. The routed trees differ from these estimates by up to 0.08 ns either
way, and a chain of delay cells can be lengthened in fine steps but shortened
only a little, so every tree is left early. After routing, ahead of the ECO
repair, the trim step swaps or adds delay cells in each tree's root chain on
the extracted wires of the routed layout, until ``clk_smp`` and ``clk_cfg``
reach 2.72 ns on the layout tool's extraction, which sign-off's extraction
reads about 0.02 ns earlier, and the divided trees the trimmed mean of
``clk_smp``, and
delays any SRAM clock pin that comes more than 0.08 ns before its clock's
mean. It reroutes only the nets that it changed. The Floorplan chapter
describes both steps.

The Integration chapter gives the insertion delay that each tree reached at
both corners in the release 1.1 run. The table gives the skew that ``make
clock_report_slow`` and ``clock_report_fast`` measured in that run on
sign-off's extraction of the routed layout, over every sink, gated or not.

.. list-table::
   :header-rows: 1

   * - Skew, release 1.1 run (ns)
     - Slow corner
     - Fast corner
   * - within ``clk_smp``
     - 0.114
     - 0.088
   * - within ``clk_half``
     - 0.164
     - 0.134
   * - within ``clk_q``
     - 0.132
     - 0.082
   * - within ``clk_cfg``
     - 0.003
     - 0.003
   * - worst crossing path, with the 5% derate
     - 0.365 (``clk_half`` to ``clk_q``)
     - 0.173 (``clk_smp`` to ``clk_q``)
   * - worst crossing path, nominal
     - 0.112 (``clk_half`` to ``clk_q``)
     - 0.063 (``clk_smp`` to ``clk_q``)

Clock gating
------------

The correlator, the snapshot capture and the analyzer are idle through most
of each frame. In a frame of 33,000 ``clk_q`` cycles the lag-MAC pass takes
about 4,100 cycles, the DFT up to about 16,300 at 127 harmonics, and the
capture 128. Their data-path registers are therefore clocked through seven
unit gates that open only while their unit works, and the registers that
load only now and then (results, settings, sums, counters) through 22 load
gates that open only on the edges that load them. The real-time path (input,
delay line, interpolator) works on every sample and has no gate.

Every gate is an instance of ``pkda_clock_gate``, a wrapper around the kit's
integrated clock gate ``sg13g2_slgcp_1`` (instance ``u_cell``). The gate
holds its enable in a latch that is open while the clock is low, and passes
the clock while the latch holds 1. An enable that a register raises on one
edge therefore passes the next edge, and an enable that falls on one edge
stops the next. The gate's test enable (pin ``SCE``) is ORed with the enable
ahead of the latch.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers behind the gate
   * - ``u_correlator/u_lag_mac/u_clock_gate``
     - ``clk_half``
     - ``mac_busy``
     - read data, kicker window and its shadow, products, accumulators,
       block sums
   * - ``u_correlator/u_dft/u_clock_gate``
     - ``clk_half``
     - ``dft_busy``
     - phase delay, window shift and saturation, sine and cosine, products,
       low and high sums
   * - ``u_correlator/u_banks/u_clock_gate``
     - ``clk_half``
     - ``mac_busy``, ``dft_busy`` or a memory-window access in progress
     - bank read registers, read-modify-write sums and write data, DFT
       word select
   * - ``u_correlator/u_snapshot/u_clock_gate``
     - ``clk_smp``
     - ``capture_busy``
     - sample registers of the write port, first kicker window
   * - ``u_analyzer/u_cordic/u_clock_gate``
     - ``clk_q``
     - CORDIC start or busy
     - CORDIC x, y and angle
   * - ``u_analyzer/u_divider/u_clock_gate``
     - ``clk_q``
     - divider start or busy
     - divider remainder, quotient and divisor
   * - ``u_analyzer/u_clock_gate``
     - ``clk_q``
     - harmonic step not idle
     - phase unwrapping, stored magnitude, the fit's shift-and-add multiplier

The banks' gate also clocks the four bank SRAMs, since it is open for every
access of them. The answer register of the memory window (``mem_rdata`` in
the banks) has a load gate of its own. A snapshot piece goes into it straight
from the snapshot buffer's read port, and a bank piece from the bank read
registers, which are behind the banks' gate.

Rules for the gated units
~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is a reset register of the gate's own clock, or an OR of such
registers, ahead of the gate. A register behind a gate loads on the edges
after the one that raises its enable, never on that edge itself, so each
gate is open at least one edge before the first edge that its unit needs.
The table gives the margin, counted from the edge that raises the enable,
as the units' pipelines in the Correlator and Analyzer chapters give it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable rises on edge
     - First edge that needs a gated register
   * - lag MAC array
     - E, pass pending
     - E + 4 at the earliest (first read data)
   * - DFT
     - E, DFT pending
     - E + 2 at the earliest (first phase)
   * - accumulator banks, DFT read
     - E, DFT pending
     - E + 2 at the earliest (first word select)
   * - accumulator banks, memory window
     - E, window access leaves idle
     - E + 4 at the earliest (bank read register)
   * - snapshot capture
     - E, capture armed
     - E + 1 at the earliest (first sample for the write port)
   * - CORDIC, divider
     - E, start register set
     - E + 1 (operands loaded)
   * - fit
     - E, harmonic step leaves idle
     - E + 19 at the earliest (first CORDIC result)

Each enable stays high until after the last edge at which its unit loads a
register: ``mac_busy`` until the write-back of the last block is done,
``dft_busy`` until the last harmonic's result is out, ``capture_busy`` until
the last sample has gone to the write port, busy until the CORDIC or the
divider has its result, and the harmonic step until the edge after the
fit's last shift-and-add step.

Control stays on the ungated clock: request and start edge detectors, busy
and done flags, state machines, tags, counters, results and every register
that a request or a start clears. A gate in front of the snapshot's
state, ``mac_done`` or the fit's sums would lose the first capture after
reset, hold ``mac_done`` through the next frame, or start a fit from the last
frame's sums, so these have no unit gate. The only SRAMs behind a gate are
the four banks, whose gate opens for every access, the memory-window reads
included. The last write-back write comes on the edge on which ``mac_busy``
falls, which the gate still passes. The other SRAMs stay on their clocks.

The accumulator banks' gate opens for every memory-window access of the
register port, from the cycle in which the access leaves idle until it returns
to idle. A window read of a bank waits while the MAC pass or the DFT runs,
and while they run the gate is open anyway.

Load gates
~~~~~~~~~~

Each enable group of 16 bits or more on ``clk_half`` and ``clk_q`` outside
the unit gates has a load gate in the RTL, whose enable is the exact
condition on which its registers load. The registers then take their new
value on every edge that the gate passes and need no hold multiplexer. Such
an enable may be logic of the gate's own clock domain, as an inferred gate's
would be. No enable reads a register of another synchronous clock. The
register file's gates read the port bridge's held address, which the bridge
holds while the request that qualifies it stands, like every other use of it.

.. list-table::
   :header-rows: 1

   * - Load gates
     - Clock
     - Registers
     - Bits
   * - ``u_correlator/u_dft/u_result_gate``
     - ``clk_half``
     - DFT result and harmonic number
     - 71
   * - ``u_correlator/u_banks/u_mem_rdata_gate``
     - ``clk_half``
     - memory-window answer
     - 16
   * - ``u_correlator/u_lag_mac/u_cycle_count_gate``, ``u_mac_cycles_gate``
     - ``clk_half``
     - cycle count of the pass and its result
     - 32
   * - 14 gates in ``u_analyzer``
     - ``clk_q``
     - frame settings, divider operands, fit sums, magnitude sum, errors,
       steps, update stamp, store data, frame, update and skip counters
     - 433
   * - 4 gates in ``u_regs``
     - ``clk_q``
     - magnitude threshold, settle time, stamp high half, read data
     - 64

Groups under 16 bits, and counters that load on most edges, keep their
multiplexers. Among them are the step limit's latched copy, 12 bits that load
with the frame settings, and the three limited-step bits that load in the
steering step. They stay on the ungated ``clk_q`` tree with an enable. A
gate's clock pin draws about 7 fJ on each edge at the typical corner and a
held flop about 10 fJ, so 16 bits repay their gate once they idle a tenth of
the time, and fewer, larger gates are easier to balance in the tree. In the
release 1.1 run synthesis gave 969,012 um2 of cells and SRAMs, 4,545 um2 less
than release 1.0, and utilization at placement came to 51.5%, inside the band
that the Floorplan chapter holds.

Synthesis may add gates of the same cell on the remaining enable groups of
``clk_half`` and ``clk_q`` outside the RTL's gates, where a group holds at
least 16 register bits. ``clk_smp`` and ``clk_cfg`` get no inferred gate,
because their sinks must land within 0.1 ns of 2.7 ns, and the port bridge's
crossing registers get none either. A gate's clock pin draws about 7 fJ on
each edge at the typical corner and a held flop about 10 fJ, so 16 bits repay
their gate once they idle a tenth of the time, and fewer, larger gates are
easier to balance in the tree. Each inferred gate's enable is the load
condition of its registers, so it needs no rule of its own. It is open
whenever its registers load, also in reset where the load condition does not
depend on the reset. The synthesis tool takes no enable whose registers, or
the registers that compute it, are cleared through the test-mode bypass of a
reset synchronizer, and every enable of the block is, so the release 1.1
netlist has no inferred gate, and the load gates above stand in for them.
The layout and the clock report handle inferred gates all the same.

Reset, modes and test
~~~~~~~~~~~~~~~~~~~~~

Every unit gate's enable register is cleared by its domain's reset, so
every unit gate is shut from reset on, and every load gate or inferred gate
follows the load condition of its registers, which is defined from reset on. The gate's latch takes the 0 on the first low phase of its
clock, and the divided clocks stay low through reset, so the latches of
``clk_half`` and ``clk_q`` gates are open and shut before the first rising
edge. No register behind a gate is read before its unit has loaded it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Gates
   * - ``func``
     - 0
     - 0
     - follow their enables
   * - test, capture
     - 1
     - 0
     - follow their enables
   * - ``shift``
     - 1
     - 1
     - held open

``scan_en`` drives the test enable of every gate, the inferred ones too, so
every gate is open while the chains shift. In test mode with ``scan_en`` low
the gates keep their function, and ``test_mode`` does not open them. Each
enable register and the registers behind its gate share one clock, so a gate
works alike at any clock rate, also with every clock on the ``clk_smp`` pin,
and the capture cycles of a scan test then exercise the enables and the
gates' latches. ``test_mode`` changes only while both resets are asserted,
and ``scan_en`` changes while ``clk_smp`` is high, so that each gate's latch
sees a settled test enable in the low phase before the next edge. The
Integration chapter lists both for the chip's test controller.

Clock tree and gating checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate of the RTL is placed near the centroid of its registers and drives
a subtree of its own. A unit gate's clock input hangs on its clock's head
cell (the ``clk_smp`` trunk buffer or the clock multiplexer of the other
clocks) through a feed buffer of its own, and the tree builder buffers the
wire from there to the gate. A load gate's feed buffer stands beside the
gate, and one shared buffer beside the head drives the load gates' feed
buffers of its clock through a tree of their own. Each clock's ungated
registers hang on the head through a feed buffer too. Every tree, gated or
not, therefore has a root chain of its own, which the tree step and the trim step delay to the clock's insertion
delay apart from the others, so the insertion delay rules and skew limits
above apply to every sink, gated or not. An inferred gate is a node of its
clock's tree: the tree step moves its clock input up the tree, level by
level, until its registers land with the rest. The clock report counts the
sinks behind gates and the gates of each clock, and fails on any sink, gated
or not, outside the rules, and on a gate that passes no clock.

Each gate's enable is timed to its clock input with the gate's setup and hold
checks, in both modes at every corner. The enable register is clocked at the
full insertion delay, and the gate earlier by its subtree's delay, so
the setup check loses that difference (under 1.5 ns) against the period. The
shortest budget is the snapshot gate's on ``clk_smp``, 8.68 ns less the
subtree's delay, the gate's setup and the uncertainty, which leaves several
nanoseconds for the enable's own path. Hold gains the same difference.
``scan_en`` is a constant in both timed modes, so its path to the test enable
pins is not timed, and the chip's test controller keeps it settled as above.

Power estimate
~~~~~~~~~~~~~~

Release 1.0 drew 28.2 mW on the workload run (five frames, harmonics 2 to 40,
steering on) at the typical corner. Nearly all of the gated units' register
power is the clock pin's, so a gate saves about the power of its registers
and of the tree below it times its idle fraction. The idle fractions come
from the busy flags in the activity of the release 1.0 workload run.

.. list-table::
   :header-rows: 1

   * - Gated part
     - Release 1.0 (mW)
     - Idle on the workload
     - Saving (mW)
   * - lag MAC registers
     - 1.63
     - 89%
     - 1.4
   * - DFT registers
     - 1.21
     - 86%
     - 1.0
   * - bank registers, about 390 of 477 behind the gate
     - 1.07
     - 75%
     - 0.65
   * - snapshot registers, 92 of 126
     - 0.61
     - 99.6%
     - 0.45
   * - analyzer registers behind the unit gates
     - about 0.4
     - 97%
     - 0.35
   * - ``clk_half`` tree below the gates
     - about 1.9 of 2.2
     - about 80%
     - 1.5
   * - ``clk_smp`` and ``clk_q`` leaves below the gates
     - about 0.35
     - 97%
     - 0.3
   * - gates' own clock pins and enables
     -
     -
     - -0.1

That is about 5.5 mW, or 22.7 mW, from the unit gates. The margin to
23.0 mW is thin, and the DFT's share falls with the harmonic count. At 127
harmonics the DFT is busy about half the frame, and the same estimate gives
about 23.4 mW. On the layout the unit gates alone gave 23.9 mW, because the
ungated control of the gated units and the feeds of their trees kept more
than the estimate allowed. The load gates and the bank SRAMs' gated clock
brought the figure under the goal. The Clock gating run record gives the
figure of each step, and the Integration chapter the release figure by unit
and by clock.

Crossing between clk_cfg and clk_q
----------------------------------

Two single-bit levels cross between ``clk_cfg`` and ``clk_q``, the request and
the acknowledge of the register port, each through a ``pkda_sync`` instance in
``pkda_bridge``. A third synchronizer brings ``rst_q_n`` to ``clk_cfg`` for
``STATUS``. The transfer itself (address, direction, write data and read data)
stays in holding registers that change only at the start or end of a transfer
and are read on the other side only while the level that guards them is
stable. These paths carry no synchronizer. You constrain them with a maximum
delay of half a ``clk_q`` period (17.36 ns) in each direction instead of
timing them between the two clocks, which keeps the skew among these bits far
below the two synchronizer stages, and you leave their hold untimed.

Resets
------

Each reset pin is asserted asynchronously and released synchronously to the
clock of each domain that it clears. The synchronizers are ``pkda_reset_sync``
instances in ``pkda_clocks``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized resets
     - Clears
   * - ``rst_smp_n``
     - ``rst_smp_n_sync``, ``rst_half_n``, ``rst_q_n``, the divider's own
     - the ``clk_smp``, ``clk_half`` and ``clk_q`` domains and the divider
   * - ``rst_cfg_n``
     - ``rst_cfg_n_sync``
     - the ``clk_cfg`` side of the register port bridge

A reset of ``rst_smp_n`` alone stops both divided clocks low, clears every
processing register and every setting, and restarts the analyzer's frame and
cycle counters at 0 when ``rst_q_n`` is released. The register port stays
alive. ``STATUS`` bit 0 reads 1 from at most three ``clk_cfg`` cycles after
``rst_q_n`` falls until at most three ``clk_cfg`` cycles after it rises, and a
transfer to any other address waits without acknowledge until then. A
transfer that the ``clk_q`` side had not carried out when the reset began is
carried out after the reset, on the reset registers.

A reset of ``rst_cfg_n`` alone clears the port side of the bridge and holds
``cfg_ack`` low. Processing continues with its settings. The ``clk_q`` side
sees the request level fall and cancels a memory-window read that is waiting
on the correlator, or drops its acknowledge if it had already answered. The
memory contents of the SRAMs are never cleared by a reset.

Minimum reset lengths
---------------------

Both resets are asserted asynchronously, so each register is cleared as soon as
its reset input falls. What sets the minimum length is the handshake across the
bridge, which must be clean when the reset ends.

``rst_smp_n`` must stay low for at least 20 ``clk_smp`` cycles (174 ns). The
port side sees ``rst_q_n`` fall through a two-flop synchronizer and withdraws
a waiting request within four ``clk_cfg`` cycles (160 ns), counting one cycle
for the pin's arbitrary phase. The ``clk_q`` side samples the request again no
earlier than one ``clk_q`` cycle after ``rst_q_n`` rises, which is seven
``clk_smp`` cycles after ``rst_smp_n`` rises. With 20 cycles of reset the
request is withdrawn before the ``clk_q`` side can act on it, so a transfer
that the reset interrupted is carried out once after the reset, never twice. The same length covers the
divider's and every domain's synchronizer, which clear asynchronously.

``rst_cfg_n`` must stay low for at least 12 ``clk_cfg`` cycles (480 ns). The
request level falls with the reset. The ``clk_q`` side sees it low after at
most three ``clk_q`` cycles and enters its cancel state on the fourth. The
register file then withdraws a waiting memory-window read, holds
``mem_cancel`` for four cycles until the correlator has dropped its
acknowledge, and reports the cancel, and the ``clk_q`` side returns to idle two
cycles later. That is at most 11 ``clk_q`` cycles (382 ns). One more
``clk_cfg`` cycle covers the pin's phase, so at the end of a 12-cycle reset
both crossing levels are low and the ``clk_q`` side is idle. The port side
also reads the acknowledge as high until its synchronizer has sampled the real
level, so it never starts a transfer over a stale acknowledge even after a
shorter reset.

Both resets may be asserted together, in any order and at any time. Each
minimum length above holds on its own.
