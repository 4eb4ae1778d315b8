Integration
===========

The chip carries two copies of the aligner, one for each cooling plane. Each
copy is the hardened block ``pkda``, with its signal pins on its four edges,
its supply pins on TopMetal1 and nothing drawn on TopMetal2. This document
tells you what the chip top can rely on when it places and connects the
block, and what it must provide.

Release 4.1
-----------

Release 4.1 mends two faults of release 4.0 that software can see in the
registers. Its ports, register map, memories, clocks, modes and minimum reset
lengths are those of release 4.0, and the block is laid out again with
release 4.0's flow, outline and pins and signed off at both grades. The block
now behaves as follows (Interface, Resets, and Harmonic analyzer, Steering).

- After a reset of ``rst_cfg_n`` alone, ``STATUS`` bit 0 reads 0 from the
  port's first cycle on, since processing runs on through that reset. In
  release 4.0 a ``STATUS`` read on the first two ``clk_cfg`` edges after such
  a reset returned 0x0001.
- A ``DELAY_SET`` write of the value in force, or an applied update with a
  zero step, starts no settling time, so the next capture is requested as if
  it had not happened. In release 4.0 either one restarted the ``SETTLE``
  count, and with ``STEP_LIMIT`` at 0 and a long ``SETTLE`` the frame after
  each update could skip its capture.

The first fix takes the reset off the synchronizer that brings the processing
domains' reset to ``clk_cfg`` for ``STATUS``. That synchronizer holds no
defined value at power-up until ``clk_cfg`` has clocked it twice, so the chip
top must keep ``clk_cfg`` running while it holds ``rst_cfg_n`` low for its
minimum of 12 ``clk_cfg`` cycles (Clocks and resets, Resets).

Take every hand-off view of release 4.1 together, because these change for
the chip:

- The netlist, the GDS, the timing models, the parasitics and the hand-off
  constraints (``pkda_func.sdc``, ``pkda_func_144.sdc`` and
  ``pkda_shift.sdc``) are those of the new layout.
- The scan chains are stitched again on the new placement. As in release
  4.0, chains 0 to 6 hold 531 flops and chain 7 holds 529, with 37 lockup
  latches, but the order of the flops changes on every chain. Take the chain
  file of release 4.1 and generate the capture patterns again from release
  4.1's netlist and chain file.
- The spare cells are placed again for the new netlist, 57 clusters with 741
  cells in all, where release 4.0 has 60 clusters. Each cluster holds a
  ``sg13g2_nand2b_1`` again, as in releases 3.0 and 3.1, in place of release
  4.0's ``sg13g2_nor2b_1`` (Floorplan, Spare cells). None is used.
- The block draws 22.212 mW at 115.2 MHz on the workload run, 0.120 mW less
  than release 4.0. Power gives the figures at both grades.

The outline, the keep-out, the ports and every pin's place, layer and shape
are those of release 4.0, and so is the pin table below. The abstract of
release 4.1 was compared once with that of a rebuild of commit 78f9f6b
(release 4.0) by ``scripts/compare_lef.py``, which reported ``compare_lef:
PASS, same outline, pins and obstructions``. The two abstracts have the same
outline, the same 112 pins with the same layers and rectangles, and the same
obstructions on every layer. Only the antenna figures of 73 pins differ,
since the wires behind them are routed again.

In the release 4.1 run (runs/release_4_1.rst) the block's own timing kept
+1.956 ns of setup slack at 115.2 MHz and +0.413 ns at 144 MHz at the slow
corner, the latter on the DAC outputs. Its hold slack at the fast corner was
+0.062 ns in both functional modes and +0.048 ns in ``shift``. The figures
in the sections below come from that run unless they name another.

Release 4.0
-----------

Release 4.0 adds the 144 MHz grade to the 115.2 MHz grade of release 3.1,
with one netlist and one layout for both. Its RTL, function, ports, register
map, memories, registers, cycle counts, resets and modes are those of
release 3.1, and software sees the same block at either grade. The block is
built again from release 3.1's RTL, with synthesis and every layout step
aimed at the 144 MHz period of 6.944 ns, and the repairs time the functional
mode at both grades (``func`` at 8.68 ns and ``func_144`` at 6.944 ns) beside
``shift``. The release 4.0 run (runs/release_4_0.rst) signs the layout off in
the three modes at the slow and the fast corner. Take every hand-off view of
release 4.0 together, because these change for the chip:

- The netlist, the GDS, the timing models, the parasitics and the hand-off
  constraints are those of the new layout. A third constraint file,
  ``pkda_func_144.sdc``, holds the functional mode at 144 MHz beside
  ``pkda_func.sdc`` at 115.2 MHz and ``pkda_shift.sdc``. The slow and fast
  models serve both grades (Hand-off views).
- The scan chains are stitched again on the new placement. They hold the
  flops of release 3.1, 531 on each of chains 0 to 6 and 529 on chain 7, with
  37 lockup latches, but the order of the flops changes on every chain. Take
  the chain file of release 4.0 and generate the capture patterns again from
  release 4.0's netlist and chain file.
- The spare cells are placed again for the new netlist, 60 clusters where
  release 3.1 has 61, and each cluster holds a ``sg13g2_nor2b_1`` in place of
  release 3.1's ``sg13g2_nand2b_1`` (Floorplan, Spare cells). None is used.
- The block draws 22.332 mW at 115.2 MHz on the workload run, 0.136 mW more
  than release 3.1, because the netlist is mapped and sized for the shorter
  period. Power gives the figures at both grades.

