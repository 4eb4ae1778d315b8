Integration
===========

The chip carries two copies of the aligner, one for each cooling plane. Each
copy is the hardened block ``pkda``, a rectangle 1.6 times as wide as it is
high, with its signal pins on its four edges, its supply pins on TopMetal1 and
nothing drawn on TopMetal2. This document tells you what the chip top must
provide and what it can rely on when it places the block.

Hand-off views
--------------

``make views`` builds the views below in ``build/pkda/views/`` from the final
database. Every file is made from the same routed layout, and each timing
view in a session with its own corner alone loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``pkda.gds``
     - streamed with the cells' and SRAMs' own layouts
   * - abstract
     - ``pkda.lef``
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - timing models
     - ``pkda_slow.lib``, ``pkda_fast.lib``
     - slow (1.08 V, 125 C) and fast corners
   * - netlist
     - ``pkda.v``
     - with the scan chains stitched
   * - parasitics
     - ``pkda_slow.spef``, ``pkda_fast.spef``
     - for flat timing of the top, one file for each corner
   * - constraints
     - ``pkda_func.sdc``, ``pkda_shift.sdc``
     - the block's own modes, for reference

The parasitics scale the kit's nominal extraction as sign-off does, with 12%
more capacitance at the slow corner and 12% less at the fast one.

Figures that rest on an SRAM's timing model are estimates of the kit's
characterization, not of silicon.

Outline and keep-out
--------------------

The current synthesis gives a die of 1669.44 x 1043.28 um. The outline is fixed at
RTL freeze, and the Floorplan chapter gives the rule that sets it.

The south-west corner of the block, a fifth of its width by a quarter of its
height (334.08 x 260.82 um), is kept free for the
chip's process monitor. The block puts no cell there and no wire on Metal1 to
Metal5. Only the block's own TopMetal1 supply stripes cross it, so the
monitor must accept TopMetal1 above it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``clk_smp``, ``rst_smp_n``, ``adc_pu_data``, ``adc_km_data``, ``adc_turn``
     - west
     - Metal3
     - above the keep-out, below the pickup snapshot buffer
   * - ``dac_data``
     - east
     - Metal3
     - lower quarter of the edge
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - north
     - Metal2
     - west of the accumulator banks
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - east of the delay memory

Place the ADC capture block beside the west edge and the DAC block beside the
lower east edge, where the pins are. Pin positions within each span are
placed for the block's own wiring, so take them from the abstract.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V (1.08 V at the slow corner), and
``VSS``. Its pins are its TopMetal1 stripes, 4.0 um wide, running the full
height of the core. They alternate ``VDD`` and ``VSS`` every 48 um, starting
with ``VDD`` at x = 31.68 um from the block's west edge, so each net repeats
every 96 um (18 ``VDD`` and 17 ``VSS`` stripes). In the 60 um strip between
the banks and the east edge the grid adds short ``VDD`` pieces at x = 1631.66
um, which are pins as well.

The chip feeds the block from TopMetal2 straps that cross these stripes. The
block's drop figures assume

- horizontal TopMetal2 straps of each net, 10 um wide, 150 um apart per net,
  over the whole block, with at least 5 um between neighbouring straps, as
  the kit's rule for TopMetal2 lines over 5 um wide and running side by side
  for over 50 um requires;
- a TopVia2 array at every crossing of a strap with a block stripe of the same
  net.

With those feeds the sign-off drop analysis, fed at every such crossing,
measured a static drop of 2.5 mV (0.21% of 1.2 V at the typical corner) at the
workload's 28.3 mW. The hand estimate in the Floorplan chapter, for an upper
bound of 100 mW, stays under 6 mV (0.5% of 1.08 V) even if the block were fed
only at its north and south edges. The drops of block and chip add, so the chip's own grid keeps the
rest of the specification's 3% on each rail. The Floorplan chapter derives the
block's figures.

Clocks
------

Two clocks enter on pins, ``clk_smp`` and ``clk_cfg``. ``clk_half`` and
``clk_q`` are divided inside the block and are not seen at the ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - Aim at the slow corner (ns)
     - Routed, nominal, slow corner (ns)
     - Routed, nominal, fast corner (ns)
   * - ``clk_smp``
     - 2.6 from the pin, within 2.5 to 2.7
     - 2.49 to 2.57
     - 1.04 to 1.08
   * - ``clk_half``
     - 2.6 from the ``clk_smp`` pin, within 2.5 to 2.7
     - 2.51 to 2.70
     - 1.03 to 1.15
   * - ``clk_q``
     - 2.6 from the ``clk_smp`` pin, within 2.5 to 2.7
     - 2.48 to 2.54
     - 1.04 to 1.07
   * - ``clk_cfg``
     - 2.6 from the pin, at most 2.7
     - 2.66 to 2.68
     - 1.13 to 1.15

The figures cover every register and SRAM clock pin of each clock, all but
the divider's own registers, on sign-off's extraction of the routed layout.
The chip balances the ADC capture and DAC blocks against 2.7 ns of insertion
delay behind the ``clk_smp`` pin. The port
budgets of the block count from the mean clock arrival at its port
registers, so a later or earlier tree inside the block shows up in the
block's own slack, not in the chip's budget. The SRAM clock pins are
balanced with the registers of their clock. Check hold at the chip with the
fast view.

In shift mode the ``clk_half``, ``clk_q`` and ``clk_cfg`` trees run from the
``clk_smp`` pin through their clock muxes and keep the same insertion delay
as in functional mode, within about 0.1 ns, so all four trees land together.
Their mean arrival in shift mode is 2.52 ns at the slow corner.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each 519
flops long but the last with 514, all shifted by ``clk_smp`` with
``test_mode`` and ``scan_en`` high. Three chains cross from one clock tree to
another through a lockup latch. No synchronizer stage is on a chain. The chip
drives ``scan_en`` and ``test_mode`` low in functional mode.

Each chain ends on a flop with a reset, so every ``scan_out`` pin is known
after reset in functional mode: it shows that flop, which is 0 then. Every
input and output pin has a buffer of its own, the scan pins, ``scan_en`` and
``test_mode`` included. The layout flow writes the order of the flops on each
chain to ``build/pkda/scan_chains.txt``, one line a chain from ``scan_in`` to
``scan_out``, for the tester's patterns.
