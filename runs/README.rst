Runs
====

This folder keeps a record of each build of the aligner that reached a new
stage or changed its figures. The table below gives the figures of every run,
and the record that it names tells you what the run showed. Add a row and a
record whenever a run moves the design forward.

Slack is the worst setup slack (WNS), its total over all endpoints (TNS) and
the worst hold slack, in ns. The notes say where each figure comes from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Notes
   * - `First synthesis <first_synthesis.rst>`_
     - 1ad9f7c
     - synthesis
     - -1.09
     - -15.98
     - not timed
     - not routed
     - not routed
     - 974,190 um2 of cells and SRAMs
     - Ideal clocks, LAG_MACS = 8.
   * - `First layout <first_layout.rst>`_
     - 1ad9f7c
     - routed, GDS
     - +1.63
     - 0.00
     - +0.03
     - none
     - 0
     - 587,996 um2 of cells at placement
     - Timing of the finishing step with both corners in one session. DRC count of the router.
   * - `First sign-off runs <first_signoff.rst>`_
     - 1ad9f7c, ba604c4
     - whole sign-off
     - +1.565, +1.901
     - 0.00
     - -0.508, +0.069
     - none
     - 61, 1
     - 598,035 and 610,234 um2 of cells
     - Sign-off's figures; NW.b1 markers beside the SRAMs, shift-mode hold.
   * - `Sign-off pass <signoff_pass.rst>`_
     - 9e4a980
     - SIGNOFF PASS
     - +1.323
     - 0.00
     - +0.053
     - none
     - 0
     - 607,343 um2 of cells
     - Fresh clone, make signoff; every own check passes.
   * - `ECO stage <eco_stage.rst>`_
     - a3d58f8
     - ECO on the routed database
     - +1.322
     - 0.00
     - +0.097
     - none
     - router 0, DRC not run
     - 21 buffers added
     - Run with a raised hold target to see the repair act; copy not kept.
   * - `Clock aim trial <clock_aim_trial.rst>`_
     - d101cd8 and a changed aim
     - routed, partial sign-off
     - +1.364
     - 0.00
     - +0.035
     - none
     - DRC not run
     - not measured
     - Crossing skew 0.52 ns over 0.5 ns; dropped.
   * - `Clock trim <clock_trim.rst>`_
     - 6aa8bf7
     - routed and trimmed, partial sign-off
     - +1.323
     - 0.00
     - +0.031
     - none
     - router 0, DRC not run
     - 13 cells added or resized in four rounds
     - Pin-fed means 2.684 and 2.693 ns on sign-off's extraction; kept.
   * - `Release 1.0 <release_1_0.rst>`_
     - 11c0add (layout first built at fd9a636)
     - SIGNOFF PASS and release bars
     - +1.323
     - 0.00
     - +0.031
     - none
     - 0
     - 607,467 um2 of cells
     - Fresh clone, make signoff then --release; every own check passes; pin-fed insertion delay met.
   * - `Clock gating <clock_gating.rst>`_
     - 6d964d4 to 728ed2e
     - routed, partial and whole sign-off runs
     - +1.319
     - 0.00
     - +0.065
     - none
     - router 0
     - 615,804 um2 of cells (728ed2e)
     - Unit gates 23.877 mW, load gates 22.372 to 22.927 mW; kept 22.639 mW with clock reports passing.
   * - `Release 1.1 <release_1_1.rst>`_
     - 18bd260
     - SIGNOFF PASS and release bars
     - +1.796
     - 0.00
     - +0.053
     - none
     - 0
     - 616,954 um2 of cells
     - Fresh clone, make signoff then --release; 22.685 mW against the 23.0 mW goal; every own check passes.
   * - `Release 1.2 <release_1_2.rst>`_
     - e203a7a (release 12ed6ae)
     - SIGNOFF PASS and release bars, ECO on release 1.1
     - +1.796
     - 0.00
     - +0.053
     - none
     - 0
     - 620,953 um2 of cells
     - Fresh clone, make signoff then --release; 349 cells added, 0 moved; 22.743 mW; abstract differs by a 5 nm sliver.
   * - `Step-limit mutants <step_limit_mutants.rst>`_
     - 491a7de
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 45 hand-drawn mutants of the step limit: 35 caught on release 1.2's bench, 42 on the new one; 27.8 s for twelve runs.
   * - `Release 2.0 <release_2_0.rst>`_
     - fcd033d
     - SIGNOFF PASS and release bars
     - +1.391
     - 0.00
     - +0.042
     - none
     - 0
     - 628,539 um2 of cells, 10,384 of them spares
     - Fresh clone, make signoff then --release; every own check passes in one run; 22.556 mW; 59 spare clusters; abstract covers Metal1 to Metal5.
   * - `DAC format mutants <dac_format_mutants.rst>`_
     - 0ffc4f2
     - bench of the patched copy
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - not measured
     - 23 hand-drawn mutants of the new logic: 21 caught, 2 shown by no input; coverage 98.3% / 97.3%; count 1 cycle.
   * - `Release 2.1 <release_2_1.rst>`_
     - 6f99f1d
     - SIGNOFF PASS and release bars
     - +1.391
     - 0.00
     - +0.042
     - none
     - 0
     - 628,539 um2 of cells, 10 spares now logic
     - Fresh clone, make signoff then --release; metal-only ECO on release 2.0 with 10 spares, 31 nets, 6 masks; every own check passes in one run; 22.568 mW.
   * - `Real-time vectors of release 3.0 <realtime_vectors_3_0.rst>`_
     - 39a2a3b
     - model
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - The model with exact falling steps; three vectors written again, equal to release 2.1's up to their first falling step; every word checked against the direct formula.
   * - `Testbench of release 3.0 <bench_3_0.rst>`_
     - 64fdbb1
     - bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - Exact falling steps checked at the ports; new cases in the realtime and resets runs; fall_slew_edges 4,079; 16 of 16 bench items pass.
   * - `Delay line mutants <delay_line_mutants.rst>`_
     - 258f4b7
     - bench, hand-drawn mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - 25 mutants of the sample-pair delay line; 17 caught, 8 shown by no input; the copy without the second staging register trips the same-word assertion.
   * - `Release 3.0 <release_3_0.rst>`_
     - 0219652
     - SIGNOFF PASS and release bars
     - +1.250
     - 0.00
     - +0.034
     - none
     - 0
     - 638,914 um2 of cells, 793 spares
     - Fresh clone, make signoff then --release; sample-pair 256x32 delay memory, exact falling steps, new outline 1693.44 x 1058.40 um; every own check passes in one run; 21.597 mW.
   * - `Memory access count <access_count.rst>`_
     - 0219652, 6f99f1d
     - workload run, access count
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - Release 3.0 counted at 23.764 mW (analysis 21.597), release 2.1 at 23.046 mW (analysis 22.568); the RTL's count equals the final netlist's at all 11 ports.
   * - `Enable mutants <enable_mutants.rst>`_
     - 150f2b2
     - bench, unit testbench, hand-drawn mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - 23 mutants of the coefficient gate and the one-port read enables; 18 caught, 6 of them by a new unit testbench case that counts the gated clock's edges; 1 equivalent, 4 memory power only, shown by the count.
   * - `Release 3.1 <release_3_1.rst>`_
     - 46092bb
     - SIGNOFF PASS and release bars
     - +1.562
     - 0.00
     - +0.040
     - none
     - 0
     - 627,369 um2 of cells, 793 spares
     - Fresh clone, make signoff then --release; memory accesses counted (22.196 mW with the count, 19.945 mW in the analysis alone; release 3.0 counted 23.764 mW); fuller clock-tree leaf clusters, coefficient gate, one-port read enables; every own check passes in one run.
   * - `144 MHz trial, run 1 <grade_144_trial.rst>`_
     - 76979d3 (release 3.1's layout)
     - sign-off timing at 144 MHz
     - -0.486
     - -2.50
     - +0.040
     - none
     - 0 (release)
     - release 3.1's
     - Release 3.1's routed layout timed in func_144 by the sign-off command: 18 endpoints miss (interpolator pair sum -0.122, banks' read, modify and write -0.484), DAC output -0.082; func and shift pass.
   * - `144 MHz trial, run 2 <grade_144_trial.rst>`_
     - 76979d3
     - routed, sign-off timing and power
     - +0.313
     - 0.00
     - +0.028
     - none
     - 0 (router)
     - 603,611 um2 of cells at placement, 780 spares
     - Unchanged RTL built with SMP_PERIOD=6.944: every timing item passes in func, func_144 and shift; 52.90% with the spares; 22.394 mW counted at 115.2 MHz, 27.97 mW derived at 144 MHz.
   * - `Testbench at both clock grades <bench_grades.rst>`_
     - cfee83c
     - bench, gatesim, coverage, mutants on release 3.1's build
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - release 3.1's
     - Release 3.1's testbench fails 3 of 12 runs at 6.944 ns (format window, aimed writes); the new one passes all 12 at 8.68 and 6.944 ns; coverage 98.457% / 97.504% and mutants 28 of 30, 16 of 20 as before; check_fail 36 of 36.
   * - `Harmonics run at the top of the range <harmonics_top_range.rst>`_
     - f2e2406
     - bench runs in Verilator, RTL traced
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - release 3.1's RTL
     - ``harmonics +seed=3`` fails with and without a random start (E -8, expected 2 within 8, harmonics 126 and 127), as do 5 of 24 further seeds; the RTL's E equals the analysis model's bit for bit; cause is the coefficient sets' departure near the band's top, which the testbench does not expect (review row K9). A changed testbench copy passes 48 of 48 random-start runs.
   * - `Release 4.0 <release_4_0.rst>`_
     - 78f9f6b
     - release: sign-off in func, func_144 and shift
     - +0.273 (func_144), +1.841 (func)
     - 0.00
     - +0.066
     - none
     - 0
     - 631,747 um2 of cells, 780 spares
     - Fresh clone beside the lock, make signoff then --release; release 3.1's RTL built for 6.944 ns with every mode repaired; 22.332 mW counted at 115.2 MHz, 27.89 mW derived and 27.317 mW analysed at 144 MHz; SMP_PERIOD=8.68 rebuilds release 3.1's final DEF; every own check passes in one run.
   * - `Release 4.1 <release_4_1.rst>`_
     - 9421049
     - release: sign-off in func, func_144 and shift
     - +0.413 (func_144), +1.956 (func)
     - 0.00
     - +0.048
     - none
     - 0
     - 630,292 um2 of cells, 741 spares
     - Fresh clone beside the limits, make signoff then --release; STATUS kept right through a port reset and no settling time on a load that leaves the target, each with a bench case that fails on release 4.0's RTL; laid out again with release 4.0's flow, abstract equal to release 4.0's; 22.212 mW counted at 115.2 MHz, 27.74 mW derived and 27.166 mW analysed at 144 MHz; every own check passes in one run.
