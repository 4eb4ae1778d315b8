Release 3.1
===========

Release 3.1 is a power recovery of release 3.0 (commit 0219652). It keeps
release 3.0's function, ports, registers, memories, clocks, modes, outline
and pins. The memories' accesses are now counted at each port's own clock in
the workload run, and the count enters the sign-off command's power figure
through its ``macro_mw`` keys. Counted, release 3.0 drew 23.764 mW against
the goal of 23.0 mW (runs/access_count.rst), so the design recovers power:
fuller leaf clusters in the clock trees, a load gate on the interpolator's
coefficient registers, and one-port memory reads only when enabled. The
release commit is 46092bb. In a fresh clone of it, with an empty build
folder, these ran one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"    # 31 min 55 s
   signoff run signoff/pkda.toml --release -j 8             # 14 min 28 s

``make signoff`` synthesized the RTL, ran every layout step (floorplan, scan
swap, power grid, placement, spares, scan stitching, clock tree, routing,
clock trim, timing ECO, finishing), streamed the GDS, wrote and read back the
hand-off views, ran the sign-off command on ``signoff/pkda.toml`` and then
every own check. Every check passed in that one run:

.. code-block:: text

   make signoff, sign-off command (some lines):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  bench        16 of 16 items passed, 249 s
   PASS  power        4 of 4 items passed, 335 s
   PASS  clocks       13 of 13 items passed, 342 s
   PASS  lvs          13 of 13 items passed, 466 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1581 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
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
   power_table: PASS (power_table: PASS, 19.945 mW in 14 groups, 0.48% not attributed)
   equivalence: PASS (eqcheck: PASS)
   spare_distance: PASS (spare_distance: PASS farthest 147.7 um, limit 150 um)
   realtime_unit: PASS (realtime: PASS, 1011120 outputs and 4044523 other checks)
   macro_access: PASS (macro_access: PASS corrected total 22.1960 mW (at most 23.0 mW), 4 keys agree with the count)

The goals are the locked ones (ADC to DAC cycles, snapshot work, update
cycles, the frozen outline on ``die_area_um2``) and the configuration's power
goal of 23.0 mW, which the command now judges on its figure with the counted
accesses (22.196 mW). ``signoff run signoff/pkda.toml --release`` on the same
build compared the figures with runs/signoff.csv, which ``--record`` had
just written, and passed the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  drc          3 of 3 items passed, 432 s
   PASS  clocks       13 of 13 items passed, 440 s
   PASS  power        4 of 4 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI ran on another fresh clone of the release commit, through ``.ci/run``
with an empty home folder, and ended with ``ci: 8 passed, 0 failed`` in 5 min 21 s (lock, function group,
the unit testbench of the real-time path in about 1 s, the access count's
small case and its six bad inputs in about 3 s, the flow through placement,
its equivalence proof, the early sign-off, the placement checks and the
floorplan check). ``make check_fail``
ran on the build of the working tree before the release commit, whose
sources, final DEF and netlist equal the release's, and ended with
``check_fail: 30 passed, 0 failed`` in 3 min 21 s.

The work
--------

