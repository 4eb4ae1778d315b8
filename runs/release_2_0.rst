Release 2.0
===========

Release 2.0 builds the block again from RTL to GDS with the step limit of
release 1.2 in the RTL (``STEP_LIMIT`` at 0x0D, ``FLAGS`` bit 5), every
functional register on a scan chain, spare cells for metal-only fixes, and a
hand-off abstract that covers Metal1 to Metal5 and leaves the keep-out free.
Its function is exactly release 1.2's. The release commit is fcd033d. In a
fresh clone of it, with an empty build folder, these ran one after the other
on the same build (8 threads):

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"      # 28 min 31 s
   signoff run signoff/pkda.toml --release -j 8
   make check_fail THREADS=4                                  # 2 min 42 s

``make signoff`` synthesized the RTL, laid the block out through the spares,
scan, clock tree, routing, trim, timing ECO and finishing steps, streamed
the GDS, wrote and read back the hand-off views, ran the sign-off command on
``signoff/pkda.toml`` and then every own check. Every check passed in that
one run:

.. code-block:: text

   make signoff, sign-off command:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  constrained  19 of 19 items passed, 279 s
   PASS  clocks       13 of 13 items passed, 280 s
   PASS  bench        16 of 16 items passed, 372 s
   PASS  lvs          13 of 13 items passed, 413 s
   PASS  power        4 of 4 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 453 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pkda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   make signoff, own checks:
   clock_report_slow: PASS (clock_report: PASS at the slow corner)
   clock_report_fast: PASS (clock_report: PASS at the fast corner)
   views_check: PASS (views_check: PASS)
   utilization: PASS (utilization: PASS)
   layout_rules: PASS (layout_rules: PASS)
   scan_shift: PASS (scan_shift: PASS)
   xcheck_rtl: PASS (xcheck: PASS (rtl))
   xcheck_netlist: PASS (xcheck: PASS (netlist))
   clock_phase_rtl: PASS (clock_phase: PASS (rtl))
   clock_phase_netlist: PASS (clock_phase: PASS (netlist))
   flow_check: PASS (check_floorplan: all checks passed)
   analysis: PASS (analysis: PASS, all 17 cases)
   docs: PASS (docs: PASS, 11 documents in build/pkda/docs)
   power_table: PASS (power_table: PASS, 22.556 mW in 14 groups, 0.30% not attributed)
   equivalence: PASS
   spare_distance: PASS (spare_distance: PASS farthest 145.7 um, limit 150 um)

``signoff run signoff/pkda.toml --release`` on the same build (13 min 19 s)
compared the 18 recorded figures with runs/signoff.csv and passed the
release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  clocks       13 of 13 items passed, 229 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make check_fail`` ended with ``check_fail: 21 passed, 0 failed``. The new
bad inputs fail by their own verdicts: a spare flop on a clock in the
floorplan check, the clock report, the power table and the equivalence job;
a placed layout without one cluster (floorplan check, and the distance
script at 315.9 um with the cluster also off the list); a 10 um gap in the
abstract's Metal3 cover; and an obstruction in the keep-out.

The record check compared nothing in the ``make signoff`` run, because
``--record`` wrote the 18 figures of ``pkda`` into runs/signoff.csv, which
is committed after the release commit. The rows of ``pkda_step_limit`` are
gone with its configuration.

Sources
-------

The step-limit patch of release 1.2 was applied to ``rtl/``, ``tb/``,
``model/`` and ``tests/`` in commit 44dda5c, and its message lists each RTL
file equal to the patched copy that release 1.2's ``make eco_source``
writes. The RTL has not changed since. The bench's diff against that commit
adds 215 lines to ``tb/pkda_tb.sv`` and removes none (runs/step_limit_mutants.rst).
The ECO stage, its patch, scripts and configuration were removed; release 1.2
builds from 12ed6ae.

Layout
------

The first layout of the patched RTL, with an empty spares step, met every
target in the flow's own timing (setup +1.584 ns, hold +0.051 ns), and a
sign-off run on it, stopped before its DRC and mutant checks when the layout
was replaced, passed every check that it had finished. Two faults came
out of the review of the spare and abstract plan (Design review, N13 and
N15) and were fixed before the spares went in:

- The floorplan step placed the pins again from the netlist, and 46 of the
  110 pins moved. The pins are now placed from a table of release 1.2's
  (``flow/pins.tsv``); the floorplan DEF's pins equal release 1.2's in name,
  layer, shape and position, and outline and macros are unchanged.
