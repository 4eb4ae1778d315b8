Integration
===========

The chip carries two copies of the aligner, one for each cooling plane. Each
copy is the hardened block ``pkda``, with its signal pins on its four edges,
its supply pins on TopMetal1 and nothing drawn on TopMetal2. This document
tells you what the chip top can rely on when it places and connects the
block, and what it must provide.

Release 2.1
-----------

Release 2.1 drives the kicker DAC in offset binary, the code that the chip's
DAC takes, so the DAC sees its own zero code, 0x8000, in reset and in the zero
hold after it. ``CONTROL`` bit 3 (``DAC_TWOS``) set to 1 gives the two's
complement words of release 2.0 (Interface, DAC output format). The change is
a metal-only ECO on the routed layout of release 2.0, made from the spare
cells that release 2.0 placed. No cell is added, removed, moved or resized.
These change for the chip:

- ``CONTROL`` gains bit 3, and ``dac_data`` is offset binary from reset.
- Only Metal1 to Metal4 and Via1 to Via3 may change, and six of those seven
  masks do: Metal2, Via1, Via2, Metal3, Via3 and Metal4. Metal1, Metal5,
  Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 and the base layers are those
  of release 2.0 (``make mask_compare`` in the release 2.1 run).
- The flop of bit 3 and its ``clk_smp`` copy are spliced into scan chains 6
  and 0, so the chain order changes and those chains are one flop longer
  (523 flops each, the others 521 and 522, in the release 2.1 run). Take the
  chain file of
  release 2.1 and generate the capture patterns again from its netlist.
- The timing models change, because ``dac_data[15]`` gains a path from the
  ``clk_smp`` copy of bit 3 through the format gate. Take ``pkda_slow.lib``
  and ``pkda_fast.lib`` of release 2.1.

No pin changes, and the outline and the abstract are those of release 2.0,
so the chip's floorplan and its wiring to the block stay as they are. In the
release 2.1 run the LEF equals release 2.0's line by line but for its
comment lines, which name the layout that it was read from.

The following is advice for the chip's software, not a rule of the block.
Every ``CONTROL`` write loads bit 3 with the other bits, and ``rst_smp_n``
clears it. Where a two's complement DAC is fitted, keep bit 3 set in every
``CONTROL`` write, and write it again after each processing reset. Change the
format only while the kicker is gated off, because a change steps the output
by half of full scale.

Release 2.0
-----------

Release 2.0 is the block built again from the RTL, with the step limit
(``STEP_LIMIT`` at 0x0D and ``FLAGS`` bit 5) as part of it. Its function is
exactly that of release 1.2, so software sees no difference. No pin changes
its name, layer, shape or position, and the outline and the keep-out are
those of release 1.2, so the chip's floorplan and its wiring to the block stay
as they are. Take every hand-off view of release 2.0 together, because these
change for the chip:

- The abstract's obstructions change, and the keep-out is left free of them
  (Outline, keep-out and obstructions).
- The 28 registers of the step limit are now on the scan chains, so the chains
  are longer and the order of their flops changes (Scan). Take the chain file
  of release 2.0 and generate the capture patterns again from its netlist,
  because those of releases 1.1 and 1.2 no longer hold.
- The layout holds spare cells for metal-only ECOs after the tape-out
  (Floorplan, Spare cells). They are in the netlist and the GDS, and their
  names begin with ``spare_``. Their inputs are tied, their outputs are open,
  and none is a sink of a clock tree, so they take no part in the block's
  timing.

Each figure in the sections below names the run that it comes from.

Release 1.2 adds the step limit as an ECO on the routed layout of release 1.1
(Functional ECO of release 1.2). It keeps the outline, pins, keep-out, supply
stripes and scan chains of release 1.1, and its abstract differs from release
1.1's by one Metal3 obstruction, 5 nm larger over 0.48 um at x 889.295 to
889.775 um, y 172.095 um. Its 28 new registers are off the chains, so the
capture patterns of release 1.2 must be generated with them as unknown
sources.

