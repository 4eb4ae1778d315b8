Release 3.0
===========

Release 3.0 is a derivative of release 2.1 (commit 6f99f1d) with one memory
changed. The delay memory is the two-port 256x32 ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
which holds the pickup samples in pairs, so that a falling coarse step is
exact and the delay slews one sixteenth an edge in both directions. The
larger macro takes a new outline, 1693.44 x 1058.40 um. Every other function
is release 2.1's, with its DAC format change (``CONTROL`` bit 3) now in the
RTL. The release commit is 0219652. In a fresh clone of it, with an empty
build folder, these ran one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"    # 29 min 16 s
   signoff run signoff/pkda.toml --release -j 8             # 14 min 11 s

``make signoff`` synthesized the RTL, ran every layout step (floorplan, scan
swap, power grid, placement, spares, scan stitching, clock tree, routing,
clock trim, timing ECO, finishing), streamed the GDS, wrote and read back the
hand-off views, ran the sign-off command on ``signoff/pkda.toml`` and then
every own check. Every check passed in that one run:

.. code-block:: text

   make signoff, sign-off command:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  bench        16 of 16 items passed, 340 s
   PASS  clocks       13 of 13 items passed, 517 s
   PASS  rtl          7 of 7 items passed, 535 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  lvs          13 of 13 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  ir           2 of 2 items passed, 749 s
   PASS  coverage     3 of 3 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1485 s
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
   power_table: PASS (power_table: PASS, 21.597 mW in 14 groups, 0.40% not attributed)
   equivalence: PASS (eqcheck: PASS)
   spare_distance: PASS (spare_distance: PASS farthest 148.1 um, limit 150 um)

The goals are the locked ones (ADC to DAC cycles, snapshot work, update
cycles) and the configuration's own: power at most 23.0 mW and the outline
frozen with the RTL, ``die_area_um2`` from 1,792,200 to 1,792,500 um2
(1,792,336.9 um2 measured).

``signoff run signoff/pkda.toml --release`` on the same build compared the
recorded figures with runs/signoff.csv, which ``--record`` had just written,
and passed the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  bench        16 of 16 items passed, 373 s
   PASS  drc          3 of 3 items passed, 417 s
   PASS  power        4 of 4 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  clocks       13 of 13 items passed, 475 s
   PASS  lvs          13 of 13 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv with the figures of this run is committed after the release
commit. The final DEF and netlist of this build have the same SHA-256 sums
(7384571c... and da97b1d7...) as those of the build of commit 5e2e8b5 on
which the documents' figures were first taken, so the layout figures in the
documents are this run's.