The outline, the keep-out, the ports and every pin's place, layer and shape
are those of releases 3.0 and 3.1, and the pins in the final DEF of the
release 4.0 run equal release 3.1's. In that run ``make release_3_1`` rebuilt
release 3.1 from the tree for 115.2 MHz alone (its final DEF had release
3.1's SHA-256) and found the abstract of release 4.0 equal to it in outline,
pins, supply pins and obstructions. Only the antenna figures of 100 pins
differ, since the wires behind them are routed again. The rebuild gives
release 3.1's layout only with release 3.1's RTL, so the comparison ran up
to release 4.0 (commit f5285ab) and is no longer part of ``make signoff``
(Verification, What is not verified).

In the release 4.0 run the block's own timing kept +1.841 ns of setup slack
at 115.2 MHz and +0.273 ns at 144 MHz at the slow corner, the latter on the
DAC outputs, and +0.066 ns of hold slack at the fast corner in every mode.

Release 3.1
-----------

Release 3.1 is a power recovery of release 3.0. Its function, ports,
register map, memories, clocks, resets, modes and block constraints are those
of release 3.0, and software sees the same block. What changes is how the
block's power is figured, and three parts of the design that bring the figure
back under the goal of 23.0 mW. Take every hand-off view of release 3.1
together, because these change for the chip:

- The power figures count the memories' accesses. Sign-off's power analysis
  weights each SRAM port's access energy as if its enable pins were
  independent, and the wrappers drive them together, so the analysis leaves
  out accesses that occur. From release 3.1 the accesses are counted at each
  port's own clock in the workload run, and sign-off's figure includes them.
  The release 3.1 run gives 22.196 mW. Release 3.0's run gave 21.597 mW
  without the count and 23.764 mW with it, over the goal (Power).
- The interpolator's 128 coefficient registers are clocked through a new
  load gate on ``clk_smp`` (``u_realtime.u_interp.u_coef_gate``), which
  passes only the edge after the phase changes. The block now has 30 clock
  gates, and each takes ``scan_en`` as its test enable (Scan).
- The one-port macros (the accumulator banks and the harmonic store) take
  ``A_REN`` from the enable and the inverse of the write, so every enable is
  low at an idle edge. Up to release 3.0 ``A_REN`` was the inverse of the
  write alone. The two-port macros are driven as before.
- The clock trees are built with leaf clusters of up to eight sinks within
  100 um, each driven by a ``sg13g2_buf_2``, and draw 3.608 mW where release
  3.0's drew 4.606 mW. Every insertion delay and skew still meets the rules
  of the Clocks and resets chapter, and Clocks gives the new figures.
- The scan chains are stitched again on the new placement. Chains 0 to 6
  hold 531 flops and chain 7 holds 529 (526 in release 3.0), with 37 lockup
  latches (35 in release 3.0), and the order of the flops changes on every
  chain. Take the chain file of release 3.1 and generate the capture
  patterns again from release 3.1's netlist and chain file.
- The GDS, the timing models, the hand-off constraints, the netlist and the
  parasitics are those of the new layout. Take ``pkda.gds``,
  ``pkda_slow.lib``, ``pkda_fast.lib``, ``pkda_func.sdc``,
  ``pkda_shift.sdc``, ``pkda.v``, ``pkda_slow.spef`` and ``pkda_fast.spef``
  of release 3.1.

The outline, the keep-out, the ports and every pin's place, layer and shape
are those of release 3.0. The pin list and the floorplan script are
unchanged since release 3.0, and the pins in the final DEF of the release
3.1 run equal release 3.0's. The abstract of the release
3.1 run has release 3.0's shapes, obstructions and supply pins, and only the
antenna figures of its pins differ, since the wires behind them are routed
again.

The layout holds the spare cells of release 3.0's mix, placed again for the
new netlist, and none is used. In the release 3.1 run the block's own timing
kept +1.562 ns of setup slack at the slow corner and +0.040 ns of hold slack
at the fast corner, in functional mode. The figures of release 3.1 in this
section come from that run.

Release 3.0
-----------

Release 3.0 replaces the delay memory. Up to release 2.1 it is a two-port
256x16 that holds one sample a word, and release 3.0 takes the two-port
256x32 ``RM_IHPSG13_2P_256x32_c2_bm_bist``, whose words hold pairs of
samples, so that a falling coarse step of the delay is exact (Real-time path,
Coarse steps). The block is built again from the RTL, which carries the DAC
format of release 2.1, on a new outline. The ports, the register map, the
clocks, the resets and the block constraints are those of release 2.1, and
software sees the same registers. Take every hand-off view of release 3.0
together, because these change for the chip:

- The outline is 1693.44 x 1058.40 um (1,792,337 um2), where releases up to
  2.1 are 1669.44 x 1043.28 um. It is still 1.6 times as wide as it is high.
  The wider memory adds 38,746 um2 of macro area, and the Floorplan chapter
  (Outline) derives the new outline from it.
- The keep-out at the south-west corner is 338.88 x 264.60 um, where it was
  334.08 x 260.82 um.
- Every pin moves. Each keeps its edge, its place in the order along that
  edge, its layer and its shape. The west pins move 3.78 um north. The north
  pins move 24.00 um east and up to the new north edge. The east pins keep
  their height and move 24.00 um east with the edge. The south pins move
  24.00 to 287.52 um east and stand closer together, because they now start
  40 um east of the wider delay memory. The Pins section gives every new
  position.
- The abstract has the new size, the new L-shaped outline on OVERLAP and
  obstructions drawn from the new layout and keep-out (Outline, keep-out and
  obstructions). Its supply pins change as well. The TopMetal1 stripes keep
  their pitch, but there are now 18 ``VDD`` and 17 ``VSS`` full-height
  stripes, and the short pieces in the east strip are ``VSS`` at
  x = 1643.06 um, where release 2.1 had ``VDD`` pieces at x = 1633.94 um
  (Supplies).
- The block holds ``RM_IHPSG13_2P_256x32_c2_bm_bist`` in place of
  ``RM_IHPSG13_2P_256x16_c2_bm_bist``. In the chip's list of macros, take
  the kit's LEF, GDS and Liberty files of the 256x32 (and its CDL netlist
  and simulation model, where the chip uses them) in place of the 256x16's.
  Note that the harmonic store's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` is a
  different, single-port macro, which stays (Hand-off views).
- The scan chains are stitched again on the new placement, so their lengths
  and the order of their flops change (Scan). Take the chain file of release
  3.0 and generate the capture patterns again from release 3.0's netlist and
  chain file, because those of release 2.1 no longer hold.
- The timing models and the hand-off constraints are those of the new
  layout. Take ``pkda_slow.lib``, ``pkda_fast.lib``, ``pkda_func.sdc`` and
  ``pkda_shift.sdc`` of release 3.0.
- A falling coarse step no longer pauses the slew or estimates a skipped
  sample, so the delay slews one sixteenth of a sample at every ``clk_smp``
  edge in both directions. A slew over the whole range takes 4,079 edges
  either way, where release 2.1 took 5,857 edges down (Real-time path, Slew).
  ``DELAY_NOW`` therefore reaches a lower target sooner, and ``slew_done``
  rises earlier. The latency at zero delay is still 13 cycles, and every
  output that no falling step touches is the same word as in release 2.1.
