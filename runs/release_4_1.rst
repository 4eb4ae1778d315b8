Release 4.1
===========

Release 4.1 mends two faults of release 4.0's register-visible behaviour in
the RTL and lays the block out again. The release commit is 9421049. In a
fresh clone of it beside the limits, with an empty build folder, these ran
one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"    # 43 min 10 s
   signoff run signoff/pkda.toml --release -j 8             # 19 min 5 s
   make check_fail                                          # 22 min 10 s

CI (``.ci/run`` in a fresh clone of 9421049 with an empty environment and
home folder) passed all 10 parts in 10 min 26 s, beside a sign-off run on
the same machine.

Faults
------

``STATUS`` after a port reset. The Interface chapter gives ``STATUS`` bit 0
as "the processing domains are in reset" and has the port answer ``ID`` and
``STATUS`` in its first cycle after ``rst_cfg_n``, while processing runs on.
The bridge's ready synchronizer, which brings ``rst_q_n`` to ``clk_cfg``, was
cleared by the port reset, so a ``STATUS`` read taken on the first two
``clk_cfg`` edges after a reset of ``rst_cfg_n`` alone returned 0x0001. The
synchronizer now has no reset and samples ``rst_q_n`` on every ``clk_cfg``
edge, also through the port reset. At power-up the port reset's minimum of
12 ``clk_cfg`` cycles fills it before the port answers. The bridge's other
synchronizers either follow the reset of their own side (the request, on
``clk_q``) or read as busy after a reset (the acknowledge), which only delays
a transfer, so no other answer depends on a cleared synchronizer. The
``resets`` runs now hold ``rst_cfg_n`` alone for 12 to 16 cycles at varied
clock phases, with a ``STATUS`` read standing at the release and a second
one after it, and check both reads for 0x0000 and the first acknowledge on
the port's first edge.

Settle count. The Frame section counts ``SETTLE`` from at least eight cycles
after the target last changed. The analyzer restarted its guard, and with it
the count, on every ``DELAY_SET`` write and every applied update, also where
the value equalled the target in force. With ``STEP_LIMIT`` 0 and ``SETTLE``
14,045, every frame after an update was captured too late and skipped. The
guard now starts only where the written or steered value differs from
``delay_target``, and the Frame section says "after the target's value last
changed". The ``step`` run now goes on, after a new start, with five frames
of zero steps at ``SETTLE`` 14,045 and a ``DELAY_SET`` write of the value in
force 40 ``clk_q`` cycles before the fifth frame. It checks an update and no
skip in every frame, ``ERROR`` against the testbench's fit of the harmonic
store's phases, and the capture running at cycle 80 of the fifth frame. The
bench keeps twelve runs, the most that the sign-off command takes.

Each case was run on release 4.0's RTL and on this one with
``scripts/bench_grade.py`` at both periods:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.0's RTL, 8.68 / 6.944 ns
     - Release 4.1's RTL, 8.68 / 6.944 ns
   * - ``test=resets +seed=2``
     - FAIL, 5 checks / FAIL, 5 checks
     - PASS / PASS
   * - ``test=resets`` from a random start
     - FAIL, 5 checks / FAIL, 5 checks
     - PASS / PASS
   * - ``test=step``
     - FAIL, 11 checks (first: ``frame 2: UPDATE_COUNT 1 and SKIP_LATE 1
       after 1 and 0``) / FAIL, 11 checks in the settling case run alone
     - PASS / PASS

On release 4.0's RTL the first ``STATUS`` read failed at every reset length
(``STATUS read 1 after rst_cfg_n alone of 12 cycles reads 0x0001``); the
second read, on the fifth edge, already read 0. The settling case read
``UPDATE_COUNT`` 1, 1, 2, 2 and ``SKIP_LATE`` 0, 1, 1, 2 over frames 1 to 4,
and the write before frame 5 moved its capture (``FLAGS reads 0x0022 at
frame 5 cycle 92``). A copy without that write captured in frame 5, so that
failure comes from the write alone.

Cell limit
----------

The specification's limits now give ``cells = 31000``, the requirements'
estimate of about 31,000 placed cells, where the earlier copy gave 62,000,
twice that estimate. The sign-off size check allows 1.5 times the setting in
synthesized cells, so its ceiling fell from 93,000 to 46,500. The new limits
file was copied unchanged (commit f611fca) before this release's layout, and
the release run's lock and size checks passed on it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 6 s
   cells: 32078 cells (at most 46500), buffers and ties aside; 31000 planned

