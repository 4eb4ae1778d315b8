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
``clk_smp`` pin. Its registers are clocked about 0.2 ns after the pin. They
(the two divider registers and the divider's reset synchronizer) only
generate clocks and share no data path with the other registers, so the
specification counts them as part of the clock network and the skew report
lists them apart.

Three concurrent assertions in ``pkda_clocks`` check the divider in every RTL
simulation: both divided clocks rise on the first edge after each reset
(``a_start_together``), ``clk_q`` never rises without ``clk_half``
(``a_rise_together``), and both stay low in reset (``a_low_in_reset``).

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
``clk_smp`` pin's clock meet within 0.05 ns at the multiplexer, about 0.55 ns
after the pin for ``clk_half`` and ``clk_q`` and about 0.47 ns for
``clk_cfg``. Each tree therefore has the same insertion delay in both modes,
and paths between trees need no extra hold cells in ``shift``.

Generated clocks
----------------

You define the generated clocks on the multiplexer outputs, after the divider
register, not on the register's output pin. The constraints therefore
read as follows.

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

The three synchronous clocks are built to land every sink between 2.5 and
2.7 ns at the slow corner, and ``clk_cfg`` at most at 2.7 ns. Each of the
four trees aims at 2.6 ns, the middle of that window, as the mean arrival at
its registers. The
divided clocks reach about 0.2 ns at the divider's clock pin and about 0.55 ns
at their multiplexer, and their trees land their sinks in the same window,
well under the 3.2 ns ceiling. The ``clk_smp`` and ``clk_cfg`` trees are
delayed at their roots to meet the same aim. Launch and capture clocks on
every crossing among the three synchronous clocks therefore differ by at most
0.2 ns without the derate, inside the 0.5 ns limit, and sinks within one
domain stay inside 0.6 ns.

The layout builds and aims the trees on the wires that sign-off extracts. Its
slow-corner wire model carries the 12% more capacitance that sign-off adds to
the kit's nominal extraction, and the tree builder keeps each tree's skew
within 0.1 ns instead of spending skew on data paths. The table gives the
range over all register and SRAM clock pins of each clock on sign-off's own
extraction of the routed layout, the divider's registers left out.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_smp``
     - 2.49 to 2.57
     - 1.04 to 1.08
   * - ``clk_half``
     - 2.51 to 2.70
     - 1.03 to 1.15
   * - ``clk_q``
     - 2.48 to 2.54
     - 1.04 to 1.07
   * - ``clk_cfg``
     - 2.66 to 2.68
     - 1.13 to 1.15

The window is not met exactly yet. The latest ``clk_half`` sinks lie in the
bank channels, where routing adds most to the estimates, and reach 2.704 ns.
78 ``clk_q`` sinks and the write clock pins of both snapshot buffers land up to
0.02 ns below 2.5 ns, because those routed trees came out up to 0.08 ns
faster than their estimates. Launch and capture clocks on the crossing paths
differ by at most 0.19 ns without the derate and 0.43 ns with it at the slow
corner.

Crossing between clk_cfg and clk_q
----------------------------------

Two single-bit levels cross between ``clk_cfg`` and ``clk_q``, the request and
the acknowledge of the register port, each through a ``pkda_sync`` instance in
``pkda_bridge``. A third synchronizer brings ``rst_q_n`` to ``clk_cfg`` for
``STATUS``. The transfer itself (address, direction, write data and read data)
stays in holding registers that change only at the start or end of a transfer
and are read on the other side only while the level that guards them is
stable. These paths carry no synchronizer, and you constrain them with a
maximum delay of one ``clk_q`` period instead of timing them between the two
clocks.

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