Outline, keep-out and obstructions
----------------------------------

The block is 1669.44 x 1043.28 um, a rectangle 1.6 times as wide as it is
high. The outline is fixed at RTL freeze, and the Floorplan chapter derives
it. Every coordinate below is measured from the block's south-west corner.

The south-west corner of the block, a fifth of its width by a quarter of its
height rounded up to the site and track grid (334.08 x 260.82 um), is kept
free for the chip's process monitor. The block puts no cell there and no
shape on Metal1 to Metal5. Only seven of the block's TopMetal1 supply stripes
cross it, between x = 29.68 and 321.68 um. ``make layout_rules`` checks the
keep-out and the empty TopMetal2 on the final GDS.

The abstract ``pkda.lef`` gives the chip's placer and router the following
shapes. ``make views`` writes it from the layout tool's abstract, with the
obstructions drawn again from the final GDS and the floorplan's keep-out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Obstructions
   * - Metal1, Metal4, Metal5
     - none
     - the whole outline less the keep-out
   * - Metal2, Metal3
     - the signal pins on the edges
     - the whole outline less the keep-out and less a clearance round each
       pin
   * - TopMetal1
     - the ``VDD`` and ``VSS`` stripes
     - only where the block draws TopMetal1 outside its pins, which are the
       short joins between the ``VDD`` pieces in the east strip
   * - TopMetal2
     - none
     - none, since the layer belongs to the chip
   * - OVERLAP
     - none
     - the outline less the keep-out, an L shape given as two rectangles

The chip's router therefore cannot lay its own wires through the block on
Metal1 to Metal5, where the block's timing and noise analysis would not see
them, and it finds the keep-out free on those layers. No obstruction covers a
supply pin, so a TopVia2 array can land anywhere on the stripes. Between the
stripes the abstract leaves TopMetal1 open. Up to release 1.2 the abstract
obstructed only where the block had shapes, and it obstructed the keep-out
on Metal1 to Metal5 as well.

Each signal pin keeps the minimum spacing of its layer in the kit's
technology LEF (0.21 um on Metal2 and Metal3) clear on every side, out to the
edge that it sits on, so the chip's wire reaches the pin on the pin's own
layer from outside the outline. A clearance is 0.62 um wide and reaches
0.93 um into the block. That is less than the 1 um of parallel run at which
the kit's spacing table asks 0.24 um beside wide metal, so 0.21 um holds
beside the cover. Inside a clearance the block draws nothing but the pin's
own wire.

Place the process monitor in the keep-out. The kit's technology LEF defines
OVERLAP as a layer of type OVERLAP, and the block's shapes on it give its
real footprint, so a placer that reads them checks overlap against the L
shape instead of the SIZE rectangle and accepts the monitor beside the
block. Keep the monitor's outline within x 0 to 334.08 um and y 0 to
260.82 um of the block, taken through the block's orientation, and bring its
wires in across the block's west and south edges, since the cover closes the
keep-out's north and east sides. Keep the monitor's own TopMetal1 clear of
the block's stripes. A placer that ignores the OVERLAP layer sees the SIZE
rectangle over the keep-out, so place the monitor there as a fixed instance
and accept the overlap of the two boxes. A row cut round the block's bounding
box also removes every row in the keep-out, so make the monitor's rows there
after cutting, or place the monitor as a fixed macro.

Keep the monitor's N-well at least 1.8 um west of the keep-out's east edge
(x 332.28 um), the kit's N-well spacing (NW.b1), because the delay memory
draws N-well up to that edge. The block's rows beside the keep-out start one
site east of it, so their N-well keeps 0.24 um from the edge, and ``make
layout_rules`` holds N-well, active, poly, contact and implant out of the
keep-out.