Synthesis gave 33,694 cells in all (release 4.0: 33,836), and 32,078 of
them, which the check counts, are neither buffers nor ties.

Layout
------

Both mends sit in the ``clk_q`` and ``clk_cfg`` domains and change a few
gates and one synchronizer's flop type. The new comparison lies on the worst
path within ``clk_q`` at 144 MHz (``u_analyzer.fitted_error[1]`` to
``u_analyzer.target_guard[0]``, +10.928 ns at the slow corner). They could have been an ECO on release 4.0's routed database, but
no tool computes the functional patch, and an ECO would bring its own
configuration and frozen database. The flow builds from the RTL to the final
DEF in about four minutes at eight threads and gives the same result at a
fixed thread count, so the block was laid out again with release 4.0's
flow, outline, pin table and settings, unchanged. No earlier ECO script or
metal patch is in the build: the ECO stages of releases 1.2 and 2.1 run at
their commits (12ed6ae and 6f99f1d), and ``make release_3_1``, which
rebuilds release 3.1 at ``SMP_PERIOD=8.68``, holds only with release 3.1's
RTL and runs at commit f5285ab, outside ``make signoff``, ``make check_fail``
and CI.

Release 4.0's commit, built again on this machine (``make gds views`` at
three threads), gave release 4.0's final DEF (SHA-256 c0c4cdf5...), and
``scripts/compare_lef.py`` compared its abstract with release 4.1's:

.. code-block:: text

   compare_lef: size 1693.44 x 1058.4 um, class BLOCK
   compare_lef: pins: 112 names, 166 rectangles on Metal2, Metal3, TopMetal1, 112 with the reference's shapes
   compare_lef: obstruction Metal2: 67 rectangles, 1702632.9 um2, reference 67 rectangles, 1702632.9 um2, same
   compare_lef: obstruction OVERLAP: 2 rectangles, 1702669.2 um2, reference 2 rectangles, 1702669.2 um2, same
   compare_lef: obstruction TopMetal1: 18 rectangles, 88.6 um2, reference 18 rectangles, 88.6 um2, same
   compare_lef: antenna figures differ on 73 pins (routing inside the block, not compared)
   compare_lef: PASS, same outline, pins and obstructions