- The block draws less. Sign-off's power analysis of the release 3.0 run
  gave 21.597 mW at the typical corner on the workload run, against
  22.568 mW in the release 2.1 run. The delay memory is written once a pair
  and read only on demand, and it draws 1.853 mW there, where the 256x16
  drew 3.804 mW (Power).

The layout holds spare cells as in release 2.0, placed again for the new
netlist, and none of them is used. In the release 3.0 run the block's
own timing kept +1.250 ns of setup slack at the slow corner and +0.034 ns of
hold slack at the fast corner, in functional mode. The figures of release
3.0 in this section come from that build and the sign-off analysis of it.
Its power figures leave out the memory accesses that release 3.1 counts.

Release 2.1
-----------

Release 2.1 drives the kicker DAC in offset binary, the code that the chip's
DAC takes, so the DAC sees its own zero code, 0x8000, in reset and in the
zero hold after it. ``CONTROL`` bit 3 (``DAC_TWOS``) set to 1 gives the two's
complement words of release 2.0 (Interface, DAC output format). The change is
a metal-only ECO on the routed layout of release 2.0, made from its spare
cells, in which only Metal2, Via1, Via2, Metal3, Via3 and Metal4 change. The
outline, the pins and the abstract are those of release 2.0. Against release
2.0 the chip takes release 2.1's timing models, because ``dac_data[15]``
gains a path through the format gate, and its chain file, because the flop
of bit 3 and its ``clk_smp`` copy are spliced into chains 6 and 0, and it
generates the capture patterns again.

The following is advice for the chip's software from release 2.1 on, not a
rule of the block. Every ``CONTROL`` write loads bit 3 with the other bits,
and ``rst_smp_n`` clears it. Where a two's complement DAC is fitted, keep bit
3 set in every ``CONTROL`` write, and write it again after each processing
reset. Change the format only while the kicker is gated off, because a change
steps the output by half of full scale.

Releases up to 2.0
------------------

Release 2.0 is the block built again from the RTL with the step limit
(``STEP_LIMIT`` at 0x0D and ``FLAGS`` bit 5), with the function of release
1.2 and the outline, keep-out and pins of release 1.2. Against release 1.2
its abstract covers the block outside the keep-out and leaves the keep-out
free, the 28 registers of the step limit are on the scan chains, so
the chain order and the capture patterns change, and the layout holds spare
cells for metal-only ECOs after the tape-out (Floorplan, Spare cells). The
spares are in the netlist and the GDS, and their names begin with
``spare_``. Their inputs are tied, their outputs are open, and none is a sink
of a clock tree, so they take no part in the block's timing.

Release 1.2 adds the step limit as an ECO on the routed layout of release 1.1
(Functional ECO of release 1.2). Its 28 new registers are off the chains, so
its capture patterns must be generated with them as unknown sources.

Outline, keep-out and obstructions
----------------------------------

The block is 1693.44 x 1058.40 um, a rectangle 1.6 times as wide as it is
high. The outline of release 3.0 is frozen with its RTL, releases 3.1, 4.0
and 4.1 keep it, and the Floorplan chapter derives it. Every coordinate below
is measured from the block's south-west corner.

The south-west corner of the block, a fifth of its width by a quarter of its
height rounded up to the site and track grid (338.88 x 264.60 um), is kept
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
       short joins between the ``VSS`` pieces in the east strip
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
stripes the abstract leaves TopMetal1 open.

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
block. Keep the monitor's outline within x 0 to 338.88 um and y 0 to
264.60 um of the block, taken through the block's orientation, and bring its
wires in across the block's west and south edges, since the cover closes the
keep-out's north and east sides. Keep the monitor's own TopMetal1 clear of
the block's stripes. A placer that ignores the OVERLAP layer sees the SIZE
rectangle over the keep-out, so place the monitor there as a fixed instance
and accept the overlap of the two boxes. A row cut round the block's bounding
box also removes every row in the keep-out, so make the monitor's rows there
after cutting, or place the monitor as a fixed macro.

Keep the monitor's N-well at least 1.8 um west of the keep-out's east edge
(x 337.08 um), the kit's N-well spacing (NW.b1), because the delay memory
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
obstruction in the keep-out. In the release 4.1 run it passed on the
abstract, with the keep-out at 338.88 x 264.60 um.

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

The table gives the centre of every pin in the final DEF of the release 4.1
run, and the abstract of that build gives the same centres, layers and
directions. Releases 3.1, 4.0 and 4.1 keep every pin of release 3.0. Against
release 2.1 the pins of each edge span these ranges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 2.1 (um)
     - Release 3.0 (um)
   * - west
     - 31, Metal3
     - y 295.68 to 335.16
     - y 299.46 to 338.94
   * - north
     - 45, Metal2
     - x 764.16 to 806.40
     - x 788.16 to 830.40
   * - east
     - 16, Metal3
     - y 201.60 to 214.20
     - y 201.60 to 214.20
   * - south
     - 18, Metal2
     - x 794.88 to 1651.20
     - x 1082.40 to 1675.20

``scripts/pin_table.py`` writes the table from ``build/pkda/final.def``.
After a new layout, run ``python3 scripts/pin_table.py build/pkda/final.def
--write doc/integration.rst`` instead of editing the table by hand.

.. pin table start
.. Written by python3 scripts/pin_table.py build/pkda/final.def --write FILE. Do not edit.

