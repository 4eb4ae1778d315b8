Sign-off pass
=============

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of
commit 9e4a980 with an empty build folder. It synthesized the frozen RTL, laid
the block out through the ECO stage to GDS, wrote the hand-off views, ran the
whole sign-off in both modes at the slow, typical and fast corners, and then
the project's own checks. The sign-off ended in SIGNOFF PASS, and every own
check passed. runs/signoff.csv holds the figures that this run recorded.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 214 s
   PASS  clocks       13 of 13 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  lvs          13 of 13 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pkda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   clock_report_slow: PASS (clock_report: PASS at the slow corner)
   clock_report_fast: PASS (clock_report: PASS at the fast corner)
   utilization: PASS (utilization: PASS)
   layout_rules: PASS (layout_rules: PASS)
   scan_shift: PASS (scan_shift: PASS)
   xcheck_netlist: PASS (xcheck: PASS (netlist))
   clock_phase_netlist: PASS (clock_phase: PASS (netlist))
   analysis: PASS (analysis: PASS, all 7 cases)

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, slow / typical / fast
     - +1.323 / +2.618 / +3.065 ns
     - +21.395 / +22.249 / +22.723 ns
   * - hold slack, slow / typical / fast
     - +0.178 / +0.109 / +0.053 ns
     - +0.178 / +0.109 / +0.053 ns

The clock report read sign-off's own parasitics. At the slow corner the sinks
land at 2.49 to 2.57 ns (clk_smp), 2.51 to 2.70 ns (clk_half), 2.48 to
2.54 ns (clk_q) and 2.66 to 2.68 ns (clk_cfg), with at most 0.19 ns of skew
within a domain. The worst skew between launch and capture clocks on a
crossing path is 0.43 ns with the 5% derate (clk_half to clk_q) and 0.19 ns
without it. The divider registers and their reset synchronizer sit at
0.21 ns. The power of the workload is 28.2 mW, and the static drop, fed at the
assumed TopMetal2 crossings, is 4.2 mV (0.35%). Utilization at placement is
51.8%, and the router and DRC found no violation.

The run took about 35 minutes for the sign-off, most of it in DRC, and about
ten for the build and the own checks.
