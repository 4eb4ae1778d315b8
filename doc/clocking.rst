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
     - 115.2 MHz grade
     - 144 MHz grade
     - Used by
   * - ``clk_smp``
     - pin ``clk_smp``
     - 115.2 MHz, 8.68 ns
     - 144 MHz, 6.944 ns
     - input, delay line, interpolator, snapshot writes
   * - ``clk_half``
     - divider, ``u_clocks/u_half_mux/u_cell``
     - 57.6 MHz, 17.36 ns
     - 72 MHz, 13.888 ns
     - lag MACs, accumulator banks, DFT, snapshot reads
   * - ``clk_q``
     - divider, ``u_clocks/u_q_mux/u_cell``
     - 28.8 MHz, 34.72 ns
     - 36 MHz, 27.776 ns
     - analyzer, harmonic store, register file, bridge (clk_q side)
   * - ``clk_cfg``
     - pin ``clk_cfg``, through ``u_clocks/u_cfg_mux/u_cell``
     - 25 MHz, 40 ns
     - 25 MHz, 40 ns
     - bridge (port side)

Clock grades
------------

The block has two speed grades, 115.2 MHz and 144 MHz, built from one
netlist and one layout. They differ only in the frequency of ``clk_smp`` and
of the two clocks divided from it. ``clk_cfg`` stays at 25 MHz and
asynchronous. From release 4.0 each release is signed off at both grades in
one sign-off run, which times the functional mode at each grade (``func`` at
8.68 ns and ``func_144`` at 6.944 ns) and ``shift``, at the slow and the fast
corner. Release 3.1 was signed off at 115.2 MHz alone.

The function is the same at both grades in every ``clk_smp``, ``clk_half``
and ``clk_q`` cycle. Every count of these cycles in the specification
therefore holds at both grades, among them the latency of 13 ``clk_smp``
edges, the 8,192 ``clk_half`` cycles of a MAC pass and the 33,000 ``clk_q``
cycles of a frame. Every budget given in nanoseconds holds unchanged as
well: 3.5 ns input delay on the ADC pins, 4.3 ns output delay on
the DAC pins, 20 ns each way on the register port, 2.7 ns insertion delay
from the clock pins (at most 3.2 ns through the dividers), 0.6 ns of skew in
a domain and 0.5 ns on a crossing, 50 ps of hold uncertainty and the shift
clock of 20 MHz.

What moves with the grade is the ratio of the synchronous clocks to
``clk_cfg`` and every figure in nanoseconds or microseconds that comes from a
cycle count. The specification gives these as formulas in the periods T_smp,
T_half = 2 T_smp, T_q = 4 T_smp and T_cfg = 40 ns. The table holds those of
this chapter and of the frame. The Interface chapter gives the register
port's latencies and the window of a ``CONTROL`` write before ``cfg_ack``
(Register port, Port timing), and the main document the latency in
nanoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - 115.2 MHz
     - 144 MHz
   * - setup uncertainty of ``clk_smp``, ``clk_half``, ``clk_q``
     - 3% of the period, rounded up to the picosecond
     - 0.261, 0.521, 1.042 ns
     - 0.209, 0.417, 0.834 ns
   * - setup uncertainty of ``clk_cfg``
     - 3% of T_cfg
     - 1.2 ns
     - 1.2 ns
   * - turn, revolution frequency
     - 256 T_smp, 1 / (256 T_smp)
     - 2.222 us, 450 kHz
     - 1.778 us, 562.5 kHz
   * - snapshot capture (512 samples)
     - 512 T_smp
     - 4.444 us
     - 3.555 us
   * - MAC pass at ``LAG_MACS`` = 8
     - 8,192 T_half
     - 142.21 us
     - 113.77 us
   * - frame, the time between two updates
     - 33,000 T_q
     - 1,145.76 us (872.8 Hz)
     - 916.608 us (1,091.0 Hz)
   * - frame in ``clk_cfg`` periods
     - 33,000 T_q / T_cfg
     - 28,644, exactly
     - 22,915.2
   * - ``clk_cfg`` period in ``clk_q`` periods
     - T_cfg / T_q
     - 1.152
     - 1.44
   * - bound on the register port crossing (Crossing between clk_cfg and
       clk_q)
     - T_q / 2
     - 17.36 ns
     - 13.888 ns
   * - bound on ``rst_smp_n`` to its synchronizers
     - T_smp
     - 8.68 ns
     - 6.944 ns
   * - minimum length of ``rst_smp_n`` (Minimum reset lengths)
     - 20 T_smp
     - 173.6 ns
     - 138.88 ns
   * - minimum length of ``rst_cfg_n`` (Minimum reset lengths)
     - 12 T_cfg
     - 480 ns
     - 480 ns