- The rows beside the keep-out started on its edge, so the cells' N-well
  reached 0.24 um into it. Those rows start one site east now, and
  ``layout_rules`` checks the device layers in the keep-out; on release 1.2's
  GDS it finds 30 N-well shapes there.

The spares step first took only free gaps in the placed rows. On the new
floorplan it stopped: one analyzer cell at (1502, 421) um had no gap wide
enough for a flop within 146 um. The spares now take legal sites over the
placed logic with fixed status, and detailed placement moves the logic aside
(0.1 um on average, 20.9 um at most). That run is the release layout.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clusters
     - 59: 14 along the macro channels (4 and 4 in the bank channels, 2 in
       the snapshot channel, 2 at the delay memory's pins, 2 at the harmonic
       store's pins) and 45 by coverage
   * - cells a cluster
     - ``nand2_1``, ``nor2_1``, ``nand2b_1``, ``a22oi_1``, ``mux2_2``,
       ``xnor2_1``, ``inv_1``, ``inv_2``, ``buf_2``, ``sdfrbpq_1``, and three
       ``tielo``
   * - spare cells
     - 767: 531 gates, 59 flops, 177 ties
   * - area
     - 10,384 um2 against a budget of 11,321 um2 (one point)
   * - farthest functional cell from a cluster
     - 145.7 um for every type, limit 150 um
   * - spares after routing
     - 767 unchanged in master, place and status (finishing step)

.. image:: ../doc/layout_spares.png
   :width: 100%

The picture (``make spare_picture``) shows the final layout's cells in grey,
the SRAMs in blue and each cluster in red.

Against release 1.2
-------------------

The 1.2 figures come from runs/release_1_2.rst and the README of that
release. Slack, power and drop are the sign-off command's. Insertion delay,
skew and crossing skew come from the clock reports on sign-off's
parasitics, and the gating checks from ``make worst_paths_slow`` and
``_fast`` on the same parasitics (release 1.2: the ECO stage's timing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - setup slack, func, slow / typical / fast
     - +1.796 / +2.908 / +3.205 ns
     - +1.391 / +2.830 / +3.166 ns
   * - hold slack, func, slow / typical / fast
     - +0.119 / +0.080 / +0.053 ns
     - +0.185 / +0.100 / +0.042 ns
   * - setup and hold slack, shift, slow / fast
     - +20.849 / +0.056 ns (worst corner)
     - setup +19.298 / +21.932 ns, hold +0.212 / +0.077 ns
   * - worst gating check, setup (slow) / hold (fast)
     - +5.802 / +0.328 ns
     - +4.793 (clk_smp) / +0.394 ns (clk_q)
   * - clk_smp insertion, slow, min / mean / max
     - 2.643 / 2.713 / 2.757 ns
     - 2.643 / 2.705 / 2.731 ns
   * - clk_cfg insertion, slow
     - 2.714 / 2.716 / 2.718 ns
     - 2.716 / 2.719 / 2.723 ns
   * - clk_half insertion, slow
     - 2.647 / 2.708 / 2.812 ns
     - 2.645 / 2.709 / 2.755 ns
   * - clk_q insertion, slow
     - 2.685 / 2.735 / 2.811 ns
     - 2.663 / 2.707 / 2.742 ns
   * - insertion, fast, clk_smp / clk_half / clk_q / clk_cfg, min / mean / max
     - means 1.109 / 1.137 / 1.144 / 1.171 ns
     - 1.100 / 1.125 / 1.137, 1.115 / 1.139 / 1.189, 1.107 / 1.134 / 1.157,
       1.167 / 1.169 / 1.172 ns
   * - skew within a domain, slow / fast (worst clock)
     - 0.164 / 0.134 ns (clk_half)
     - 0.110 / 0.074 ns (clk_half)
   * - worst derated crossing skew, slow / fast
     - 0.365 / 0.177 ns
     - 0.301 (clk_q to clk_half) / 0.171 ns (clk_q to clk_half)
   * - power, typical corner, workload run
     - 22.743 mW, 4.389 mW of it in clock trees
     - 22.556 mW, 4.264 mW of it in clock trees
   * - static drop
     - 1.24 mV (VSS), 0.93 mV (VDD)
     - 1.75 mV (VSS, 0.15%), 1.57 mV (VDD, 0.13%)
   * - cells
     - 31,236 logic, 33,262 synthesized, 41,222 placed
     - 31,236 logic, 33,262 synthesized, 41,812 placed with the spares,
       41,045 without
   * - cell area after layout (sign-off)
     - 620,953 um2
     - 628,539 um2 with the spares, 618,155 um2 without
   * - utilization at placement
     - 51.5% (release 1.1's placement)
     - 52.45% with the spares, 51.54% without
   * - scan chains
     - 8 chains of 514 to 519 flops, 28 registers off the chains
     - 8 chains of 521 to 522 flops, 35 lockup latches, only the
       synchronizer and divider flops and the spares off the chains
   * - coverage
     - 98.3% of lines, 97.1% of branches
     - 98.3% of lines, 97.3% of branches
   * - mutants, sign-off draw
     - 27 of 30, 15 of 20, none in the new logic
     - 27 of 30, 15 of 20, none in the step-limit lines
   * - hand-drawn step-limit mutants
     - 35 of 45 caught, 7 survivors, 3 that no input can show
     - 42 of 45 caught, no survivor, the same 3 that no input can show

Setup at the slow corner is 0.405 ns less than release 1.2's. The layout
is a new one (the scan flops of the step limit, the spares among the logic,
the rows beside the keep-out one site shorter), and its worst setup path,
the interpolator's product-to-pair path, keeps 1.391 ns of the 8.68 ns
period. Hold at the fast corner is 0.042 ns on the ADC input
``adc_km_data[0]``, against the constraints' 0.05 ns uncertainty already
counted. Every clock rule of the Clocks and resets chapter holds at both
corners.

Worst paths
-----------

From ``make worst_paths_slow`` and ``make worst_paths_fast`` on sign-off's
parasitics:

.. code-block:: text

   check launch    capture      slack  start -> end
   setup clk_smp   clk_smp      1.391  u_realtime.u_interp.product[2][1]/CLK -> u_realtime.u_interp.pair[1][27]/D
   setup clk_half  clk_half     1.653  u_correlator.u_lag_mac.overwrite/CLK -> u_correlator.u_banks.low_sum[32]/D
   setup clk_smp   clk_half     2.192  scan_lockup_1/GATE_N -> u_correlator.u_dft.tag7[1]/SCD
   hold  clk_smp   clk_smp      0.042  adc_km_data[0] -> u_realtime.u_input.km_sample[0]/D          (fast)
   hold  clk_half  clk_half     0.084  u_correlator.u_banks.write_data[57]/CLK -> gen_bank[2].u_macro/A_DIN[57]  (fast)
   hold  clk_cfg   clk_cfg      0.085  cfg_addr[5] -> u_bridge.hold_addr[5]/D                       (fast)

Hand-off views
--------------

``make views`` wrote the GDS, the abstract, both Liberty models, the
netlist, both SPEF files, one SDC a mode and the chain file, and
``views_check`` read them back. The abstract obstructs Metal1, Metal4 and
Metal5 over the outline less the keep-out, Metal2 and Metal3 the same less a
0.21 um clearance round each of the 63 and 47 pins out to the edge, and
TopMetal1 only on the 17 joins between the short supply pieces at the east
edge; it has nothing on TopMetal2, and the OVERLAP layer holds the L-shaped
outline. All 110 signal pins equal release 1.2's in name, direction, layer,
shape and position.

CI
--

``.ci/run`` on a fresh clone of 397c00e, with an empty home folder, ran the
lock, design, bench, coverage and mutants checks on ``signoff/pkda.toml``,
the flow through placement with the spares and chains, the equivalence
proof of the placed netlist, the early sign-off, sign-off's placement checks
and the floorplan check, and ended with ``ci: 6 passed, 0 failed`` in
6 min 6 s, inside the 20-minute aim.

What failed or was not checked
------------------------------

- The equivalence job keeps the checker's refusal of unread registers,
  because its setting for spare registers needs rules that this netlist does
  not meet (tools' README). It checks instead that the netlist's storage
  cells named as spares are exactly the listed spare flops and that no port
  shows them; the match rests on the ``spare_`` prefix of the names.
- No run uses a spare in a metal-only fix, so the splice rule of the
  Floorplan chapter (Spare cells) and review rows N9 and N18 rest on the
  text alone. No chip-level placement of the monitor against the OVERLAP
  outline was run.
- The bench cannot tell a ``STEP_LIMIT`` write in the capture request's own
  ``clk_q`` cycle from one a cycle later (Verification, Release 2.0).
- The capture patterns of release 1.1 no longer fit; release 2.0's chains
  must be used to generate them again.
- DRC and LVS take the SRAMs as the kit's black boxes, and timing and drop
  use the kit's SRAM views as given.