.. csv-table::
   :header: "Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"

   ``adc_km_data[0]``, in, west, Metal3, 0.36, 328.02
   ``adc_km_data[1]``, in, west, Metal3, 0.36, 336.42
   ``adc_km_data[2]``, in, west, Metal3, 0.36, 328.86
   ``adc_km_data[3]``, in, west, Metal3, 0.36, 333.90
   ``adc_km_data[4]``, in, west, Metal3, 0.36, 332.22
   ``adc_km_data[5]``, in, west, Metal3, 0.36, 333.06
   ``adc_km_data[6]``, in, west, Metal3, 0.36, 335.58
   ``adc_km_data[7]``, in, west, Metal3, 0.36, 326.34
   ``adc_km_data[8]``, in, west, Metal3, 0.36, 327.18
   ``adc_km_data[9]``, in, west, Metal3, 0.36, 329.70
   ``adc_km_data[10]``, in, west, Metal3, 0.36, 338.94
   ``adc_km_data[11]``, in, west, Metal3, 0.36, 338.10
   ``adc_km_data[12]``, in, west, Metal3, 0.36, 337.26
   ``adc_km_data[13]``, in, west, Metal3, 0.36, 334.74
   ``adc_pu_data[0]``, in, west, Metal3, 0.36, 308.70
   ``adc_pu_data[1]``, in, west, Metal3, 0.36, 317.10
   ``adc_pu_data[2]``, in, west, Metal3, 0.36, 307.02
   ``adc_pu_data[3]``, in, west, Metal3, 0.36, 315.42
   ``adc_pu_data[4]``, in, west, Metal3, 0.36, 314.58
   ``adc_pu_data[5]``, in, west, Metal3, 0.36, 306.18
   ``adc_pu_data[6]``, in, west, Metal3, 0.36, 313.74
   ``adc_pu_data[7]``, in, west, Metal3, 0.36, 307.86
   ``adc_pu_data[8]``, in, west, Metal3, 0.36, 304.50
   ``adc_pu_data[9]``, in, west, Metal3, 0.36, 299.46
   ``adc_pu_data[10]``, in, west, Metal3, 0.36, 305.34
   ``adc_pu_data[11]``, in, west, Metal3, 0.36, 301.14
   ``adc_pu_data[12]``, in, west, Metal3, 0.36, 302.82
   ``adc_pu_data[13]``, in, west, Metal3, 0.36, 309.54
   ``adc_turn``, in, west, Metal3, 0.36, 330.54
   ``clk_smp``, in, west, Metal3, 0.36, 325.50
   ``rst_smp_n``, in, west, Metal3, 0.36, 331.38
   ``cfg_ack``, out, north, Metal2, 830.40, 1058.04
   ``cfg_addr[0]``, in, north, Metal2, 829.44, 1058.04
   ``cfg_addr[1]``, in, north, Metal2, 828.48, 1058.04
   ``cfg_addr[2]``, in, north, Metal2, 827.52, 1058.04
   ``cfg_addr[3]``, in, north, Metal2, 826.56, 1058.04
   ``cfg_addr[4]``, in, north, Metal2, 825.60, 1058.04
   ``cfg_addr[5]``, in, north, Metal2, 824.64, 1058.04
   ``cfg_addr[6]``, in, north, Metal2, 823.68, 1058.04
   ``cfg_addr[7]``, in, north, Metal2, 822.72, 1058.04
   ``cfg_rdata[0]``, out, north, Metal2, 821.76, 1058.04
   ``cfg_rdata[1]``, out, north, Metal2, 815.04, 1058.04
   ``cfg_rdata[2]``, out, north, Metal2, 814.08, 1058.04
   ``cfg_rdata[3]``, out, north, Metal2, 813.12, 1058.04
   ``cfg_rdata[4]``, out, north, Metal2, 812.16, 1058.04
   ``cfg_rdata[5]``, out, north, Metal2, 811.20, 1058.04
   ``cfg_rdata[6]``, out, north, Metal2, 810.24, 1058.04
   ``cfg_rdata[7]``, out, north, Metal2, 809.28, 1058.04
   ``cfg_rdata[8]``, out, north, Metal2, 808.32, 1058.04
   ``cfg_rdata[9]``, out, north, Metal2, 807.36, 1058.04
   ``cfg_rdata[10]``, out, north, Metal2, 820.80, 1058.04
   ``cfg_rdata[11]``, out, north, Metal2, 819.84, 1058.04
   ``cfg_rdata[12]``, out, north, Metal2, 818.88, 1058.04
   ``cfg_rdata[13]``, out, north, Metal2, 817.92, 1058.04
   ``cfg_rdata[14]``, out, north, Metal2, 816.96, 1058.04
   ``cfg_rdata[15]``, out, north, Metal2, 816.00, 1058.04
   ``cfg_req``, in, north, Metal2, 806.40, 1058.04
   ``cfg_wdata[0]``, in, north, Metal2, 805.44, 1058.04
   ``cfg_wdata[1]``, in, north, Metal2, 798.72, 1058.04
   ``cfg_wdata[2]``, in, north, Metal2, 797.76, 1058.04
   ``cfg_wdata[3]``, in, north, Metal2, 796.80, 1058.04
   ``cfg_wdata[4]``, in, north, Metal2, 795.84, 1058.04
   ``cfg_wdata[5]``, in, north, Metal2, 794.88, 1058.04
   ``cfg_wdata[6]``, in, north, Metal2, 793.92, 1058.04
   ``cfg_wdata[7]``, in, north, Metal2, 792.96, 1058.04
   ``cfg_wdata[8]``, in, north, Metal2, 792.00, 1058.04
   ``cfg_wdata[9]``, in, north, Metal2, 791.04, 1058.04
   ``cfg_wdata[10]``, in, north, Metal2, 804.48, 1058.04
   ``cfg_wdata[11]``, in, north, Metal2, 803.52, 1058.04
   ``cfg_wdata[12]``, in, north, Metal2, 802.56, 1058.04
   ``cfg_wdata[13]``, in, north, Metal2, 801.60, 1058.04
   ``cfg_wdata[14]``, in, north, Metal2, 800.64, 1058.04
   ``cfg_wdata[15]``, in, north, Metal2, 799.68, 1058.04
   ``cfg_we``, in, north, Metal2, 790.08, 1058.04
   ``clk_cfg``, in, north, Metal2, 789.12, 1058.04
   ``rst_cfg_n``, in, north, Metal2, 788.16, 1058.04
   ``dac_data[0]``, out, east, Metal3, 1693.08, 214.20
   ``dac_data[1]``, out, east, Metal3, 1693.08, 212.52
   ``dac_data[2]``, out, east, Metal3, 1693.08, 211.68
   ``dac_data[3]``, out, east, Metal3, 1693.08, 210.84
   ``dac_data[4]``, out, east, Metal3, 1693.08, 210.00
   ``dac_data[5]``, out, east, Metal3, 1693.08, 209.16
   ``dac_data[6]``, out, east, Metal3, 1693.08, 205.80
   ``dac_data[7]``, out, east, Metal3, 1693.08, 204.96
   ``dac_data[8]``, out, east, Metal3, 1693.08, 203.28
   ``dac_data[9]``, out, east, Metal3, 1693.08, 202.44
   ``dac_data[10]``, out, east, Metal3, 1693.08, 204.12
   ``dac_data[11]``, out, east, Metal3, 1693.08, 201.60
   ``dac_data[12]``, out, east, Metal3, 1693.08, 213.36
   ``dac_data[13]``, out, east, Metal3, 1693.08, 207.48
   ``dac_data[14]``, out, east, Metal3, 1693.08, 208.32
   ``dac_data[15]``, out, east, Metal3, 1693.08, 206.64
   ``scan_en``, in, south, Metal2, 1236.00, 0.36
   ``scan_in[0]``, in, south, Metal2, 1083.36, 0.36
   ``scan_in[1]``, in, south, Metal2, 1085.28, 0.36
   ``scan_in[2]``, in, south, Metal2, 1084.32, 0.36
   ``scan_in[3]``, in, south, Metal2, 1668.00, 0.36
   ``scan_in[4]``, in, south, Metal2, 1668.96, 0.36
   ``scan_in[5]``, in, south, Metal2, 1669.92, 0.36
   ``scan_in[6]``, in, south, Metal2, 1674.24, 0.36
   ``scan_in[7]``, in, south, Metal2, 1675.20, 0.36
   ``scan_out[0]``, out, south, Metal2, 1159.20, 0.36
   ``scan_out[1]``, out, south, Metal2, 1161.12, 0.36
   ``scan_out[2]``, out, south, Metal2, 1169.28, 0.36
   ``scan_out[3]``, out, south, Metal2, 1164.48, 0.36
   ``scan_out[4]``, out, south, Metal2, 1162.08, 0.36
   ``scan_out[5]``, out, south, Metal2, 1163.52, 0.36
   ``scan_out[6]``, out, south, Metal2, 1165.92, 0.36
   ``scan_out[7]``, out, south, Metal2, 1167.84, 0.36
   ``test_mode``, in, south, Metal2, 1082.40, 0.36