``make views_check`` reads the abstract back against the GDS. It checks that
every drawn shape on Metal1 to Metal5 lies inside its layer's obstruction,
except a pin and the pin's own wire inside its clearance, and that the cover
has no other opening outside the keep-out. It checks that each signal pin
keeps its clearance free of obstructions and other pins, and that the
keep-out holds no obstruction, pin or drawn shape on Metal1 to Metal5. It
also checks that the OVERLAP shape is the outline less a rectangle at the
south-west corner of at least a fifth of the width by a quarter of the
height, that every drawn TopMetal1 shape is a pin or obstructed and no
obstruction covers a pin, and that nothing is on TopMetal2. ``make
check_fail`` shows it failing on a 10 um gap in the Metal3 cover and on an
obstruction in the keep-out.

Pins
----

All 110 signal pins lie outside the keep-out. Pins on the west and east edges
are horizontal Metal3 shapes of 0.72 x 0.2 um, and pins on the north and south
edges are vertical Metal2 shapes of 0.2 x 0.72 um. The ADC data, the turn
marker, ``clk_smp`` and ``rst_smp_n`` enter on the west edge above the
keep-out, and ``dac_data`` leaves low on the east edge. The register port,
``clk_cfg`` and ``rst_cfg_n`` sit on the north edge west of the accumulator
banks, and the scan and test pins on the south edge east of the delay memory.
Place the ADC capture block beside the west edge and the DAC block beside the
lower east edge. The positions within each edge are placed for the block's own
wiring, so the bits of a bus are not in order.

The table gives the centre of every pin in the final DEF of the release 1.1
run. ``scripts/pin_table.py`` writes it from ``build/pkda/final.def``. After a
new layout, run ``python3 scripts/pin_table.py build/pkda/final.def --write
doc/integration.rst`` instead of editing the table by hand.

.. pin table start
.. Written by python3 scripts/pin_table.py build/pkda/final.def --write FILE. Do not edit.