The lock was copied first (the limits now hold the frozen outline as a goal,
so the configuration's own outline goal went, a1cc3eb). The unit testbench of
the real-time path came into the repository with three copies that undo the
fixes of review rows P8, P9 and P7 (df03af8, 20256b4). The access count
followed (075ec46, 7d7f8ab): on release 3.0's build it gave 23.764 mW, and
the final netlist's workload run gave the RTL's count at all 11 ports.

The recovery plan estimated each candidate from release 3.0's power table
and its clock trees by level, and an independent reading of it by worked
cases gave review rows V1 to V8. The clk_smp tree's 249 leaf drivers, about
4.8 sinks each and mostly ``buf_4``, drew 1.70 mW of its 2.75 mW, because the
tree builder's clusters were held to 50 um. A gate on the delay memory's read
register would have cost as much as it saved (V1), and the coefficient
gate's enable became one registered bit carried with the phase (V5). The
layout trials ran on release 3.0's placed database before the RTL changed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock trees
     - Block, analysis
     - Clock rules
   * - release 3.0
     - 4.606 mW
     - 21.597 mW
     - met
   * - clusters of 8 within 100 um behind ``buf_2``, ``buf_2`` allowed
       above the leaves
     - 3.642 mW
     - 20.579 mW
     - met, but the banks' gated sinks at 3.116 ns of 3.2 and clk_half's
       spread 0.483 of 0.6 ns
   * - the same with ``buf_4`` and larger above the leaves
     - 3.684 mW
     - 20.621 mW
     - met, banks' sinks at most 3.055 ns

The RTL change (150f2b2) then went into a combined trial. Its first layout
met every rule, but the trim step's cells beside the clk_smp pin were
legalized up to 69 um away, and one round left the snapshot tree's earliest
sink at 2.558 ns. The pin sits in a channel between the keep-out and the
pickup snapshot buffer, so global placement now keeps that area at 30%
density (commit 3f74fc1). The next layout legalized every trimmed cell
in place and is the release layout: its final DEF has the same SHA-256 sum
(10ff0d07...) as the release run's. The ``macro_mw`` keys were generated on
it by ``make macro_access_keys`` and committed with their generator named.

Against release 3.0
-------------------

Slack, power and drop are the sign-off command's. Insertion delay, skew and
crossing skew come from the clock reports on sign-off's parasitics, and the
gating checks and the delay memory's read path from ``make worst_paths_slow``
and ``_fast``. Release 3.0's figures are those of runs/release_3_0.rst and of
the power table and count of its build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - power, sign-off figure
     - 21.597 mW (uncounted)
     - 22.196 mW with the counted accesses (19.945 mW without the keys)
   * - power, counted
     - 23.764 mW
     - 22.196 mW
   * - clock trees, all / clk_smp / clk_half / clk_q / clk_cfg
     - 4.606 / 2.841 / 1.082 / 0.624 / 0.059 mW
     - 3.608 / 2.166 / 0.865 / 0.534 / 0.043 mW
   * - power by clock (analysis), clk_smp / clk_half / clk_q / clk_cfg /
       other logic
     - 13.362 / 2.448 / 1.078 / 0.111 / 4.598 mW
     - 12.120 / 2.138 / 0.974 / 0.095 / 4.619 mW
   * - power by unit (analysis), real-time path / correlator / analyzer /
       register file, bridge, clocks and top
     - 17.068 / 3.112 / 0.656 / 0.762 mW
     - 15.861 / 2.775 / 0.588 / 0.719 mW
   * - interpolator, registers / clock tree / logic
     - 7.205 / 2.173 / 3.854 mW
     - 6.607 / 1.600 / 3.878 mW
   * - delay memory, analysis / counted
     - 1.853 / 3.542 mW
     - 1.851 / 3.541 mW
   * - snapshot buffers, analysis / counted
     - 0.034 / 0.273 mW
     - 0.034 / 0.274 mW
   * - four banks, analysis / counted
     - 0.105 / 0.344 mW
     - 0.011 / 0.331 mW
   * - harmonic store, analysis / counted
     - 0.011 / 0.011 mW
     - 0.000 / 0.002 mW
   * - setup slack, func, slow / typical / fast
     - +1.250 / +2.558 / +3.031 ns
     - +1.562 / +2.664 / +3.215 ns
   * - hold slack, func, slow / typical / fast
     - +0.202 / +0.127 / +0.034 ns
     - +0.051 / +0.062 / +0.040 ns
   * - setup and hold slack, shift, slow / fast
     - setup +21.420 / +22.752 ns, hold +0.202 / +0.034 ns
     - setup +21.112 / +22.684 ns, hold +0.051 / +0.040 ns
   * - worst gating check, setup (slow) / hold (fast)
     - +5.855 (clk_smp) / +0.400 ns (clk_half)
     - +5.565 (clk_smp) / +0.377 ns (clk_half)
   * - coefficient gate, setup (slow) / hold (slow, fast)
     -
     - within the clk_smp row above / +1.284, +0.403 ns
   * - delay memory read path, setup (slow) / hold (fast)
     - +2.166 / +1.799 ns
     - +2.512 / +1.780 ns
   * - clk_smp insertion, slow, min / mean / max
     - 2.666 / 2.703 / 2.729 ns
     - 2.637 / 2.702 / 2.726 ns
   * - clk_cfg insertion, slow
     - 2.714 / 2.717 / 2.719 ns
     - 2.702 / 2.708 / 2.713 ns
   * - clk_half insertion, slow
     - 2.619 / 2.728 / 2.866 ns
     - 2.633 / 2.707 / 2.759 ns
   * - clk_q insertion, slow
     - 2.668 / 2.698 / 2.754 ns
     - 2.633 / 2.705 / 2.743 ns
   * - insertion, fast, clk_smp / clk_half / clk_q / clk_cfg, min / mean / max
     - 1.084 / 1.103 / 1.122, 1.103 / 1.144 / 1.212, 1.098 / 1.127 / 1.167,
       1.167 / 1.169 / 1.170 ns
     - 1.077 / 1.112 / 1.176, 1.101 / 1.133 / 1.195, 1.094 / 1.125 / 1.158,
       1.152 / 1.154 / 1.157 ns
   * - skew within a domain, slow, clk_smp / clk_half / clk_q / clk_cfg
     - 0.063 / 0.247 / 0.086 / 0.005 ns
     - 0.089 / 0.126 / 0.110 / 0.011 ns
   * - skew within a domain, fast
     - 0.038 / 0.109 / 0.069 / 0.003 ns
     - 0.099 / 0.094 / 0.064 / 0.005 ns
   * - worst derated crossing skew, slow / fast
     - 0.328 (clk_q to clk_half) / 0.192 ns (clk_half to clk_smp)
     - 0.317 (clk_q to clk_half) / 0.177 ns (clk_q to clk_half)
   * - static drop
     - 0.965 mV (VSS, 0.080%), 0.917 mV (VDD, 0.076%) at 21.6 mW
     - 1.73 mV (VSS, 0.144%), 1.45 mV (VDD, 0.121%) at 22.2 mW
   * - cells
     - 33,410 synthesized, 31,360 logic cells, 42,313 placed with 793
       spares and 41,520 without them
     - 33,456 synthesized, 31,459 logic cells, 41,734 placed with 793
       spares and 40,941 without them
   * - utilization at placement, without / with the spares
     - 51.75% / 52.68%
     - 51.75% / 52.68%
   * - scan chains
     - seven of 531 flops and one of 526, 35 lockup latches
     - seven of 531 flops and one of 529, 37 lockup latches
   * - farthest functional cell from a spare of each type
     - 148.1 um, 61 clusters
     - 147.7 um, 61 clusters
   * - coverage
     - 98.5% of lines, 97.5% of branches
     - 98.5% of lines, 97.5% of branches
   * - mutants, sign-off draw
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same six survivors
   * - hand-drawn mutants of the new logic
     - 17 of 25 caught (delay line)
     - 18 of 23 caught (new enables), one equivalent, four that change only
       the one-port memories' access energy (runs/enable_mutants.rst)

The clock trees lost 1.0 mW. Counted level by level from the final netlist
and the analysis's figure of each cell, the clk_smp trees' leaf drivers are
224, all ``buf_2`` but one, for 1,196 clock pins (5.3 each), and draw
1.209 mW, where 249 mostly of ``buf_4`` drew 1.701 mW for 1,192 pins. The coefficient registers fell from
0.611 to 0.002 mW, and the gate with its feed and root chain draws 0.056 mW.
The one-port memories' ``A_REN`` moved the analysis's figure for the banks
and the harmonic store by 0.105 mW and their count by 0.022 mW, so the key
for the banks grew, and the corrected figure is what the goal judges.

The hold slack at the slow corner fell from +0.202 to +0.051 ns and the
drop rose to 1.73 mV. The worst drop lies at the input buffers beside the
clk_smp pin, on the west edge, where the clock heads and root chains stand,
and the delay memory's counted 3.5 mW now enters the analysis as one
instance's figure. Both stay far inside their limits.

Memory access count
-------------------

``make macro_access`` in the release run, on the RTL workload run (the final
netlist's run gave the same count at all 11 ports). Figures in mW; the
formula is the analysis's weight of each condition, with that run's duties.

.. code-block:: text

   instance                                     port    edges    write     read     idle counted formula    diff
   u_analyzer.u_harm_store.u_macro              A      221043      468        0   220575  0.0020  0.0000 +0.0020
   u_correlator.u_banks.gen_bank[0].u_bank      A      115618      384    15424    99810  0.0810  0.0009 +0.0801
   u_correlator.u_banks.gen_bank[1..3].u_bank   A      (as bank 0)
   u_correlator.u_snapshot.u_km_buf.u_macro     A      884288     3072        0   881216  0.0094  0.0002 +0.0091
   u_correlator.u_snapshot.u_km_buf.u_macro     B      442084        0    49472   392612  0.1261  0.0159 +0.1102
   u_correlator.u_snapshot.u_pu_buf.u_macro     A      884288     3072        0   881216  0.0094  0.0002 +0.0091
   u_correlator.u_snapshot.u_pu_buf.u_macro     B      442084        0    49664   392420  0.1266  0.0160 +0.1106
   u_realtime.u_delay_line.u_delay_mem.u_macro  A      884288   442084        0   442204  1.9266  0.9777 +0.9489
   u_realtime.u_delay_line.u_delay_mem.u_macro  B      884288        0   442038   442250  1.4977  0.7574 +0.7403
   macro_access: key RM_IHPSG13_1P_256x32_c2_bm_bist: 1 instance(s) within 0.000%, key 0.0020 mW an instance
   macro_access: key RM_IHPSG13_1P_64x64_c2_bm_bist: 4 instance(s) within 0.000%, key 0.0801 mW an instance
   macro_access: key RM_IHPSG13_2P_256x32_c2_bm_bist: 1 instance(s) within 0.000%, key 1.6892 mW an instance
   macro_access: key RM_IHPSG13_2P_512x16_c2_bm_bist: 2 instance(s) within 0.313%, key 0.1196 mW an instance
   macro_access: PASS corrected total 22.1960 mW (at most 23.0 mW), 4 keys agree with the count

Layout
------

.. image:: ../doc/layout.png
   :width: 100%

The trim step ran four rounds and left clk_smp's sinks at 2.659 to 2.748 ns
and clk_cfg's at 2.714 to 2.725 ns on the flow's extraction, with no cell
legalized away from its place. The timing ECO step found no slew or
capacitance miss and changed nothing:

.. code-block:: text

   eco: after  func_slow     1.484    0.000    0.067    0.000     0     0      0
   eco: after  func_fast     3.217    0.000    0.043    0.000     0     0      0
   eco: after  shift_slow   21.123    0.000    0.067    0.000     0     0      0
   eco: after  shift_fast   22.687    0.000    0.043    0.000     0     0      0

Worst paths
-----------

``make worst_paths_slow`` and ``_fast`` on sign-off's parasitics (some lines,
register names shortened; the reports hold every clock pair):

.. code-block:: text

   slow:
   setup clk_smp   clk_smp      1.562    2.830    2.558  u_realtime.u_interp.product[5][1] -> u_realtime.u_interp.pair[2][27]
   setup clk_half  clk_half     2.884    2.870    2.544  u_correlator.u_banks.rmw_tag3[0] -> u_correlator.u_banks.low_sum[32]
   setup memory                 2.512    2.780    2.562  u_delay_mem.u_macro/B_CLK -> u_realtime.u_delay_line.word_even[12]
   setup clk_smp       2 gates  5.565    2.838    1.496  u_correlator.u_snapshot.capture_busy -> u_snapshot.u_clock_gate.u_cell/GATE
   hold  clk_smp       2 gates  1.284    2.565    2.050  u_realtime.u_delay_line.tap_change -> u_realtime.u_interp.u_coef_gate.u_cell/GATE
   fast:
   hold  clk_smp   clk_smp      0.040    1.054    1.132  u_realtime.u_input.pu_sample[13] -> u_delay_mem.u_macro/A_DIN[29]
   hold  clk_half      7 gates  0.377    1.079    0.971  u_correlator.u_banks.window_wait[1] -> u_banks.u_mem_rdata_gate.u_cell/GATE
   hold  clk_smp       2 gates  0.403    1.046    0.886  u_realtime.u_delay_line.tap_change -> u_realtime.u_interp.u_coef_gate.u_cell/GATE
   hold  memory                 1.780    1.023    1.163  u_delay_mem.u_macro/B_CLK -> u_realtime.u_delay_line.word_odd[5]

The worst setup path is still the interpolator's product-to-pair adder, and
the worst hold path the odd sample's write into the delay memory.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run, the first from a fresh clone of the
  release commit. Before it, ``make signoff`` ran on the build of the working
  tree at commit 99850a3, where every check passed but the sign-off
  command's record check, which compared the new power and setup figures
  with release 3.0's recorded ones before ``--record`` wrote them.
- The count covers the memory macros only. A register gate held open changes
  only power, which the sign-off analysis shows and the count does not. The
  unit testbench's coefficient gate case counts the gated clock's edges, so
  a gate held open fails it.
- The 127-harmonic case was not run. The Integration chapter estimates about
  23.7 mW for it in steady operation, over the goal that the workload run
  meets.
- The capture patterns were not generated; the chain file of this build must
  be used for them.
- No chip-level placement of the process monitor against the abstract's
  OVERLAP outline was run.
- Releases 2.0, 1.2, 1.1 and 1.0 were not counted.