.. pin table end

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V (1.08 V at the slow corner), and
``VSS``. Its supply pins are its TopMetal1 stripes, 4.0 um wide, which run
the full height of the core. They alternate ``VDD`` and ``VSS`` every 48 um,
starting with ``VDD`` centred at x = 31.68 um, so each net repeats every 96 um
(18 ``VDD`` and 17 ``VSS`` stripes in the abstract of the release 4.1 run,
as in releases 3.0 to 4.0). In the 60 um strip between the banks and the
east core edge the grid adds short ``VSS`` pieces centred at x = 1643.06 um,
which are pins as well.

The chip feeds the block from TopMetal2 straps that cross these stripes. The
block's drop figures assume

- horizontal TopMetal2 straps of each net, 10 um wide and 150 um apart per
  net, the first ``VDD`` strap at y = 75 um and the first ``VSS`` strap at
  y = 150 um, over the whole block, which gives seven straps of each net;
- at least 5 um between neighbouring straps, as the kit's rule for TopMetal2
  lines over 5 um wide that run side by side for over 50 um requires;
- a TopVia2 array at every crossing of a strap with a full-height block stripe
  of the same net, 126 on ``VDD`` and 119 on ``VSS``.

The drops of block and chip add, so the specification's 3% on each rail is
shared between them. The block's share is the drop that its sign-off
measured, fed at every such crossing, and the chip's grid and straps keep the
rest. The figures rest on the kit's SRAM power models and are estimates to
that extent.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop at 115.2 MHz
     - Block drop at 144 MHz
     - Left to the chip at 144 MHz
   * - ``VDD``
     - 0.933 mV, 0.078%
     - 1.17 mV, 0.097%
     - 2.90%
   * - ``VSS``
     - 1.94 mV, 0.162%
     - 2.42 mV, 0.202%
     - 2.80%

The sign-off drop analysis measured these on the layout of the release 4.1
run (runs/release_4_1.rst), at the typical corner (1.2 V). At 115.2 MHz it
takes the 22.2 mW of the testbench's workload run with the memory accesses
counted, which leaves the chip 2.92% on ``VDD`` and 2.84% on ``VSS``. At
144 MHz ``signoff/pkda_power_144.toml`` runs the same analysis on the
workload run at 6.944 ns, at its 27.2 mW (Power). That figure leaves out a
quarter of the memory accesses' addition, about 2% of the current, which
would raise the ``VSS`` drop to about 2.47 mV. Derived from the 115.2 MHz
drops by the ratio of the two powers, 27.74 to 22.21 mW, the drops come to
the same 1.17 and 2.42 mV. The worst point of ``VSS`` lies among the input
buffers beside the ``clk_smp`` pin, and that of ``VDD`` at an interpolator
gate beside the keep-out's east edge, above the west end of the delay memory
(343.5, 208.2 um). In the release 4.0 run the block dropped 0.978 mV on
``VDD`` and 2.22 mV on ``VSS``, in the release 3.1 run 1.45 mV and 1.73 mV,
in the release 3.0 run, whose analysis left out part of the accesses,
0.917 mV and 0.965 mV, and in the release 2.1 run 1.57 mV and 1.75 mV. The
Floorplan chapter derives the grid.

Power
-----

Sign-off's power analysis of the release 4.1 run gives 22.212 mW at the
typical corner on the testbench's workload run at 115.2 MHz (five frames,
harmonics 2 to 40, steering on), with every memory access counted. Of that,
19.961 mW is the analysis's own figure and 2.251 mW the memory accesses that
the analysis leaves out and the count adds (Clocks and resets, Macro access
and recovery). The clock trees take 3.705 mW. The real-time path, which
works on every sample, takes 17.489 mW, 3.540 mW of it in its delay memory.
The correlator, the snapshot capture and the analyzer are clocked through 29 of
the 30 clock gates, which are shut for 74% to 100% of the workload, and the
30th holds the interpolator's coefficient set at 99.8% of the edges (Clocks
and resets, Clock gating). The memory figures rest on the access energies of
the kit's typical Liberty files and are estimates to that extent.