.. csv-table::
   :header: "Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"

   ``adc_km_data[0]``, in, west, Metal3, 0.36, 324.24
   ``adc_km_data[1]``, in, west, Metal3, 0.36, 332.64
   ``adc_km_data[2]``, in, west, Metal3, 0.36, 325.08
   ``adc_km_data[3]``, in, west, Metal3, 0.36, 330.12
   ``adc_km_data[4]``, in, west, Metal3, 0.36, 328.44
   ``adc_km_data[5]``, in, west, Metal3, 0.36, 329.28
   ``adc_km_data[6]``, in, west, Metal3, 0.36, 331.80
   ``adc_km_data[7]``, in, west, Metal3, 0.36, 322.56
   ``adc_km_data[8]``, in, west, Metal3, 0.36, 323.40
   ``adc_km_data[9]``, in, west, Metal3, 0.36, 325.92
   ``adc_km_data[10]``, in, west, Metal3, 0.36, 335.16
   ``adc_km_data[11]``, in, west, Metal3, 0.36, 334.32
   ``adc_km_data[12]``, in, west, Metal3, 0.36, 333.48
   ``adc_km_data[13]``, in, west, Metal3, 0.36, 330.96
   ``adc_pu_data[0]``, in, west, Metal3, 0.36, 304.92
   ``adc_pu_data[1]``, in, west, Metal3, 0.36, 313.32
   ``adc_pu_data[2]``, in, west, Metal3, 0.36, 303.24
   ``adc_pu_data[3]``, in, west, Metal3, 0.36, 311.64
   ``adc_pu_data[4]``, in, west, Metal3, 0.36, 310.80
   ``adc_pu_data[5]``, in, west, Metal3, 0.36, 302.40
   ``adc_pu_data[6]``, in, west, Metal3, 0.36, 309.96
   ``adc_pu_data[7]``, in, west, Metal3, 0.36, 304.08
   ``adc_pu_data[8]``, in, west, Metal3, 0.36, 300.72
   ``adc_pu_data[9]``, in, west, Metal3, 0.36, 295.68
   ``adc_pu_data[10]``, in, west, Metal3, 0.36, 301.56
   ``adc_pu_data[11]``, in, west, Metal3, 0.36, 297.36
   ``adc_pu_data[12]``, in, west, Metal3, 0.36, 299.04
   ``adc_pu_data[13]``, in, west, Metal3, 0.36, 305.76
   ``adc_turn``, in, west, Metal3, 0.36, 326.76
   ``clk_smp``, in, west, Metal3, 0.36, 321.72
   ``rst_smp_n``, in, west, Metal3, 0.36, 327.60
   ``cfg_ack``, out, north, Metal2, 806.40, 1042.92
   ``cfg_addr[0]``, in, north, Metal2, 805.44, 1042.92
   ``cfg_addr[1]``, in, north, Metal2, 804.48, 1042.92
   ``cfg_addr[2]``, in, north, Metal2, 803.52, 1042.92
   ``cfg_addr[3]``, in, north, Metal2, 802.56, 1042.92
   ``cfg_addr[4]``, in, north, Metal2, 801.60, 1042.92
   ``cfg_addr[5]``, in, north, Metal2, 800.64, 1042.92
   ``cfg_addr[6]``, in, north, Metal2, 799.68, 1042.92
   ``cfg_addr[7]``, in, north, Metal2, 798.72, 1042.92
   ``cfg_rdata[0]``, out, north, Metal2, 797.76, 1042.92
   ``cfg_rdata[1]``, out, north, Metal2, 791.04, 1042.92
   ``cfg_rdata[2]``, out, north, Metal2, 790.08, 1042.92
   ``cfg_rdata[3]``, out, north, Metal2, 789.12, 1042.92
   ``cfg_rdata[4]``, out, north, Metal2, 788.16, 1042.92
   ``cfg_rdata[5]``, out, north, Metal2, 787.20, 1042.92
   ``cfg_rdata[6]``, out, north, Metal2, 786.24, 1042.92
   ``cfg_rdata[7]``, out, north, Metal2, 785.28, 1042.92
   ``cfg_rdata[8]``, out, north, Metal2, 784.32, 1042.92
   ``cfg_rdata[9]``, out, north, Metal2, 783.36, 1042.92
   ``cfg_rdata[10]``, out, north, Metal2, 796.80, 1042.92
   ``cfg_rdata[11]``, out, north, Metal2, 795.84, 1042.92
   ``cfg_rdata[12]``, out, north, Metal2, 794.88, 1042.92
   ``cfg_rdata[13]``, out, north, Metal2, 793.92, 1042.92
   ``cfg_rdata[14]``, out, north, Metal2, 792.96, 1042.92
   ``cfg_rdata[15]``, out, north, Metal2, 792.00, 1042.92
   ``cfg_req``, in, north, Metal2, 782.40, 1042.92
   ``cfg_wdata[0]``, in, north, Metal2, 781.44, 1042.92
   ``cfg_wdata[1]``, in, north, Metal2, 774.72, 1042.92
   ``cfg_wdata[2]``, in, north, Metal2, 773.76, 1042.92
   ``cfg_wdata[3]``, in, north, Metal2, 772.80, 1042.92
   ``cfg_wdata[4]``, in, north, Metal2, 771.84, 1042.92
   ``cfg_wdata[5]``, in, north, Metal2, 770.88, 1042.92
   ``cfg_wdata[6]``, in, north, Metal2, 769.92, 1042.92
   ``cfg_wdata[7]``, in, north, Metal2, 768.96, 1042.92
   ``cfg_wdata[8]``, in, north, Metal2, 768.00, 1042.92
   ``cfg_wdata[9]``, in, north, Metal2, 767.04, 1042.92
   ``cfg_wdata[10]``, in, north, Metal2, 780.48, 1042.92
   ``cfg_wdata[11]``, in, north, Metal2, 779.52, 1042.92
   ``cfg_wdata[12]``, in, north, Metal2, 778.56, 1042.92
   ``cfg_wdata[13]``, in, north, Metal2, 777.60, 1042.92
   ``cfg_wdata[14]``, in, north, Metal2, 776.64, 1042.92
   ``cfg_wdata[15]``, in, north, Metal2, 775.68, 1042.92
   ``cfg_we``, in, north, Metal2, 766.08, 1042.92
   ``clk_cfg``, in, north, Metal2, 765.12, 1042.92
   ``rst_cfg_n``, in, north, Metal2, 764.16, 1042.92
   ``dac_data[0]``, out, east, Metal3, 1669.08, 214.20
   ``dac_data[1]``, out, east, Metal3, 1669.08, 212.52
   ``dac_data[2]``, out, east, Metal3, 1669.08, 211.68
   ``dac_data[3]``, out, east, Metal3, 1669.08, 210.84
   ``dac_data[4]``, out, east, Metal3, 1669.08, 210.00
   ``dac_data[5]``, out, east, Metal3, 1669.08, 209.16
   ``dac_data[6]``, out, east, Metal3, 1669.08, 205.80
   ``dac_data[7]``, out, east, Metal3, 1669.08, 204.96
   ``dac_data[8]``, out, east, Metal3, 1669.08, 203.28
   ``dac_data[9]``, out, east, Metal3, 1669.08, 202.44
   ``dac_data[10]``, out, east, Metal3, 1669.08, 204.12
   ``dac_data[11]``, out, east, Metal3, 1669.08, 201.60
   ``dac_data[12]``, out, east, Metal3, 1669.08, 213.36
   ``dac_data[13]``, out, east, Metal3, 1669.08, 207.48
   ``dac_data[14]``, out, east, Metal3, 1669.08, 208.32
   ``dac_data[15]``, out, east, Metal3, 1669.08, 206.64
   ``scan_en``, in, south, Metal2, 1013.76, 0.36
   ``scan_in[0]``, in, south, Metal2, 795.84, 0.36
   ``scan_in[1]``, in, south, Metal2, 797.76, 0.36
   ``scan_in[2]``, in, south, Metal2, 796.80, 0.36
   ``scan_in[3]``, in, south, Metal2, 1642.56, 0.36
   ``scan_in[4]``, in, south, Metal2, 1643.52, 0.36
   ``scan_in[5]``, in, south, Metal2, 1644.48, 0.36
   ``scan_in[6]``, in, south, Metal2, 1650.24, 0.36
   ``scan_in[7]``, in, south, Metal2, 1651.20, 0.36
   ``scan_out[0]``, out, south, Metal2, 905.28, 0.36
   ``scan_out[1]``, out, south, Metal2, 907.20, 0.36
   ``scan_out[2]``, out, south, Metal2, 916.80, 0.36
   ``scan_out[3]``, out, south, Metal2, 911.04, 0.36
   ``scan_out[4]``, out, south, Metal2, 908.16, 0.36
   ``scan_out[5]``, out, south, Metal2, 910.08, 0.36
   ``scan_out[6]``, out, south, Metal2, 912.96, 0.36
   ``scan_out[7]``, out, south, Metal2, 914.88, 0.36
   ``test_mode``, in, south, Metal2, 794.88, 0.36