Because a frame is not a whole number of ``clk_cfg`` periods at 144 MHz, a
register write that is repeated at a fixed count of ``clk_cfg`` cycles from
one frame to the next moves 0.2 T_cfg (8 ns) a frame against the frame
cycle. One ``clk_cfg`` period spans more than one ``clk_q`` period at both
grades, so a write that is stepped by whole ``clk_cfg`` periods can pass
over a given ``clk_q`` cycle. To land a write in a chosen ``clk_q`` cycle,
such as the update's own, place the ``clk_cfg`` edge that takes the request
by the access edge of the Interface chapter (Register port, Port timing).

The power figures of the specification are those of the workload run at
115.2 MHz, and power is judged at that grade. The Integration chapter (Power)
gives the figure at 144 MHz.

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
   * - 1
     - ``rst_smp_n_sync`` is released where the pin rises between the
       arrivals of the divider's clock branch and of the main tree (about
       0.24 and 2.7 ns after the pin's edge at the slow corner)
   * - 2
     - the divider's reset is released, and ``rst_smp_n_sync`` for a release
       outside that window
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
both corners in the release 4.1 run (runs/release_4_1.rst). The table gives
the skew that ``make clock_report_slow`` and ``clock_report_fast`` measured
in that run on sign-off's extraction of the routed layout, over every sink,
gated or not. ``make clock_report_slow_144`` and ``clock_report_fast_144``
read the same layout with the functional constraints at 6.944 ns and gave
the same figures.

.. list-table::
   :header-rows: 1

   * - Skew, release 4.1 run (ns)
     - Slow corner
     - Fast corner
   * - within ``clk_smp``
     - 0.087
     - 0.110
   * - within ``clk_half``
     - 0.187
     - 0.091
   * - within ``clk_q``
     - 0.196
     - 0.090
   * - within ``clk_cfg``
     - 0.018
     - 0.014
   * - worst crossing path, with the 5% derate
     - 0.394 (``clk_half`` to ``clk_q``)
     - 0.183 (``clk_smp`` to ``clk_half``)
   * - worst crossing path, nominal
     - 0.142 (``clk_half`` to ``clk_q``)
     - 0.068 (``clk_smp`` to ``clk_half``)

In the release 3.1 run the skew within a domain was at most 0.126 ns at the
slow corner, and the worst crossing path 0.317 ns with the derate. In the
release 4.0 run they were 0.197 and 0.331 ns.

Clock gating
------------

The correlator, the snapshot capture and the analyzer are idle through most
of each frame. In a frame of 33,000 ``clk_q`` cycles the lag-MAC pass takes
about 4,100 cycles, the DFT up to about 16,300 at 127 harmonics, and the
capture 128. Their data-path registers are therefore clocked through seven
unit gates that open only while their unit works, and the registers that
load only now and then (results, settings, sums, counters) through 22 load
gates that open only on the edges that load them. The real-time path (input,
delay line, interpolator) works on every sample, and from release 3.1 it has
one gate, a load gate on ``clk_smp`` in front of the interpolator's
coefficient set, which passes only the edge after the phase changes. The
block has 30 gates in all.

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

On ``clk_smp`` one load gate, added in release 3.1, clocks the
interpolator's coefficient set. Without it the 128 registers take the set of
the current phase at every edge, and the gate passes only the edge after
``tap_select`` changes, the one edge at which that set can differ. Its
enable is the register ``tap_change``. The Real-time path chapter
(Coefficient register) shows that the output is unchanged.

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
   * - ``u_realtime/u_interp/u_coef_gate``
     - ``clk_smp``
     - interpolator coefficient set
     - 128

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
because their sinks must land within 0.1 ns of 2.7 ns, and an inferred gate
sits inside its clock's tree, without a root chain of its own that the trim
step could set. The port bridge's crossing registers get none either. The
coefficient gate on ``clk_smp`` is a gate of the RTL, and its subtree has a
root chain of its own like every other tree (Clock tree and gating checks).
Each inferred gate's enable is the load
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