A trial of the same RTL (its testbench still release 4.0's) ran ``make
signoff`` before the release run and gave the same final DEF (SHA-256
d687d9c4...) and the same sign-off figures, apart from the bench's run time.

Sign-off
--------

.. code-block:: text

   make signoff, sign-off command (some lines):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  crossings    9 of 9 items passed, 490 s
   PASS  slack        57 of 57 items passed, 700 s
   PASS  power        4 of 4 items passed, 783 s
   PASS  bench        16 of 16 items passed, 840 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          13 of 13 items passed, 870 s
   PASS  coverage     3 of 3 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  gatesim      24 of 24 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pkda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same ``make signoff`` then ran every own check, and each passed:

.. code-block:: text

   make signoff, own checks:
   clock_report_slow: PASS (clock_report: PASS at the slow corner)
   clock_report_fast: PASS (clock_report: PASS at the fast corner)
   clock_report_slow_144: PASS (clock_report: PASS at the slow corner)
   clock_report_fast_144: PASS (clock_report: PASS at the fast corner)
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
   power_table: PASS (power_table: PASS, 19.961 mW in 14 groups, 0.50% not attributed)
   equivalence: PASS (eqcheck: PASS)
   spare_distance: PASS (spare_distance: PASS farthest 145.3 um, limit 150 um)
   realtime_unit: PASS (realtime: PASS, 1011120 outputs and 4044523 other checks)
   regs_unit: PASS (regs_unit: PASS, 600 cases at 8.680 ns and 651 cases at 6.944 ns)
   macro_access: PASS (macro_access: PASS corrected total 22.2114 mW (at most 23.0 mW), 4 keys agree with the count)
   bench_grade: PASS (bench_grade: PASS, 12 of 12 runs at 6.944 ns)

``--record`` wrote the figures to runs/signoff.csv, and the ``--release``
run compared them and passed the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        57 of 57 items passed, 356 s
   PASS  crossings    9 of 9 items passed, 371 s
   PASS  clocks       21 of 21 items passed, 491 s
   PASS  bench        16 of 16 items passed, 612 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make check_fail`` then ran all 38 bad cases on the same build, and each
failed by its own verdict (``check_fail: 38 passed, 0 failed``). The two
cases of ``make release_3_1`` are no longer among them.

Before and after
----------------

Release 4.0's figures come from its release run (runs/release_4_0.rst),
release 4.1's from this one. Slack is the sign-off command's, the classes
come from ``make class_paths``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - setup, ``func``, slow / fast
     - +1.841 / +3.195 ns
     - +1.956 / +3.130 ns
   * - setup, ``func_144``, slow / fast
     - +0.273 / +1.636 ns (DAC outputs)
     - +0.413 / +1.688 ns (DAC outputs)
   * - worst register path, ``func_144``, slow
     - +0.386 ns (DFT product on clk_half)
     - +0.496 ns (interpolator coefficient to partial product on clk_smp)
   * - delay memory read, ``func`` / ``func_144``, slow
     - +2.127 / +0.443 ns
     - +2.334 / +0.650 ns
   * - ADC inputs, ``func`` / ``func_144``, slow
     - +3.357 / +1.673 ns
     - +3.295 / +1.611 ns
   * - hold, fast, ``func`` and ``func_144`` / ``shift``
     - +0.066 / +0.066 ns
     - +0.062 / +0.048 ns (delay memory ``A_DIN`` / ``scan_in[4]``)
   * - hold, slow
     - +0.221 ns
     - +0.191 ns
   * - setup, ``shift``, slow / fast
     - +20.789 / +22.513 ns
     - +21.277 / +22.704 ns
   * - insertion, clk_smp, min / mean / max (slow)
     - 2.637 / 2.703 / 2.737 ns
     - 2.636 / 2.705 / 2.723 ns
   * - insertion, clk_cfg (slow)
     - 2.708 / 2.716 / 2.719 ns
     - 2.699 / 2.709 / 2.718 ns
   * - insertion, clk_half / clk_q, max (slow)
     - 2.770 / 2.786 ns
     - 2.821 / 2.829 ns
   * - skew within a domain, slow / fast
     - 0.197 / 0.103 ns
     - 0.196 / 0.110 ns
   * - crossing skew, derated, slow / fast
     - 0.331 / 0.156 ns
     - 0.394 / 0.183 ns
   * - clock slew, worst
     - 92 ps
     - 91 ps
   * - cells from synthesis / placed
     - 33,836 / 42,254
     - 33,694 / 42,097
   * - spares, clusters / cells, farthest cell
     - 60 / 780, 145.1 um
     - 57 / 741, 145.3 um
   * - utilization without / with spares
     - 51.99% / 52.90%
     - 51.88% / 52.75%
   * - power at 115.2 MHz, counted (analysis without keys)
     - 22.332 mW (20.081)
     - 22.212 mW (19.961)
   * - power at 144 MHz, derived / analysed
     - 27.89 / 27.317 mW
     - 27.74 / 27.166 mW
   * - drop VSS / VDD, 115.2 MHz
     - 2.22 / 0.98 mV
     - 1.94 / 0.93 mV
   * - drop VSS / VDD, 144 MHz, analysed
     - 2.78 / 1.22 mV
     - 2.42 / 1.17 mV
   * - coverage, lines / branches
     - 98.5% / 97.5%
     - 98.5% / 97.5%
   * - mutants, all / control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20 (the same six survive)

The 144 MHz power comes from ``signoff run signoff/pkda_power_144.toml
--only power,ir`` with an ``--out`` of its own, run on the trial's build,
whose final DEF is the release run's. Its ``macro_mw`` keys are those counted
at 115.2 MHz, so the analysed figure lacks a quarter of them (27.729 mW with
it). ``make macro_access`` found the keys in agreement with the count on the
new layout.

The scan chains keep 531 flops on chains 0 to 6 and 529 on chain 7 with 37
lockup latches, in a new order, so the capture patterns must be generated
again. The spares step chose ``sg13g2_nand2b_1`` for the clusters' two-input
gate, as in releases 3.0 and 3.1.

Not run
-------

- The final netlist was not simulated at 6.944 ns (``make
  bench_grade_netlist``, hours of CPU). The sign-off command ran the bench on
  the synthesized and final netlists at 8.68 ns.
- ``make release_3_1`` was not run: it holds only at commit f5285ab.
- The abstract was compared with release 4.0's once, here, and not in
  ``make signoff``.
- The 144 MHz power was analysed on the trial's build, whose final DEF and
  sign-off figures equal the release run's. ``make class_paths`` ran on both
  builds and gave the same classes.