.. pin table end

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V (1.08 V at the slow corner), and
``VSS``. Its supply pins are its TopMetal1 stripes, 4.0 um wide, which run
the full height of the core. They alternate ``VDD`` and ``VSS`` every 48 um,
starting with ``VDD`` centred at x = 31.68 um, so each net repeats every 96 um
(17 ``VDD`` and 17 ``VSS`` stripes in the final DEF of the release 1.1 run).
In the 60 um strip between the banks and the east edge the grid adds short
``VDD`` pieces centred at x = 1633.94 um, which are pins as well.

The chip feeds the block from TopMetal2 straps that cross these stripes. The
block's drop figures assume

- horizontal TopMetal2 straps of each net, 10 um wide and 150 um apart per
  net, the first ``VDD`` strap at y = 75 um and the first ``VSS`` strap at
  y = 150 um, over the whole block;
- at least 5 um between neighbouring straps, as the kit's rule for TopMetal2
  lines over 5 um wide that run side by side for over 50 um requires;
- a TopVia2 array at every crossing of a strap with a full-height block stripe
  of the same net.

The drops of block and chip add, so the specification's 3% on each rail is
shared between them. The block's share is the drop that its sign-off
measured, fed at every such crossing, and the chip's grid and straps keep the
rest. The figures rest on the kit's SRAM power models and are estimates to
that extent.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop, release 1.1 run
     - Left to the chip
   * - ``VDD``
     - 0.93 mV, 0.08%
     - 2.92%
   * - ``VSS``
     - 1.24 mV, 0.10%
     - 2.90%