CI ran on another fresh clone of the release commit, through ``.ci/run``
with an empty home folder, and ended with ``ci: 6 passed, 0 failed`` in 5 min
38 s (lock, design, bench, coverage and mutants; the flow through placement
with the spares and scan chains; equivalence of the placed netlist; the early
sign-off; sign-off's placement, macro and grid checks; the floorplan check).

``make check_fail`` ran on a build of the same layout (commit 0219652's
sources, final DEF and netlist with the same SHA-256 sums as this build's)
before the release commit and ended with ``check_fail: 21 passed, 0
failed``.

The derivative
--------------

The sources were first brought to release 2.1's function: the DAC format
patch of release 2.1 was applied to ``rtl/``, ``tb/``, ``model/`` and
``tests/`` in one commit (43ee919), and each of the 28 files of ``rtl/`` then
had the same SHA-256 sum as the copy that release 2.1's ``make eco_source``
wrote in a build of its release commit; ``tb/``, ``model/`` and ``tests/``
compared equal as trees. The ECO stage, its configuration and checks were then
retired (commits 17a916b and 39a2a3b).

The derivative's change followed in these commits: the sample-pair delay line
and its wrapper (ae49b97), the model, the coefficient table with 16 sets and
the three regenerated vectors (fed0fad, runs/realtime_vectors_3_0.rst), two
fixes from the plan's independent review (de35d32: no port A write in reset,
and the read register loads the macro's outputs at every edge) and one from a
failing unit case (3b91899: the read address resets to word 255), the bench
(680434f, runs/bench_3_0.rst) and the hand-drawn mutants (502d1b3,
runs/delay_line_mutants.rst).

RTL freeze and outline
----------------------

The outline was solved by the floorplan rule on the netlist of commit fed0fad
(488,440 um2 of cells, solved height 1055.69 um) and taken in commit 6d26bbe.
The RTL changed twice after that, each time with a reason from a review row
(P9 and P10) or a failing case (P8), and it is frozen at commit 3b91899, the
last change of ``rtl/``. Its netlist (487,867 um2 of cells, 4,261 flops,
588,196 um2 predicted at placement, 524,675 um2 of macros) solves to 1055.31
um, and every height from 1054.62 to 1058.40 um gives the same 276 rows and
3,496 sites. Commit 1348399 put the outline into ``signoff/pkda.toml`` as the
goal on ``die_area_um2``:

.. code-block:: text

   floorplan: cells 487867 um2, scan 61849 um2, at placement 588196 um2, macros 524675 um2
   floorplan: outline solved for 52% from this netlist is 1055.31 um high
   floorplan: die 1693.44 x 1058.40 um, 276 rows of 3496 sites
   floorplan: keep-out 338.88 x 264.60 um

For the block's limits: die 1693.44 x 1058.40 um, area 1,792,336.9 um2, the
goal's window 1,792,200 to 1,792,500 um2; keep-out 338.88 x 264.60 um at the
south-west corner.

Layout
------

The flow ran as for release 2.0. Synthesis gave 33,418 cells (4,261 flops)
and estimated the clock met with 0.03 ns to spare, with the latest path from
the tap-0 select register through the tap multiplexer into a partial
product. Routing ended with no violation and no antenna violation, and the
timing ECO step repaired two slew misses with one resized cell and left
setup and hold as they were:

.. code-block:: text

   eco: before func_slow     1.164    0.000    0.214    0.000     2     0      0
   eco: before func_fast     3.027    0.000    0.036    0.000     0     0      0
   eco: after  func_slow     1.164    0.000    0.214    0.000     0     0      0
   eco: after  func_fast     3.027    0.000    0.036    0.000     0     0      0

No layout step was run again for closure: the first routed layout of the
frozen RTL met every target. The first placement of an earlier netlist
(commit fed0fad) missed setup by 3.68 ns on a clk_half path of the DFT whose
cells the placer had spread on both sides of bank 0; the clock tree step's
repair recovered it (+1.26 ns), as it does in release 2.0's flow.

.. image:: ../doc/layout.png
   :width: 100%

Against release 2.1
-------------------

The 2.1 figures come from runs/release_2_1.rst, and its skew per clock from
the clock reports of that run's build. Slack, power and drop are the
sign-off command's; insertion delay, skew and crossing skew come from the
clock reports on sign-off's parasitics, and the gating checks and the delay
memory's read path from ``make worst_paths_slow`` and ``_fast`` on the same
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - setup slack, func, slow / typical / fast
     - +1.391 / +2.830 / +3.166 ns
     - +1.250 / +2.558 / +3.031 ns
   * - hold slack, func, slow / typical / fast
     - +0.185 / +0.100 / +0.042 ns
     - +0.202 / +0.127 / +0.034 ns
   * - setup and hold slack, shift, slow / fast
     - setup +19.298 / +21.932 ns, hold +0.212 / +0.077 ns
     - setup +21.420 / +22.752 ns, hold +0.202 / +0.034 ns
   * - worst gating check, setup (slow) / hold (fast)
     - +4.793 (clk_smp) / +0.392 ns (clk_q)
     - +5.855 (clk_smp) / +0.400 ns (clk_half)
   * - delay memory read path, setup (slow) / hold (fast)
     - not reported
     - +2.166 / +1.799 ns
   * - clk_smp insertion, slow, min / mean / max
     - 2.643 / 2.705 / 2.767 ns
     - 2.666 / 2.703 / 2.729 ns
   * - clk_cfg insertion, slow
     - 2.716 / 2.719 / 2.723 ns
     - 2.714 / 2.717 / 2.719 ns
   * - clk_half insertion, slow
     - 2.645 / 2.709 / 2.755 ns
     - 2.619 / 2.728 / 2.866 ns
   * - clk_q insertion, slow
     - 2.666 / 2.708 / 2.745 ns
     - 2.668 / 2.698 / 2.754 ns
   * - insertion, fast, clk_smp / clk_half / clk_q / clk_cfg, min / mean / max
     - 1.100 / 1.125 / 1.146, 1.115 / 1.139 / 1.189, 1.109 / 1.134 / 1.156,
       1.167 / 1.169 / 1.172 ns
     - 1.084 / 1.103 / 1.122, 1.103 / 1.144 / 1.212, 1.098 / 1.127 / 1.167,
       1.167 / 1.169 / 1.170 ns
   * - skew within a domain, slow, clk_smp / clk_half / clk_q / clk_cfg
     - 0.124 / 0.110 / 0.079 / 0.007 ns
     - 0.063 / 0.247 / 0.086 / 0.005 ns
   * - skew within a domain, fast, clk_smp / clk_half / clk_q / clk_cfg
     - 0.046 / 0.074 / 0.048 / 0.006 ns
     - 0.038 / 0.109 / 0.069 / 0.003 ns
   * - worst derated crossing skew, slow / fast
     - 0.343 (clk_q to clk_smp) / 0.171 ns (clk_q to clk_half)
     - 0.328 (clk_q to clk_half) / 0.192 ns (clk_half to clk_smp)
   * - power, typical corner, workload run
     - 22.568 mW, 4.269 mW of it in clock trees, 3.804 mW in the 256x16
       delay memory
     - 21.597 mW, 4.606 mW of it in clock trees, 1.853 mW (8.6%) in the
       256x32 delay memory
   * - static drop
     - 1.75 mV (VSS, 0.15%), 1.57 mV (VDD, 0.13%)
     - 0.965 mV (VSS, 0.080%), 0.917 mV (VDD, 0.076%), at 119 and 126 feed
       points
   * - cells
     - 33,195 synthesized (patched RTL); release 2.0's 41,812 placed, 10
       spares now logic and 757 left
     - 33,410 synthesized (size check), 31,360 logic cells, 42,313 placed
       with 793 spares and 41,520 without them
   * - utilization at placement, without / with the spares
     - 51.54% / 52.45% (release 2.0's placement)
     - 51.75% / 52.68%
   * - outline
     - 1669.44 x 1043.28 um (1,741,693 um2), keep-out 334.08 x 260.82 um
     - 1693.44 x 1058.40 um (1,792,337 um2), keep-out 338.88 x 264.60 um
   * - scan chains
     - 8 chains of 521 to 523 flops, 35 lockup latches
     - 8 chains, seven of 531 flops and one of 526, 35 lockup latches
   * - farthest functional cell from a spare of each type
     - 145.7 um (release 2.0's placed design)
     - 148.1 um, 61 clusters (limit 150 um)
   * - coverage
     - 98.3% of lines, 97.3% of branches
     - 98.5% of lines, 97.5% of branches
   * - mutants, sign-off draw
     - 27 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - hand-drawn mutants of the new logic
     - 21 of 23 caught, 2 that no input can show
     - 17 of 25 caught, 8 that no input can show (runs/delay_line_mutants.rst)
   * - whole-range falling slew
     - 5,857 edges
     - 4,079 edges (bench figure ``fall_slew_edges``)

The delay memory draws 1.853 mW in the sign-off power analysis on the
workload run, against the estimate of about 3.4 mW from the typical Liberty's
access energies (26.0 pJ a read and 33.4 pJ a write, each port at 57.6 MHz).
The analysis weighs the macro's state-dependent clock-pin power by the
activity of its enables; the difference from the estimate was not traced
further. The 256x16 of release 2.1, enabled at every edge, drew 3.804 mW in
the same analysis.

The clk_half tree's spread grew from 0.110 to 0.247 ns at the slow corner:
its latest sinks, 2.866 ns, lie behind the DFT's gate, within the 3.2 ns of
the Clocks and resets chapter, and every crossing stays under 0.5 ns.

Worst paths
-----------

``make worst_paths_slow`` and ``_fast`` on sign-off's parasitics (some
lines of each group, with register names shortened; the reports hold every
clock pair):

.. code-block:: text

   slow:
   setup clk_smp   clk_smp      1.249    2.857    2.561  u_realtime.u_interp.product[3][1] -> u_realtime.u_interp.pair[1][27]
   setup clk_smp   clk_half     1.666    2.837    2.515  scan_lockup_1/GATE_N -> u_correlator.u_dft.tag7[1]/SCD
   setup clk_half  clk_half     2.119    2.828    2.560  u_correlator.u_dft.minus_sine[3] -> u_correlator.u_dft.product_im[46]
   setup memory                 2.166    2.802    2.573  u_delay_mem.u_macro/B_CLK -> u_realtime.u_delay_line.word_even[12]
   fast:
   hold  clk_smp   clk_smp      0.034    1.036    1.147  u_realtime.u_input.pu_sample[12] -> u_delay_mem.u_macro/A_DIN[27]
   hold  clk_half  clk_half     0.078    1.120    1.226  u_correlator.u_banks.write_data[57] -> gen_bank[3].u_bank.u_macro/A_DIN[57]
   hold  clk_q     clk_q        0.083    1.060    1.172  u_bridge.u_request_sync.first_stage -> u_bridge.u_request_sync.second_stage
   hold  memory                 1.799    1.038    1.160  u_delay_mem.u_macro/B_CLK -> u_realtime.u_delay_line.word_even[0]

The worst setup path is the interpolator's product-to-pair adder, as in
release 2.1. The read register takes the macro's data with 2.166 ns to spare
at the slow corner, where the Liberty gives up to 5.57 ns of access. The
worst hold path is the odd sample's write into the macro, which the
staging of the even sample put next to it.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run, which was the first from a fresh
  clone. Before it, the sign-off command ran on a build of commit 5e2e8b5 in
  two parts (every group but the function group, then the function group
  with the goals), and every own check ran on that build.
- The hand-drawn mutants ran on a copy of the checkout at commit 258f4b7,
  whose ``rtl/``, ``tb/`` and ``design.json`` equal the release commit's.
- The read register relies on the macro holding its outputs from one read to
  the next, as the kit's model does; no other view of the macro was read on
  that point.
- The capture patterns were not generated; the chain file of this build must
  be used for them.
- No chip-level placement of the process monitor against the abstract's
  OVERLAP outline was run.
- The start-up fault of review row P8 shows only in a unit testbench outside
  the repository; no input at the block's ports can show it.

Sources against release 2.1
----------------------------

After commit 43ee919 applied the DAC format patch, each file of ``rtl/`` had
the same SHA-256 sum as the copy that ``make eco_source`` wrote in the build
of release 2.1's release run (a fresh clone of 6f99f1d). The first 16 hex
digits of each sum:

.. code-block:: text

   rtl/pkda.sv                  2ad52880ecdca01f  2ad52880ecdca01f  equal
   rtl/pkda_analyzer.sv         4e1ae07f33bdeeab  4e1ae07f33bdeeab  equal
   rtl/pkda_banks.sv            779319c1e4276587  779319c1e4276587  equal
   rtl/pkda_bridge.sv           33da244f9ca3f846  33da244f9ca3f846  equal
   rtl/pkda_clock_buf.sv        4d2f477219050001  4d2f477219050001  equal
   rtl/pkda_clock_gate.sv       0a0b0f3c81566eec  0a0b0f3c81566eec  equal
   rtl/pkda_clock_mux.sv        aa588b02667cd130  aa588b02667cd130  equal
   rtl/pkda_clocks.sv           15e5bd1f9f8ab736  15e5bd1f9f8ab736  equal
   rtl/pkda_coef_table.sv       519393e7abf8de0d  519393e7abf8de0d  equal
   rtl/pkda_cordic.sv           3659b634cd249cb5  3659b634cd249cb5  equal
   rtl/pkda_correlator.sv       fa9203b83161de42  fa9203b83161de42  equal
   rtl/pkda_delay_line.sv       538a592089dfb1e4  538a592089dfb1e4  equal
   rtl/pkda_dft.sv              265c737edf10876a  265c737edf10876a  equal
   rtl/pkda_divider.sv          31179f5fce513d4d  31179f5fce513d4d  equal
   rtl/pkda_input.sv            49389cfb8b34f626  49389cfb8b34f626  equal
   rtl/pkda_interp.sv           f3cdf2f562f31d95  f3cdf2f562f31d95  equal
   rtl/pkda_lag_mac.sv          b6a5361a22a91e14  b6a5361a22a91e14  equal
   rtl/pkda_pkg.sv              9395d09e9b6f8b86  9395d09e9b6f8b86  equal
   rtl/pkda_ram_1p_256x32.sv    5f90e97721e1d8b0  5f90e97721e1d8b0  equal
   rtl/pkda_ram_1p_64x64.sv     67fb386ed8a2bdf8  67fb386ed8a2bdf8  equal
   rtl/pkda_ram_2p_256x16.sv    533bad99af8349ba  533bad99af8349ba  equal
   rtl/pkda_ram_2p_512x16.sv    4e6d37b40ca5757b  4e6d37b40ca5757b  equal
   rtl/pkda_realtime.sv         9bde6a930d0a781c  9bde6a930d0a781c  equal
   rtl/pkda_regs.sv             cf6eda55a7443e57  cf6eda55a7443e57  equal
   rtl/pkda_reset_sync.sv       121b8397cafa8b76  121b8397cafa8b76  equal
   rtl/pkda_sine_table.sv       b2cc0bef176ba6c6  b2cc0bef176ba6c6  equal
   rtl/pkda_snapshot.sv         9c410781cd1b0c43  9c410781cd1b0c43  equal
   rtl/pkda_sync.sv             a58d6a093ccc93e0  a58d6a093ccc93e0  equal