The table gives each memory's accesses in the workload run, counted at the
rising edges of each port's own clock pin, behind its gate where it has one.
The analysis column is sign-off's figure without the count. The counted
column keeps the rest of that figure (other pins, leakage) and puts the
counted accesses in place of the analysis's access part.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 12 12

   * - Instance
     - Clock
     - Accesses in the workload run
     - Analysis (mW)
     - Counted (mW)
   * - ``u_realtime.u_delay_line.u_delay_mem.u_macro``
     - ``clk_smp``, both ports
     - 442,084 writes and 442,038 reads in 884,288 edges
     - 1.851
     - 3.540
   * - ``u_correlator.u_snapshot.u_pu_buf.u_macro``
     - A on ``clk_smp``, B on ``clk_half``
     - 3,072 writes in 884,288 edges, 49,664 reads in 442,084 edges
     - 0.017
     - 0.137
   * - ``u_correlator.u_snapshot.u_km_buf.u_macro``
     - A on ``clk_smp``, B on ``clk_half``
     - 3,072 writes in 884,288 edges, 49,472 reads in 442,084 edges
     - 0.017
     - 0.136
   * - ``u_correlator.u_banks.gen_bank[0..3].u_bank.u_macro``, each
     - ``clk_half`` behind the banks' gate
     - 384 writes and 15,424 reads in 115,618 edges
     - 0.003
     - 0.083
   * - ``u_analyzer.u_harm_store.u_macro``
     - ``clk_q``
     - 468 writes in 221,043 edges
     - 0.000
     - 0.002
   * - all eight
     -
     -
     - 1.896
     - 4.147

By clock the power divides as follows. The registers and clock trees are
those of ``make power_table``. A snapshot buffer writes on ``clk_smp`` and
reads on ``clk_half``. The analysis shares each buffer evenly between the two
clocks, and the counted figure puts each port's counted accesses on its own
clock and shares the rest of the buffer evenly.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers (mW)
     - Clock tree (mW)
     - SRAMs, analysis (mW)
     - SRAMs, counted (mW)
     - Total, counted (mW)
   * - ``clk_smp``
     - 8.033
     - 2.199
     - 1.868
     - 3.560
     - 13.792
   * - ``clk_half``
     - 1.234
     - 0.933
     - 0.028
     - 0.585
     - 2.752
   * - ``clk_q``
     - 0.439
     - 0.524
     - 0.000
     - 0.002
     - 0.965
   * - ``clk_cfg``
     - 0.052
     - 0.049
     - 0
     - 0
     - 0.101
   * - other logic
     -
     -
     -
     -
     - 4.601
   * - all
     - 9.758
     - 3.705
     - 1.896
     - 4.147
     - 22.212

The clock trees draw about a fifth less than in release 3.0, because their
leaf clusters hold up to eight sinks behind a ``sg13g2_buf_2`` from release
3.1 on (Floorplan, Clock trees).

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Release 3.0 run (mW)
     - Release 3.1 run (mW)
     - Release 4.0 run (mW)
     - Release 4.1 run (mW)
   * - ``clk_smp``
     - 2.841
     - 2.166
     - 2.218
     - 2.199
   * - ``clk_half``
     - 1.082
     - 0.865
     - 0.895
     - 0.933
   * - ``clk_q``
     - 0.624
     - 0.534
     - 0.499
     - 0.524
   * - ``clk_cfg``
     - 0.059
     - 0.043
     - 0.045
     - 0.049
   * - all
     - 4.606
     - 3.608
     - 3.657
     - 3.705

A workload with more harmonics keeps the DFT busy longer and reads the banks
more often. At 127 harmonics the Clock gating section estimates about 0.7 mW
more for the DFT's registers and clock tree, and the banks' reads add about
0.77 mW, which is worked from the count as follows. A DFT pass reads 64 words
of each bank for every harmonic of its range. Of each bank's 15,424 reads in
the count, 14,976 fall in the six DFT passes of the workload at 39 harmonics
(2 to 40), 384 in the read-modify-write of integration and 64 in the memory
window. At 39.05 pJ a read the DFT's reads of the four banks draw 0.305 mW.
Scaled by 127/39 they draw 0.992 mW, 0.69 mW more over the workload run. The
run holds six passes in 7,675 us, where steady operation at 115.2 MHz holds
one in every frame of 1,145.76 us, and at that rate the reads come to
0.77 mW more. In steady operation at 127 harmonics the block therefore draws
about 22.2 + 0.7 + 0.77 = 23.7 mW, over the goal of 23.0 mW that the
workload run meets.

Power is judged at 115.2 MHz. The work in each ``clk_smp`` cycle is the same
at both grades, so at 144 MHz everything but leakage and the ``clk_cfg``
domain draws 1.25 times as much. The release 4.1 run has 0.009 mW of leakage
and 0.101 mW in the ``clk_cfg`` domain (``make power_table``), which gives
1.25 x (22.212 - 0.009 - 0.101) + 0.009 + 0.101 = 27.74 mW at 144 MHz,
derived, not analysed. The bound at 144 MHz is the goal's energy per
``clk_smp`` cycle, 199.7 pJ, which comes to 28.75 mW.

The release 4.1 run also analyses the workload run at 6.944 ns in
``func_144`` (``signoff/pkda_power_144.toml``, with ``--only power,ir``) and
gives 27.166 mW. Its memory keys are the counts at 115.2 MHz, because a
configuration that includes another cannot set them again, and at 144 MHz
the same accesses come a quarter more often. The analysed figure therefore
leaves out a quarter of the 2.251 mW that the keys add over the eight
instances. With that 0.563 mW it comes to 27.729 mW, within 0.01 mW of the
derived figure.

.. list-table::
   :header-rows: 1

   * - Power on the workload run
     - 115.2 MHz
     - 144 MHz
   * - memory accesses counted
     - 22.212 mW, analysed
     - 27.74 mW derived, 27.729 mW analysed with the keys' missing quarter
       (27.166 mW as the analysis gives it)
   * - bound
     - 23.0 mW, the goal
     - 28.75 mW, the goal's energy per ``clk_smp`` cycle
   * - 127 harmonics in steady operation
     - about 23.7 mW, estimated
     - about 29.6 mW, estimated and derived

The power figures of releases before 3.1, in this document and in their run
records, come from the analysis without the count. The count on release
3.0's build gives 23.764 mW against its 21.597 mW, and on release 2.1's
workload run 23.046 mW against its 22.568 mW. Releases 2.0, 1.2, 1.1 and 1.0
were not counted.

``make power_table`` gives the analysis's split by unit, by memory and by
gate, and ``make macro_access`` the count by port (Verification, Memory
access count).

Clocks
------

Two clocks enter on pins, ``clk_smp`` at 115.2 MHz from the ADC clock (144 MHz
in the 144 MHz grade) and ``clk_cfg`` at 25 MHz from the chip controller,
asynchronous to ``clk_smp``.
``clk_half`` and ``clk_q`` are divided from ``clk_smp`` inside the block, and
no port is timed on them. They rise together on the third ``clk_smp`` edge
after ``rst_smp_n`` rises and on every fourth edge after that, so every rising
edge of ``clk_q`` falls on a rising edge of ``clk_half`` and of ``clk_smp``.
``make clock_phase_rtl`` and ``clock_phase_netlist`` check this after every
reset, and both passed in the release 4.1 run.

