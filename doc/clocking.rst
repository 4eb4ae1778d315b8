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
reach 2.7 ns and the divided trees the trimmed mean of ``clk_smp``, and
delays any SRAM clock pin that comes more than 0.08 ns before its clock's
mean. It reroutes only the nets that it changed. The Floorplan chapter
describes both steps.

The Integration chapter gives the insertion delay that each tree reached at
both corners in the release 1.0 run. The table gives the skew that ``make
clock_report_slow`` and ``clock_report_fast`` measured in that run on
sign-off's extraction of the routed layout.

.. list-table::
   :header-rows: 1

   * - Skew, release 1.0 run (ns)
     - Slow corner
     - Fast corner
   * - within ``clk_smp``
     - 0.080
     - 0.039
   * - within ``clk_half``
     - 0.191
     - 0.115
   * - within ``clk_q``
     - 0.060
     - 0.027
   * - within ``clk_cfg``
     - 0.012
     - 0.015
   * - worst crossing path, with the 5% derate
     - 0.376 (``clk_q`` to ``clk_half``)
     - 0.164 (``clk_smp`` to ``clk_q``)
   * - worst crossing path, nominal
     - 0.123 (``clk_q`` to ``clk_half``)
     - 0.053 (``clk_q`` to ``clk_half``)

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
