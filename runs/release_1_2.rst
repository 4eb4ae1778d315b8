Release 1.2
===========

Release 1.2 adds ``STEP_LIMIT`` at 0x0D and bit 5 of ``FLAGS`` to release 1.1
(commit 18bd260) as a functional ECO on its routed layout. The frozen sources
build release 1.1's database unchanged, the patch in ``eco/`` changes a copy
of them, and the ECO stage carries the patched RTL into that database. In a
fresh clone of commit e203a7a, with an empty build folder, these ran one
after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"
   make equivalence THREADS=8                     # after commit 8a9ed4a, see below
   signoff run signoff/pkda_step_limit.toml --release -j 8 --out build/signoff_release
   make check_fail THREADS=4

``make check_fail`` ended with ``check_fail: 14 passed, 0 failed``: each
own check failed on its bad input, ``abstract_equal`` on an abstract with one
pin moved 10 um.

``make signoff`` synthesized the frozen RTL and laid release 1.1 out again
through its finishing step, GDS and views, applied the patch, synthesized
the patched copy, wrote the ECO's edits, ran the ECO stage on the release 1.1
database, exported the ECO layout, streamed its GDS, wrote and read back its
hand-off views, and ran the sign-off command on
``signoff/pkda_step_limit.toml`` and then every own check on the ECO's
layout.

.. code-block:: text

   make signoff, sign-off command (pkda_step_limit):
   PASS  frozen       7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  clocks       13 of 13 items passed, 264 s
   PASS  routing      6 of 6 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pkda_step_limit: 30 passed; not applicable: rebuilt, levels, faults, record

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
   power_table: PASS (power_table: PASS, 22.743 mW in 14 groups, 0.35% not attributed)
   equivalence: ERROR, exit 127 without a verdict
   abstract_equal: FAIL (abstract_equal: FAIL, build/pkda/eco/views/pkda.lef differs from build/pkda/views/pkda.lef)

The equivalence check is new in this release and did not run: the time
limit that every own check gets was put in front of the job's variable
settings, so the shell found no command ``TOP=pkda``. Commit 8a9ed4a runs it
through ``env``. Pulled into the same build, ``make equivalence`` then
proved the ECO's final netlist equal to the patched RTL, and its verdict line
read ``equivalence: PASS``. The job's own lines are those that the tools'
README describes.

``abstract_equal`` fails, and stays open (below). The goals include
``cells_moved`` at 0, ``cells_added`` at most 520 and the power goal of
23.0 mW. runs/signoff.csv holds the 18 figures that the run recorded for
``pkda_step_limit``.

.. code-block:: text

   signoff run --release:
   PASS  drc          3 of 3 items passed, 432 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 807 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pkda_step_limit: 31 passed; not applicable: rebuilt, levels, faults

The release run read the clone at commit 2731143, whose sources and scripts
are those of 12ed6ae, with runs/signoff.csv as the first run had recorded
it. Its record check compared the figures with that file, and signoff/pending
then held the project's own row for the abstract. The kit's extra DRC rules
ran in ``make signoff``'s run (1,624 s, clean). Neither run checked the
metal density.

``signoff run signoff/pkda.toml`` was not run on the base in this build. The
base's sources are those of release 1.1: the 49 files that build it (rtl/,
constraints/, flow/, tools/synth.tcl, tools/export.tcl and design.json)
are byte for byte those of commit 18bd260, with a sha256 of 23f600438d68e471
over their contents in order. The Makefile and tools/tools.mk changed only
by the ECO's steps and checks, the optional arguments of the synthesis and
equivalence macros, and the CI parts; the commands of the base's steps
expand as before. The base's final DEF built in this session from commit
01a2ab3, whose base sources are the same, has the same sha256 (d7d21c79...)
as the one that this run built.

The ECO
-------

The edits come from ``scripts/eco_cones.py``, which matched the new
synthesis against the old one from the register outputs (24,910 of the
29,040 new gates found in the old netlist by structure or by signature) and
checked the edited netlist against the new synthesis at all 14,484
register, macro and output pins.