The Clocks and resets chapter gives the insertion-delay rule. The table gives
the insertion delay from each clock pin to the register and SRAM clock pins,
the divider's own registers left out, nominal, on sign-off's extraction of the
final layout of the release 4.1 run (``make clock_report_slow`` and
``clock_report_fast``), over every sink, behind a clock gate or not. The tree
does not depend on the grade, and ``make clock_report_slow_144`` and
``clock_report_fast_144``, with the functional constraints at 6.944 ns, gave
the same figures. Every figure meets the rule.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, min / mean / max (ns)
     - Fast corner, min / mean / max (ns)
   * - ``clk_smp``
     - 2.636 / 2.705 / 2.723
     - 1.079 / 1.113 / 1.188
   * - ``clk_half``
     - 2.634 / 2.703 / 2.821
     - 1.099 / 1.132 / 1.190
   * - ``clk_q``
     - 2.633 / 2.706 / 2.829
     - 1.082 / 1.130 / 1.172
   * - ``clk_cfg``
     - 2.699 / 2.709 / 2.718
     - 1.145 / 1.153 / 1.159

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
mode at 2.73 ns at the slow corner in the release 4.1 run, against 2.70 ns
for ``clk_smp`` in functional mode.

144 MHz grade
~~~~~~~~~~~~~

The block runs at 144 MHz with the same netlist, layout, abstract and pins as
at 115.2 MHz, so the chip can take either grade without a change to its top
level. Releases 4.0 and 4.1 are signed off at both grades, where release 3.1
was signed off at 115.2 MHz alone.

.. list-table::
   :header-rows: 1

   * - Clock at 144 MHz
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``clk_smp``
     - 6.944
     - 0.209
   * - ``clk_half``
     - 13.888
     - 0.417
   * - ``clk_q``
     - 27.776
     - 0.834
   * - ``clk_cfg``
     - 40.0, as at 115.2 MHz
     - 1.2

The setup uncertainty is 3% of each period, rounded up to the picosecond,
and the hold uncertainty stays 50 ps. Every budget at the pins is the same
number of nanoseconds at both grades and counts from the block's mean clock
arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget at both grades
   * - ``adc_pu_data``, ``adc_km_data``, ``adc_turn``
     - ``clk_smp``
     - input delay of 0 to 3.5 ns
   * - ``dac_data``
     - ``clk_smp``
     - output delay of 0 to 4.3 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - input delay of 0 to 20 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - output delay of 0 to 20 ns

The chip's blocks therefore keep their share of the ``clk_smp`` cycle, and
the aligner's own share shrinks with the period. At 144 MHz the ADC capture
block must change the ADC data and the turn marker between 0 and 3.5 ns
after the ``clk_smp`` edge at the block's pins, which leaves the aligner
6.944 - 3.5 = 3.444 ns to its input registers, 3.235 ns after the setup
uncertainty (5.18 and 4.919 ns at 115.2 MHz). The DAC block must take
``dac_data`` at most 4.3 ns before the next edge, its wires and setup
included, and needs no hold time after it. The aligner delivers within
6.944 - 4.3 = 2.644 ns of the edge, 2.435 ns after the uncertainty (4.38 and
4.119 ns at 115.2 MHz). Both blocks must still be balanced to 2.7 ns of
insertion delay. The register port keeps 20 ns each way on ``clk_cfg``,
whose period does not change. In the release 4.1 run at the slow corner the
ADC inputs kept +1.611 ns at 144 MHz against +3.295 ns at 115.2 MHz (``make
class_paths``), and the DAC outputs +0.413 ns against +2.097 ns.

Each grade has its own functional constraints among the hand-off views:
``pkda_func.sdc`` for 115.2 MHz and ``pkda_func_144.sdc`` for 144 MHz, with
``pkda_shift.sdc`` for scan shift at either grade. The two functional files
differ only in the ``clk_smp`` period, the setup uncertainties, the bound on
the register port crossing (17.36 and 13.888 ns) and the bound on
``rst_smp_n`` (8.68 and 6.944 ns), and their port budgets are the same. The
slow and fast Liberty models serve both grades. Their arcs are the layout's
delays and checks, which do not depend on the period, and the minimum period
that the slow model gives for ``clk_smp``, 6.55 ns, lies below both.
``make views_check`` times each model against the netlist in both ``func``
and ``func_144`` (Hand-off views).

The function and every cycle count of ``clk_smp``, ``clk_half`` and ``clk_q``
are the same at both grades. Only figures that count ``clk_cfg`` against the
other clocks, or give a cycle count in nanoseconds, move. Software sees them
in the register port's latencies (Interface, Port timing), and the Clocks and
resets chapter (Clock grades) lists the rest. Power at both grades is given
under Power.

Resets
------

Both reset pins are active low, asserted asynchronously and released
synchronously inside the block. They are independent and may be asserted
together, in any order and at any time. Each must stay low for at least its
minimum length, which the Clocks and resets chapter derives. The lengths are
counts of cycles that hold at both grades, and that chapter gives them in
nanoseconds.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_smp_n``
     - the ``clk_smp``, ``clk_half`` and ``clk_q`` domains and the divider
     - 20 ``clk_smp`` cycles
   * - ``rst_cfg_n``
     - the ``clk_cfg`` side of the register port
     - 12 ``clk_cfg`` cycles (480 ns)

At power-up ``clk_cfg`` must run while ``rst_cfg_n`` is held low. The
synchronizer that brings the processing domains' reset to ``clk_cfg`` for
``STATUS`` has no reset from release 4.1 on, and those 12 ``clk_cfg`` cycles
fill it (Clocks and resets, Resets).

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, all shifted by
``clk_smp`` at 20 MHz with ``test_mode`` and ``scan_en`` high and both resets
held inactive. Every functional register is a scan flop on one of the chains,
except the synchronizer stages and the divider's flops, which are plain flops.
The 28 registers of the step limit are on the chains from release 2.0 on.
Every spare flop is off the chains too (Floorplan, Spare cells). Release 2.1
spliced two spares into chains 6 and 0 for ``CONTROL`` bit 3, and release 3.0
has those registers from the RTL. In the release 4.1 run the chains held
529 to 531 flops (chain 7 holds 529 and the others 531), as in releases 3.1
and 4.0, against 526 to 531 in release 3.0 and 521 to 523 in release 2.1,
and ``make scan_shift`` shifted a pattern through every chain of the final
netlist without a wrong bit. A chain that passes from one clock tree to
another, a gated subtree counting as a tree of its own, does so through a
lockup latch, 37 in all as in releases 3.1 and 4.0, where releases 2.1 and
3.0 had 35.