The sign-off drop analysis measured these at the typical corner (1.2 V), at
the 22.7 mW of the testbench's workload run. Release 1.0 drew 28.2 mW and
dropped 4.2 mV on ``VDD``, at a clock buffer in the north-east whose tree the
clock gates changed. The Floorplan chapter derives the grid.

Power
-----

Sign-off's power analysis of the release 1.1 run gave 22.685 mW at the
typical corner on the testbench's workload run (five frames, harmonics 2 to
40, steering on), 4.377 mW of it in the clock trees. The real-time path,
which works on every sample, takes 18.2 mW of it. The correlator, the
snapshot capture and the analyzer are clocked through 29 clock gates that
are shut for 74% to 100% of the workload (Clocks and resets, Clock gating).
A workload with more harmonics keeps the DFT busy longer and draws more, up
to about 0.7 mW more at 127 harmonics by the Clock gating section's
estimate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers (mW)
     - Clock tree (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ``clk_smp``
     - 8.194
     - 2.659
     - 3.824
     - 14.677
   * - ``clk_half``
     - 1.241
     - 1.087
     - 0.122
     - 2.450
   * - ``clk_q``
     - 0.408
     - 0.574
     - 0.011
     - 0.992
   * - ``clk_cfg``
     - 0.052
     - 0.057
     - 0
     - 0.110

The other logic takes 4.456 mW. ``make power_table`` gives the split by unit
and by gate.

Clocks
------

Two clocks enter on pins, ``clk_smp`` at 115.2 MHz from the ADC clock and
``clk_cfg`` at 25 MHz from the chip controller, asynchronous to ``clk_smp``.
``clk_half`` and ``clk_q`` are divided from ``clk_smp`` inside the block, and
no port is timed on them. They rise together on the third ``clk_smp`` edge
after ``rst_smp_n`` rises and on every fourth edge after that, so every rising
edge of ``clk_q`` falls on a rising edge of ``clk_half`` and of ``clk_smp``.
``make clock_phase_rtl`` and ``clock_phase_netlist`` check this after every
reset, and both passed in the release 1.1 run.

The Clocks and resets chapter gives the insertion-delay rule. The table gives
the insertion delay from each clock pin to the register and SRAM clock pins,
the divider's own registers left out, nominal, on sign-off's extraction of the
final layout of the release 1.1 run (``make clock_report_slow`` and
``clock_report_fast``), over every sink, behind a clock gate or not. Every
figure meets the rule.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, min / mean / max (ns)
     - Fast corner, min / mean / max (ns)
   * - ``clk_smp``
     - 2.643 / 2.712 / 2.756
     - 1.064 / 1.108 / 1.152
   * - ``clk_half``
     - 2.647 / 2.708 / 2.812
     - 1.081 / 1.136 / 1.215
   * - ``clk_q``
     - 2.679 / 2.725 / 2.811
     - 1.107 / 1.141 / 1.188
   * - ``clk_cfg``
     - 2.714 / 2.716 / 2.718
     - 1.170 / 1.171 / 1.173

The port budgets of the block count from its own mean clock arrival at the
port registers. A tree that lands early or late is therefore invisible to the
block's sign-off, and it shows in the chip's budget instead. A ``clk_smp``
tree 0.2 ns early takes 0.2 ns from the setup margin between the ADC capture
block and this one. On the DAC side the data then leaves 0.2 ns early, which
adds 0.2 ns to the setup margin at the DAC block and takes 0.2 ns from its
hold margin. The SRAM clock pins are balanced with the registers of their
clock. Check hold at the chip with the fast view.

In shift mode the ``clk_half``, ``clk_q`` and ``clk_cfg`` trees run from the
``clk_smp`` pin through the test inputs of their clock multiplexers, whose two
inputs the layout balances within 0.05 ns, so every tree keeps its functional
insertion delay. Sign-off's clocks check put the mean clock arrival in shift
mode at 2.74 ns at the slow corner in the release 1.1 run, against 2.70 ns in
functional mode.

Resets
------

Both reset pins are active low, asserted asynchronously and released
synchronously inside the block. They are independent and may be asserted
together, in any order and at any time. Each must stay low for at least its
minimum length, which the Clocks and resets chapter derives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_smp_n``
     - the ``clk_smp``, ``clk_half`` and ``clk_q`` domains and the divider
     - 20 ``clk_smp`` cycles (174 ns)
   * - ``rst_cfg_n``
     - the ``clk_cfg`` side of the register port
     - 12 ``clk_cfg`` cycles (480 ns)

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, all shifted by
``clk_smp`` at 20 MHz with ``test_mode`` and ``scan_en`` high and both resets
held inactive. Every functional register is a scan flop on one of the chains,
except the synchronizer stages and the divider's flops, which are plain flops.
The spare flops are off the chains too (Floorplan, Spare cells), except the
one that release 2.1 uses for ``CONTROL`` bit 3. In the release
2.0 run the chains held 521 to 522 flops, against 514 to 519 in releases 1.1
and 1.2, and ``make scan_shift`` shifted a pattern through every chain of the
final netlist without a wrong bit. A chain that
passes from one clock tree to another, a gated subtree counting as a tree of
its own, does so through a lockup latch, 35 in all, as in release 1.2.

The seven clock gates (Clocks and resets, Clock gating) take ``scan_en`` as
their test enable. While ``scan_en`` is high every gate is open, so the
chains shift through the gated registers like any other. In a capture cycle,
with ``scan_en`` low, each gate follows its enable register, so the capture
tests the enables and the gates' latches. The latch of each gate is open
while its clock is low, so ``scan_en`` must be settled in the low phase of
``clk_smp`` before a capture or shift edge. In shift mode ``scan_in`` and
``scan_out`` are timed with 20 ns of input and output delay against the 50 ns
shift clock, and so are the functional outputs, which toggle as their
registers shift.

The layout flow writes the order of the flops on each chain to
``build/pkda/scan_chains.txt``, one line a chain from ``scan_in`` to
``scan_out``, for the tester's patterns. The order of release 2.0 differs
from that of releases 1.1 and 1.2, and release 2.1 writes the file again, so
generate the capture patterns from the netlist and chain file of the release
that you take.

In functional use the chip drives ``test_mode`` and ``scan_en`` low. Each
chain ends on a flop with a reset, so every ``scan_out`` pin shows that flop
and is 0 after reset. Every input and output pin has a buffer of its own, the
scan pins, ``scan_en`` and ``test_mode`` included.

What the chip top must provide
------------------------------

- ``clk_smp`` at 115.2 MHz from the ADC clock, with the ADC capture and DAC
  blocks balanced to 2.7 ns of insertion delay, and ``clk_cfg`` at 25 MHz
  from the chip controller.
- ADC data and the turn marker that change between 0 and 3.5 ns after the
  ``clk_smp`` edge, and a DAC block that needs ``dac_data`` at most 4.3 ns
  before the next edge and no hold time after it. The register port has
  20 ns each way on ``clk_cfg`` in the same sense. The block's constraints
  count all of these from its mean clock arrival.
- Inputs driven no weaker than a ``sg13g2_buf_4`` and outputs loaded with at
  most 20 fF, as the block's constraints assume.
- Both resets held low for at least their minimum lengths, and
  ``test_mode`` and ``scan_en`` low in functional use.
- For scan test, ``test_mode`` changed only while both resets are low, and
  ``scan_en`` changed only while ``clk_smp`` is high. ``scan_en`` opens every
  clock gate while the chains shift, and with ``scan_en`` low the gates follow
  their enables, also in test mode.
- The TopMetal2 straps and TopVia2 arrays above, with a grid that keeps the
  chip's own drop within the rest of the 3% on each rail.
- The keep-out at the south-west corner for the process monitor, with the
  block's TopMetal1 stripes above it.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/pkda/views/``. Each timing view comes from a session with its corner
alone, so the fast model carries the fast clock-to-output times.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Use
   * - ``pkda.gds``
     - all
     - Full layout with the cells' and SRAMs' layouts, to stream into the
       chip. Nothing is drawn on TopMetal2.
   * - ``pkda.lef``
     - all
     - Abstract for placement and routing: outline, signal pins on Metal2
       and Metal3, ``VDD`` and ``VSS`` stripes on TopMetal1, Metal1 to
       Metal5 obstructed outside the keep-out, the L-shaped outline on
       OVERLAP (Outline, keep-out and obstructions).
   * - ``pkda_slow.lib``
     - slow, 1.08 V, 125 C
     - Timing model for setup at the chip top.
   * - ``pkda_fast.lib``
     - fast, 1.32 V, cells at -40 C and SRAMs at -55 C
     - Timing model for hold at the chip top.
   * - ``pkda.v``
     - all
     - Netlist with the scan chains stitched, for flat timing and
       simulation.
   * - ``pkda_slow.spef``, ``pkda_fast.spef``
     - slow (1.12 x nominal capacitance), fast (0.88 x)
     - Parasitics for flat timing with ``pkda.v``.
   * - ``pkda_func.sdc``, ``pkda_shift.sdc``
     - both, written at the slow corner
     - Each mode's constraints as the timer holds them after the tree is
       built, with plain figures, naming only ports, leaf pins and clocks.
       The port budgets refer to a register clock pin of the block, so they
       serve flat timing with ``pkda.v``.
   * - ``pkda_scan_chains.txt``
     - all
     - Chain order for the tester, one line a chain from ``scan_in`` to
       ``scan_out``.

Note the following when you time the block at the chip top.

- The models' setup and hold arcs already carry the block's 5% derate, but
  their clock-to-output and clock-tree arcs are nominal. Apply the chip's
  derate to the model as the hand-off constraints do, and none to its check
  arcs.
- The block bounds ``rst_smp_n`` to 8.68 ns and ``rst_cfg_n`` to 40 ns from
  the pin to the synchronizers, ignoring the clock latency. No Liberty arc
  can hold such a bound, so the models' recovery arcs on these pins credit
  the clock latency. Take the bound from ``pkda_func.sdc``.
- The earliest ``clk_smp`` sinks in the models (about 0.2 ns at the slow
  corner) are the divider's registers beside the pin. The register port's
  and the ADC and DAC registers' arrivals are those of the table above.

``make views_check`` reads every view back in fresh sessions of the open
tools, as the chip top does: the abstract against the GDS (outline, every
pin's name, layer and shape, the cover and the keep-out as given in Outline,
keep-out and obstructions, nothing on TopMetal2), each model in a wrapper against the netlist
with its corner's parasitics and the hand-off constraints (insertion delay,
every input check and output arrival, within 0.05 ns), the hand-off
constraints as plain SDC, and the chain file traced through the netlist.
``make check_fail`` shows it failing on a moved pin, on a model of the
wrong corner, on a gap in the Metal3 cover and on an obstruction in the
keep-out.