.. code-block:: text

   eco_cones: changed registers: 54 with 54 inputs; 1461 more inputs restructured by synthesis but equal by signature
   eco_cones: new cones: 12 inputs joined by an OR to their old logic; 227 gates copied, 20 built, 31 inverters of layout nets, 1 tie cells
   eco_cones: dead logic: 15 layout cells to remove
   eco_cones: clock: 28 new registers on u_clocks.u_q_mux.u_cell/X
   eco_cones: PASS 319 cells added (28 registers), 15 removed, 54 registers changed, 461 ECO nets
   eco_step_limit: cells added 349, removed 15, resized 0, moved 0
   eco_step_limit: nets new 349, removed 15, reconnected 170, rerouted 170
   eco_step_limit: 7 routing blockages keep the base abstract's obstructions, and the abstract differs from the base's
   eco_step_limit: every changed net is one of the 535 ECO nets, and no cell moved
   eco_step_limit: PASS

The 54 changed inputs are the 41 step register bits, the 12 read-data bits
(joined by an OR) and the enable of ``u_error_value_gate``, as the ECO
chapter gives them. The stage added 30 cells of its own to the edits' 319:
buffers where a copied gate drove more than the fanout limit, and one
antenna diode. Sign-off's ``[frozen]`` figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 349 (goal at most 520, twice the estimate of 260)
   * - cells removed
     - 15, the dead cells of the old step cones, each named under ``except``
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 534 (the stage's own count: 349 new, 170 rerouted, 15 removed)
   * - clock tree
     - no change beyond the 28 new sinks, which share 23 ``clk_q`` leaves,
       at most two on one

The 15 removed cells are ``_29670_``, ``_31960_`` to ``_31964_``,
``_32003_``, ``_32009_``, ``_32015_``, ``_32019_``, ``_32024_``, ``_32042_``
and ``_32162_`` to ``_32164_``: each drove only a step register's D input,
which the ECO moved to the new cone, or only other removed cells. The edit
report (``build/pkda/eco/edits.json``) gives each one's reason.

Against release 1.1
-------------------

The 1.1 figures come from runs/release_1_1.rst. Slack is sign-off's; the
gating checks are the ECO stage's timing on its extracted wires (1.1: the
base's own ECO step); insertion delay and skew come from the clock reports
on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, slow / typical / fast
     - +1.796 / +2.907 / +3.205 ns
     - +1.796 / +2.908 / +3.205 ns
   * - hold slack, func, slow / typical / fast
     - +0.124 / +0.083 / +0.053 ns
     - +0.119 / +0.080 / +0.053 ns
   * - setup and hold slack, shift, worst corner
     - +20.849 / +0.056 ns
     - +20.849 / +0.056 ns
   * - worst gating check, setup (slow) / hold (fast)
     - +5.797 / +0.319 ns
     - +5.802 / +0.328 ns
   * - clk_smp insertion, slow, min / mean / max
     - 2.643 / 2.712 / 2.756 ns
     - 2.643 / 2.713 / 2.757 ns
   * - clk_cfg insertion, slow
     - 2.714 / 2.716 / 2.718 ns
     - 2.714 / 2.716 / 2.718 ns
   * - clk_half insertion, slow
     - 2.647 / 2.708 / 2.812 ns
     - 2.647 / 2.708 / 2.812 ns
   * - clk_q insertion, slow
     - 2.679 / 2.725 / 2.811 ns
     - 2.685 / 2.735 / 2.811 ns
   * - insertion, fast, clk_smp / clk_half / clk_q / clk_cfg mean
     - 1.108 / 1.136 / 1.141 / 1.171 ns
     - 1.109 / 1.137 / 1.144 / 1.171 ns
   * - skew within a domain, slow / fast (worst clock)
     - 0.164 / 0.134 ns (clk_half)
     - 0.164 / 0.134 ns (clk_half)
   * - worst derated crossing skew, slow / fast
     - 0.365 / 0.173 ns
     - 0.365 (clk_half to clk_q) / 0.177 ns (clk_smp to clk_q)
   * - power, typical corner, workload run
     - 22.685 mW, 4.377 mW of it in clock trees
     - 22.743 mW, 4.389 mW of it in clock trees
   * - static drop, VDD / VSS
     - 0.93 / 1.24 mV
     - 0.93 / 1.24 mV
   * - cells
     - 31,140 logic, 33,270 with buffers, 40,888 placed
     - 31,236 logic, 33,262 synthesized, 41,222 placed
   * - cell area after layout (sign-off)
     - 616,954 um2
     - 620,953 um2
   * - utilization at placement
     - 51.5%
     - 51.5% (the placement is release 1.1's)
   * - coverage, patched copy
     - 98.3% of lines, 97.2% of branches
     - 98.3% of lines, 97.1% of branches
   * - mutants caught
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20, none drawn in the new logic

The clk_q sinks arrive up to 0.010 ns later on average, from the 28 new
sinks on its leaves and the load of the new wires beside the trunks. Every
clock rule of the Clocks and resets chapter holds at both corners.

Worst paths through the new logic
---------------------------------

From the ECO stage's timing of its final layout on its extracted wires:

.. code-block:: text

   setup func_slow  12.217 ns  u_bridge.hold_addr[4] -> u_regs.access_rdata[10] (read path OR)
   hold  func_slow   0.573 ns  u_regs.clear_counts -> u_analyzer.step_limited_flag
   setup func_fast  15.477 ns  u_bridge.hold_addr[4] -> u_regs.access_rdata[10]
   hold  func_fast   0.189 ns  u_regs.clear_counts -> u_analyzer.step_limited_flag
   setup shift_slow 36.649 ns  u_analyzer.fitted_error[0] -> u_analyzer.step_direct[11]
   hold  shift_fast  0.189 ns  u_regs.clear_counts -> u_analyzer.step_limited_flag

The new logic lies on clk_q paths with a period of 34.72 ns and is far from
the block's worst paths, which stay in the interpolator.

Layout
------

.. image:: ../doc/layout_eco.png

The ECO's 319 cells of the edits are red, among the other cells (grey) and
the SRAMs (blue); the stage's 30 buffers and diode are not marked. They lie
between the analyzer and the register file in the middle of the block.
``scripts/eco_picture.py`` draws the picture from the final DEF.

What failed or went unchecked
-----------------------------

- The hand-off abstract of release 1.2 is not byte for byte release 1.1's.
  One Metal3 obstruction is 5 nm larger over 0.48 um (x 889.295 to
  889.775 um, y 172.095 um), where a new via's enclosure reaches 5 nm below
  the end of the old wire that it replaces. Three attempts led there: new
  wires and pins kept out of the old abstract's gaps (which removed 7 to 29
  grown areas on each layer of a first run); base wiring that the router had
  dropped put back where it kept clear of new wires (which shorted, then
  broke an antenna rule, and did not restore the lost areas); and routing
  blockages over the areas that rerouted nets left, less 0.25 um round every
  wire (which restored all of them). The sliver stays in signoff/pending as
  the project's own item. A chip wire at the minimum spacing from the old
  obstruction there would come 5 nm too close to the new via, so the chip
  takes the abstract of release 1.2, which shows the via.
- The equivalence check failed to start in ``make signoff`` and passed when
  run again on the same build, as above.
- The new registers are off the scan chains, and the capture patterns of
  release 1.1 no longer hold (Integration, Scan). The scan shift check
  passed on the ECO's netlist with the chain file of release 1.1.
- Seven hand-drawn mutants of the new logic survive, and the review rows R47
  to R49 name three bench cases still open (Verification, Release 1.2).
- The figures of the Integration chapter other than the Release 1.2 section
  are those of release 1.1.

CI
--

``.ci/run`` on a fresh clone of commit 606be75, with an empty build folder
and nothing else running, ended ``ci: 7 passed, 0 failed`` in 9 min 50 s.
It runs the function group on both configurations (mutants 283 s on the
ECO's, 251 s on the base's) and the flow through placement, its
equivalence proof, the early sign-off, the layout checks and the floorplan
check on the frozen design. An earlier try of the same check failed because
a stopped run had left files in the same build folder; it is not counted.