The coefficient gate is the one gate whose enable is set in reset.
``tap_change`` is set while the ``clk_smp`` domain's reset is asserted, so the
gate's latch holds 1 from the first low phase of ``clk_smp`` in reset, and
the first edge after the reset loads the set of phase 0 over the
register's reset value of 0.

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

On ``clk_smp`` every gate hangs on the trunk buffer through a feed buffer of
its own, as a unit gate does, the coefficient load gate included. A shared
load feed's tree reaches its gates late, and the sinks of ``clk_smp`` must
land within 0.1 ns of 2.7 ns, which the trim step can approach only by adding
delay. All the ``clk_smp`` trees thus start at the trunk buffer beside the
pin, and global placement keeps the rows there at 30% density, so that the
trim step finds room for the cells that it swaps into the root chains. With
those rows full, trimmed cells were legalized up to 69 um away and missed
their delay by up to 0.09 ns.

From release 3.1 the tree builder gathers up to eight sinks within 100 um
into each leaf cluster and drives it with a ``sg13g2_buf_2``, and the levels
above the leaves use ``sg13g2_buf_4`` and larger. Most of a tree's power is
in its leaf drivers. In the release 3.0 run the clusters were held to 50 um,
and the 249 leaf drivers of the ``clk_smp`` tree, 160 of them ``buf_4``,
drove 1,192 register clock pins, 4.8 each, and drew 1.70 mW of the tree's
2.75 mW. Eight is the fanout limit of the kit's cells on clock nets, and a
``buf_2`` drives eight clock pins well within the slew limit of 150 ps at the
typical corner. The worst clock pin slew at that corner was 90 ps in the
release 3.1 run, 92 ps in the release 4.0 run and 91 ps in the release 4.1
run, against 54 ps in release 3.0's. In a trial with ``buf_2`` on the upper
levels as well, the gated trees of ``clk_half`` came out about 0.09 ns later,
and the banks' gated sinks reached 3.14 ns against the 3.2 ns limit, so those
levels keep the larger buffers.

Each gate's enable is timed to its clock input with the gate's setup and hold
checks, in both modes at every corner. The enable register is clocked at the
full insertion delay, and the gate earlier by its subtree's delay, so
the setup check loses that difference (under 1.5 ns) against the period. The
shortest budget is the snapshot gate's on ``clk_smp``, one period T_smp less
the subtree's delay, the gate's setup and the uncertainty, which leaves
several nanoseconds for the enable's own path at both grades. The coefficient
gate's budget is of the same kind, and its enable comes straight from a
register. Hold gains the same difference.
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
figure of each step, and the Integration chapter the release figures by
memory and by clock.

Macro access and recovery (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power analysis gives each SRAM port's clock pin the energy of the
Liberty ``when`` condition that holds at the edge, and it takes the
probability of each condition from the duties of the enable pins over the
run, as if the pins were independent. The wrappers drive correlated enables.
A two-port macro takes ``A_MEN`` and ``A_WEN`` from its write enable and
``B_MEN`` and ``B_REN`` from its read enable. A one-port macro takes
``A_MEN`` from its enable and ``A_WEN`` from its write strobe, and up to
release 3.0 ``A_REN`` from the inverse of the write strobe. The delay memory
writes at half the edges, so the analysis weights its write condition by
0.5 x 0.5 = 0.25 and counts half the writes that occur, and its reads
likewise. The snapshot buffers' reads (a duty of about 0.11 on ``clk_half``,
squared) and the banks' accesses behind their gated clock (a duty of 0.036
over the run against 0.137 of the gated edges) are undercounted in the same
way. Release 2.1's 256x16 delay memory had both enables tied high, and there
the weights are exact.