The 30 clock gates (Clocks and resets, Clock gating) take ``scan_en`` as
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
``scan_out``, for the tester's patterns. Every release from 2.0 on has an
order of its own. Release 3.0's differs from release 2.1's on every chain,
release 3.1's from release 3.0's, release 4.0's from release 3.1's and
release 4.1's from release 4.0's, so generate the capture patterns from the
netlist and chain file of the release that you take.

In functional use the chip drives ``test_mode`` and ``scan_en`` low. Each
chain ends on a flop with a reset, so every ``scan_out`` pin shows that flop
and is 0 after reset. Every input and output pin has a buffer of its own, the
scan pins, ``scan_en`` and ``test_mode`` included.

What the chip top must provide
------------------------------

- ``clk_smp`` at 115.2 MHz from the ADC clock, or at 144 MHz for the 144 MHz
  grade, with the ADC capture and DAC blocks balanced to 2.7 ns of insertion
  delay, and ``clk_cfg`` at 25 MHz from the chip controller at either
  grade. Time the block with the functional constraints of the grade that
  the chip runs.
- ADC data and the turn marker that change between 0 and 3.5 ns after the
  ``clk_smp`` edge, and a DAC block that needs ``dac_data`` at most 4.3 ns
  before the next edge and no hold time after it. The register port has
  20 ns each way on ``clk_cfg`` in the same sense. The block's constraints
  count all of these from its mean clock arrival.
- Inputs driven no weaker than a ``sg13g2_buf_4`` and outputs loaded with at
  most 20 fF, as the block's constraints assume.
- Both resets held low for at least their minimum lengths, with ``clk_cfg``
  running while ``rst_cfg_n`` is low at power-up, and ``test_mode`` and
  ``scan_en`` low in functional use.
- For scan test, ``test_mode`` changed only while both resets are low, and
  ``scan_en`` changed only while ``clk_smp`` is high. ``scan_en`` opens every
  clock gate while the chains shift, and with ``scan_en`` low the gates follow
  their enables, also in test mode.
- The TopMetal2 straps and TopVia2 arrays above, with a grid that keeps the
  chip's own drop within the rest of the 3% on each rail.
- The keep-out at the south-west corner for the process monitor, with the
  block's TopMetal1 stripes above it.
- The kit's views of the block's eight SRAMs, for flat timing, simulation
  and the chip's checks (Hand-off views).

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
     - Abstract for placement and routing: outline (1693.44 x 1058.4 um),
       signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` stripes on
       TopMetal1, Metal1 to Metal5 obstructed outside the keep-out, the
       L-shaped outline on OVERLAP (Outline, keep-out and obstructions).
   * - ``pkda_slow.lib``
     - slow, 1.08 V, 125 C
     - Timing model for setup at the chip top, at either grade.
   * - ``pkda_fast.lib``
     - fast, 1.32 V, cells at -40 C and SRAMs at -55 C
     - Timing model for hold at the chip top, at either grade.
   * - ``pkda.v``
     - all
     - Netlist with the scan chains stitched, for flat timing and
       simulation.
   * - ``pkda_slow.spef``, ``pkda_fast.spef``
     - slow (1.12 x nominal capacitance), fast (0.88 x)
     - Parasitics for flat timing with ``pkda.v``.
   * - ``pkda_func.sdc``, ``pkda_func_144.sdc``, ``pkda_shift.sdc``
     - both, written at the slow corner
     - Each mode's constraints as the timer holds them after the tree is
       built, with plain figures, naming only ports, leaf pins and clocks:
       the functional mode at 115.2 MHz (``func``) and at 144 MHz
       (``func_144``), and scan shift. The port budgets refer to a register
       clock pin of the block, so they serve flat timing with ``pkda.v``.
   * - ``pkda_scan_chains.txt``
     - all
     - Chain order for the tester, one line a chain from ``scan_in`` to
       ``scan_out``.

``pkda.v`` and ``pkda.gds`` hold eight SRAMs of the kit. The GDS carries
their layouts, and the kit provides the rest of their views: the LEF, the
Liberty file of each corner, the CDL netlist and the simulation model. Flat
timing and simulation with ``pkda.v`` need the Liberty files and simulation
models, and the chip's LVS the CDL netlists.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use in the block
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - delay memory, new in release 3.0
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - snapshot buffers
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - accumulator banks
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - harmonic store

Note the following when you time the block at the chip top.

- The models' setup and hold arcs already carry the block's 5% derate, but
  their clock-to-output and clock-tree arcs are nominal. Apply the chip's
  derate to the model as the hand-off constraints do, and none to its check
  arcs.
- The block bounds ``rst_smp_n`` to one ``clk_smp`` period (8.68 ns in
  ``pkda_func.sdc`` and 6.944 ns in ``pkda_func_144.sdc``) and ``rst_cfg_n``
  to 40 ns from the pin to the synchronizers, ignoring the clock latency. No
  Liberty arc can hold such a bound, so the models' recovery arcs on these
  pins credit the clock latency. Take the bound from the functional
  constraints of the grade that the chip runs.
- The earliest ``clk_smp`` sinks in the models (0.23 ns at the slow corner
  in the release 4.1 run) are the divider's registers beside the pin.
  The register port's and the ADC and DAC registers' arrivals are those of
  the table in Clocks.

``make views_check`` reads every view back in fresh sessions of the open
tools, as the chip top does: the abstract against the GDS (outline, every
pin's name, layer and shape, the cover and the keep-out as given in Outline,
keep-out and obstructions, nothing on TopMetal2), each model in a wrapper
against the netlist with its corner's parasitics and the hand-off
constraints of ``func`` and of ``func_144`` (insertion delay, every input
check and output arrival, within 0.05 ns), the hand-off constraints as plain
SDC, and the chain file traced through the netlist. ``make check_fail``
shows it failing on a moved pin, on a model of the wrong corner, on a gap in
the Metal3 cover and on an obstruction in the keep-out. In the release 4.1
run it passed on every view, with 110 signal pins compared among the
abstract, the models and the netlist, each model timed in both functional
modes without a miss, and all eight chains traced.