``make macro_access`` therefore counts the accesses. In the testbench's
workload run it takes, at every rising edge of each port's own clock pin
(behind its gate), the state of that port's enable pins, and adds the energy
of the one ``when`` condition of the macro's typical Liberty file that the
state selects. Ports A and B are counted apart, each at its own clock,
because the snapshot buffers write on ``clk_smp`` and read on ``clk_half``.
Each macro's counted access power replaces the access part that the
analysis's own formula gives, and the rest of its figure (other pins,
leakage) is kept. The corrected block total must stay at or below the
project's power goal of 23.0 mW. The check fails where the total is over, where an
enable state selects no condition or more than one, where a pin is missing
from the trace, and where the trace ends before the workload. The final
netlist's workload run must give the RTL's counts at every port.

A macro key of the sign-off configuration adds one figure to every instance
of that macro, so the keys carry the corrected power into sign-off's own
figure. Each key holds the difference of one instance, only where the
instances of the macro agree within 1%, and only a positive one. ``make
macro_access_keys`` prints the keys from the count, and the count check
fails where a configured key differs from the count by more than 0.5%
(at least 0.002 mW).

On release 3.0's build the count, made on the RTL workload run and equal at
all 11 ports to the final netlist's, gives the following against the
analysis of the release 3.0 run.

.. list-table::
   :header-rows: 1

   * - Macros
     - Accesses counted
     - Analysis (mW)
     - Corrected (mW)
     - Difference (mW)
   * - delay memory, 2P 256x32
     - 442,084 writes and 442,038 reads in 884,288 ``clk_smp`` edges
     - 1.853
     - 3.542
     - +1.689
   * - snapshot buffers, 2P 512x16, two
     - 3,072 writes each in 884,288 ``clk_smp`` edges, 49,472 and 49,664
       reads in 442,084 ``clk_half`` edges
     - 0.034
     - 0.273
     - +0.239
   * - accumulator banks, 1P 64x64, four
     - 384 writes and 15,424 reads each in 115,618 gated ``clk_half`` edges
     - 0.105
     - 0.344
     - +0.238
   * - harmonic store, 1P 256x32
     - 468 writes in 221,043 ``clk_q`` edges
     - 0.011
     - 0.011
     - +0.000
   * - all eight
     -
     - 2.003
     - 4.170
     - +2.167

The corrected total of release 3.0 is 21.597 + 2.167 = 23.764 mW, 0.764 mW
over the goal. The same count on release 2.1's workload run gives 23.046 mW
against its 22.568 mW, all of the difference in the snapshot buffers and the
banks. Earlier releases were not counted.

Each candidate was estimated before it was chosen, from the power table of
the release 3.0 run by unit, clock and cell class and from its clock trees
by level. The delay memory's accesses are set by the function (a pair written
and a word read at every second edge), so they are no candidate.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Estimate before choosing
     - Decision
   * - leaf clusters of up to eight sinks within 100 um behind ``buf_2``
     - about 1.0 mW. The 249 leaf drivers of ``clk_smp`` draw 1.70 mW of its
       tree's 2.75 mW. In a trial of the tree change on release 3.0's
       placement, estimated level by level from its routed netlist and
       parasitics, the clock trees fell from 4.55 to 3.57 mW
     - taken
   * - load gate on the interpolator's coefficient set (128 registers)
     - about 0.5 mW net. The registers draw 0.611 mW and reload the same set
       at 99.8% of the workload's edges. The estimate kept back about
       0.06 mW for their scan data pins, which a shut gate does not stop,
       and about 0.06 mW for the gate's feed buffer and root chain
     - taken
   * - load gate on the delay memory's read register (28 registers, new
       data only after a read, at every second edge)
     - a net saving between -0.04 and +0.01 mW. The registers would save
       0.055 to 0.075 mW, about what the gate's feed buffer, root chain and
       enable, which toggles at every edge, would cost
     - dropped. The read register keeps its bare D input and loads at every
       edge (Real-time path, Delay memory)
   * - ``A_REN`` of the one-port macros from the enable and the inverse of
       the write
     - about 0.02 mW. An idle edge with ``A_REN`` high costs 0.25 pJ in the
       64x64, about 3.4 uW a bank, and 7.2 uW in the harmonic store
     - taken
   * - fewer bank reads during the DFT
     - at most the banks' 0.34 mW of counted accesses, nearly all of them
       reads
     - not taken. The reads follow the DFT's schedule, and a change there
       risks the analyzer's function for power that the taken candidates
       do not need

The taken candidates come to about 1.5 mW against the 0.764 mW needed. On
release 3.0's placed design the tree change alone took the clock trees from
4.606 to 3.684 mW and the block from 21.597 to 20.621 mW in the analysis.
With ``buf_2`` on every level of the trees it gave 3.642 and 20.579 mW, but
left the gated trees of ``clk_half`` late (Clock tree and gating checks).

Release 3.1 carries the tree change, the coefficient gate and the ``A_REN``
change. They were first placed and routed together in a layout trial before
the RTL change was committed, and that trial gave the same final DEF as the release 3.1
run and the same figures. The table compares the release 3.0 run with the
release 3.1 run, each with the count made on its own analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 run
     - Release 3.1 run
   * - block power in the analysis
     - 21.597 mW
     - 19.945 mW
   * - clock trees, all
     - 4.606 mW
     - 3.608 mW
   * - clock trees, ``clk_smp`` / ``clk_half`` / ``clk_q`` / ``clk_cfg``
     - 2.841 / 1.082 / 0.624 / 0.059 mW
     - 2.166 / 0.865 / 0.534 / 0.043 mW
   * - coefficient registers
     - 0.611 mW
     - 0.002 mW
   * - coefficient gate with its feed buffer and root chain
     -
     - 0.056 mW
   * - banks and harmonic store, counted accesses
     - 0.348 mW
     - 0.326 mW
   * - memory accesses counted beyond the analysis
     - +2.167 mW
     - +2.251 mW
   * - corrected block total
     - 23.764 mW
     - 22.196 mW
   * - worst setup / hold slack
     - +1.250 / +0.034 ns
     - +1.562 / +0.040 ns

In the release 3.1 run every rule of the Insertion delay section held at both
corners, and the corrected total leaves 0.804 mW to the goal. The trial of
the tree change alone kept release 3.0's RTL and its memory figures, so its
count is release 3.0's, and against it the corrected figure fell by a
further 0.59 mW. Of that, 0.02 mW is the ``A_REN`` change's by the count and
the rest the coefficient gate's. The coefficient
registers fell to 0.002 mW, their scan data pins included. The ``A_REN``
change lowers the analysis's figure for the banks and the harmonic store by
0.105 mW, because it changes the duty that the analysis weights, so the
difference that the count adds grows by 0.084 mW.

Crossing between clk_cfg and clk_q
----------------------------------

Two single-bit levels cross between ``clk_cfg`` and ``clk_q``, the request and
the acknowledge of the register port, each through a ``pkda_sync`` instance in
``pkda_bridge``. A third synchronizer brings ``rst_q_n`` to ``clk_cfg`` for
``STATUS``. The transfer itself (address, direction, write data and read data)
stays in holding registers that change only at the start or end of a transfer
and are read on the other side only while the level that guards them is
stable. These paths carry no synchronizer. You constrain them with a maximum
delay of half a ``clk_q`` period in each direction instead of timing them
between the two clocks, which keeps the skew among these bits far below the
two synchronizer stages, and you leave their hold untimed. The bound follows
the grade (Clock grades).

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
``cfg_ack`` low. Processing continues with its settings. The synchronizer
that brings ``rst_q_n`` to ``clk_cfg`` for ``STATUS`` has no reset and samples
on every ``clk_cfg`` edge, also through the port's reset, so ``STATUS`` reads
the processing domains' state in the port's first cycle after it. At
power-up it holds no defined value until it has sampled twice, which the
port's reset of at least 12 ``clk_cfg`` cycles, with ``clk_cfg`` running,
covers. The ``clk_q`` side
sees the request level fall and cancels a memory-window read that is waiting
on the correlator, or drops its acknowledge if it had already answered. The
memory contents of the SRAMs are never cleared by a reset.

Minimum reset lengths
---------------------

Both resets are asserted asynchronously, so each register is cleared as soon as
its reset input falls. What sets the minimum length is the handshake across the
bridge, which must be clean when the reset ends. Each length is a count of
cycles that holds at both grades, but the bridge counts ``clk_cfg`` periods on
one side and ``clk_q`` periods on the other, so each derivation below is given
in the periods, with its terms at both grades. A first synchronizer stage that
resolves late takes the change on the next edge, and each count allows one
period more for it.

``rst_smp_n`` must stay low for at least 20 ``clk_smp`` cycles. The hazard is
a transfer that waits on the port side when the reset begins. If the ``clk_q``
side left reset and sampled the request while it was still high, it would
carry out the access, and the port side, which has seen the reset by then,
would withdraw the request and raise it again after the reset, so the access
would run twice. Two terms decide it.

- Withdrawal. ``rst_q_n`` falls with ``rst_smp_n``. The port side takes it
  through a two-flop synchronizer and drops the request on the third
  ``clk_cfg`` edge after the fall. One more ``clk_cfg`` period covers the
  pin's arbitrary phase and a late first stage, and the low level then
  reaches the ``clk_q`` synchronizer within the crossing bound of T_q / 2.
  The request is therefore low at the ``clk_q`` side within
  W = 4 T_cfg + T_q / 2 of the reset's start.
- First sample. After ``rst_smp_n`` rises, ``rst_q_n`` is released on
  ``clk_smp`` edge 7 (Divider), and the request synchronizer takes its first
  value on the next ``clk_q`` edge, edge 11, more than 10 T_smp after the
  rise. With a reset of length L the ``clk_q`` side samples the request later
  than S = L + 10 T_smp after the reset's start.

The request is withdrawn in time when W < S, which needs
L > 4 T_cfg + T_q / 2 - 10 T_smp = 4 T_cfg - 8 T_smp.

.. list-table::
   :header-rows: 1

   * - ``rst_smp_n``
     - Formula
     - 115.2 MHz
     - 144 MHz
   * - reset of 20 cycles, L
     - 20 T_smp
     - 173.6 ns
     - 138.88 ns
   * - withdrawal, W
     - 4 T_cfg + T_q / 2
     - 177.36 ns
     - 173.89 ns
   * - first sample, S
     - L + 10 T_smp
     - 260.4 ns
     - 208.32 ns
   * - margin
     - S - W
     - 83.04 ns
     - 34.43 ns
   * - shortest length that the terms allow
     - 4 T_cfg - 8 T_smp
     - 90.56 ns (10.43 cycles)
     - 104.45 ns (15.04 cycles)

Note that the reset alone outlasts the four ``clk_cfg`` cycles of the
withdrawal only at 115.2 MHz (173.6 ns against 160 ns). At 144 MHz it does
not (138.88 ns), and the length holds there through the 10 T_smp that the
``clk_q`` side needs after the release. With 20 cycles a transfer that the
reset interrupted is carried out once after the reset, never twice, at both
grades. The same length covers the divider's and every domain's
synchronizer, which clear asynchronously, and ``rst_q_n`` stays low for at
least L + 6 T_smp, longer than the ``clk_cfg`` period that the port side
needs to see it.

``rst_cfg_n`` must stay low for at least 12 ``clk_cfg`` cycles (480 ns at
both grades). The request level falls with the reset. The longest case is a
memory-window read that waits on the correlator. Counted from Q1, the first
``clk_q`` edge after the request falls, the ``clk_q`` side returns to idle as
follows.

.. list-table::
   :header-rows: 1

   * - ``clk_q`` edge
     - Event
   * - Q1
     - The first stage of the request synchronizer takes the low level.
   * - Q2
     - The ``clk_q`` side sees the request low.
   * - Q3
     - The ``clk_q`` side enters its cancel state.
   * - Q4
     - The register file withdraws the read and raises ``mem_cancel``.
   * - Q8
     - After four cycles of ``mem_cancel`` the correlator has dropped its
       acknowledge, and the register file reports the cancel.
   * - Q9
     - The ``clk_q`` side is idle.

The ``clk_q`` side is therefore idle at most 9 T_q after the request falls,
and 10 T_q with a late first stage. One ``clk_cfg`` period more covers the
reset's path from the pin through the request register, which the
constraints bound to T_cfg. That gives T_cfg + 10 T_q, 387.2 ns at 115.2 MHz
and 317.76 ns at 144 MHz, both inside 480 ns, so at the end of a 12-cycle
reset both crossing levels are low and the ``clk_q`` side is idle. The port
side also reads the acknowledge as high until its synchronizer has sampled
the real level, so it never starts a transfer over a stale acknowledge even
after a shorter reset.

Both resets may be asserted together, in any order and at any time. Each
minimum length above holds on its own.
