Release 1.0
===========

Release 1.0 of the aligner is commit 11c0add. In a fresh clone of that
commit, with an empty build folder, these ran one after the other on the same
build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"
   signoff run signoff/pkda.toml --release -j 8 --out build/signoff_release

``make signoff`` synthesized the frozen RTL, laid the block out through the
clock trim and ECO steps to GDS, wrote and read back the hand-off views, ran
the whole sign-off in both modes at the slow, typical and fast corners, and
then the project's own checks and the worst-path reports. The sign-off ended
in SIGNOFF PASS, every own check passed, and runs/signoff.csv holds the
figures that the run recorded. The release run then passed the release bars
on the same build.

.. code-block:: text

   make signoff, sign-off command:
   PASS  slack        36 of 36 items passed, 126 s
   PASS  clocks       13 of 13 items passed, 204 s
   PASS  power        4 of 4 items passed, 390 s
   PASS  lvs          13 of 13 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 588 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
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
   analysis: PASS (analysis: PASS, all 7 cases)
   docs: PASS (docs: PASS, 10 documents in build/pkda/docs)

   signoff run --release:
   PASS  drc          3 of 3 items passed, 328 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 523 s
           note: not a full proof: 485 of 14342 compare points rest on 20000 random cycles (u_correlator.u_dft.base_phase[4], ...)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, slow / typical / fast
     - +1.323 / +2.597 / +3.058 ns
     - +21.342 / +22.227 / +22.717 ns
   * - hold slack, slow / typical / fast
     - +0.178 / +0.107 / +0.036 ns
     - +0.178 / +0.109 / +0.031 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - cells
     - 31,825 logic cells, 33,990 with buffers, 40,995 placed
   * - utilization at placement
     - 51.8%
   * - power, typical corner, workload run
     - 28.2 mW (5.7 mW of it in the clock trees)
   * - static drop, fed at the assumed TopMetal2 crossings
     - 4.16 mV (0.35%) on VDD, 1.14 mV (0.09%) on VSS
   * - DRC, LVS, antennas, router
     - 0 violations, clean
   * - coverage
     - 98.3% of lines, 97.8% of branches
   * - mutants caught
     - 28 of 30 over all modules (bar 85%), 16 of 20 in control logic (bar 70%); survivors 12, 14, 90, 94, 96 and 109, argued in the Verification chapter
   * - bench figures
     - adc_to_dac_cycles 13, snapshot_cycles 8,192, lag_macs 8, update_cycles 33,000
   * - scan
     - 8 chains of 519 flops (one of 514), shifted on the final netlist

Clock insertion delay and skew
------------------------------

The clock report read sign-off's own parasitics of the final layout. Figures
are nominal, over every register and SRAM clock pin of each clock, the
divider's registers (0.211 ns at the slow corner) left out.

.. code-block:: text

   domain clk_smp  sinks 1217 macros 4 min 2.630 mean 2.684 max 2.710 skew 0.080   (slow)
   domain clk_half sinks 1813 macros 6 min 2.612 mean 2.685 max 2.803 skew 0.191
   domain clk_q    sinks 1094 macros 1 min 2.653 mean 2.685 max 2.713 skew 0.060
   domain clk_cfg  sinks 51   macros 0 min 2.689 mean 2.693 max 2.700 skew 0.012
   domain clk_smp  sinks 1217 macros 4 min 1.084 mean 1.107 max 1.123 skew 0.039   (fast)
   domain clk_half sinks 1813 macros 6 min 1.073 mean 1.112 max 1.188 skew 0.115
   domain clk_q    sinks 1094 macros 1 min 1.123 mean 1.138 max 1.150 skew 0.027
   domain clk_cfg  sinks 51   macros 0 min 1.142 mean 1.148 max 1.156 skew 0.015

The crossing table gives the worst difference of launch and capture clock
arrival on the crossing paths among the three synchronous clocks, with the 5%
derate and without it.

.. code-block:: text

   launch    capture   endpoints launchers  paths  derated slow  nominal slow  derated fast
   clk_smp   clk_half         73        66    146        -0.333        -0.067         0.145
   clk_smp   clk_q            30        30     60         0.311         0.044         0.164
   clk_half  clk_smp          12         1     24        -0.273        -0.008         0.123
   clk_half  clk_q           169       110   3144        -0.374        -0.121        -0.157
   clk_q     clk_smp          32        14    142        -0.307        -0.040        -0.162
   clk_q     clk_half        169        45   1896         0.376         0.123         0.158

Worst paths
-----------

``make worst_paths_slow`` and ``worst_paths_fast`` list the worst setup and
hold check of each pair of clocks, with the derated clock arrivals at both
ends. The setup lines at the slow corner:

.. code-block:: text

   check launch    capture      slack launch_at capture_at  start -> end
   setup clk_smp   clk_smp      1.323    2.821    2.539  u_realtime.u_interp.product[2][0]$_DFF_PN0_/CLK -> u_realtime.u_interp.pair[1][27]$_DFF_PN0_/D
   setup clk_smp   clk_half     1.730    2.790    2.516  scan_lockup_0/GATE_N -> u_correlator.u_dft.dft_re[1]$_DFFE_PN0P_/SCD
   setup clk_half  clk_half     2.225    2.801    2.579  u_correlator.u_lag_mac.overwrite$_DFFE_PN0P_/CLK -> u_correlator.u_banks.low_sum[32]$_DFF_P_/D
   setup clk_half  clk_smp      5.181    2.787    2.523  u_correlator.u_lag_mac.mac_busy$_DFFE_PN0P_/CLK -> u_correlator.u_snapshot.write_addr[1]$_DFFE_PN0P_/D
   setup clk_q     clk_smp      5.882    2.809    2.528  u_analyzer.capture_start$_DFF_PN0_/CLK -> u_correlator.u_snapshot.state[0]$_DFFE_PN0P_/D
   setup clk_q     clk_q       20.053    2.808    2.544  u_analyzer.u_cordic.iteration[3]$_DFFE_PN0P_/CLK -> u_analyzer.u_cordic.x_value[33]$_DFFE_PN0P_/D
   setup clk_cfg   clk_cfg     14.564    0.000    2.563  cfg_addr[2] -> u_bridge.hold_wdata[0]$_DFFE_PP_/D

The hold lines at the fast corner:

.. code-block:: text

   check launch    capture      slack launch_at capture_at  start -> end
   hold  clk_smp   clk_q        0.037    1.046    1.206  u_realtime.u_input.marker_errors[1]$_DFF_PN0_/CLK -> u_regs.marker_errors_seen[1]$_DFF_PN0_/D
   hold  clk_smp   clk_smp      0.054    1.045    1.146  u_realtime.u_input.pu_sample[2]$_DFF_PN0_/CLK -> u_realtime.u_delay_line.u_delay_mem.u_macro/A_DIN[2]
   hold  clk_half  clk_half     0.071    1.060    1.151  u_correlator.u_banks.write_data[31]$_DFFE_PP_/CLK -> u_correlator.u_banks.gen_bank[3].u_bank.u_macro/A_DIN[31]
   hold  clk_q     clk_q        0.101    1.083    1.200  u_bridge.u_request_sync.first_stage$_DFF_PN0_/CLK -> u_bridge.u_request_sync.second_stage$_DFF_PN0_/D
   hold  clk_cfg   clk_cfg      0.110    1.090    1.204  u_clocks.u_cfg_reset_sync.first_stage$_DFF_PN0_/CLK -> u_clocks.u_cfg_reset_sync.second_stage$_DFF_PN0_/D

The worst hold of all is in shift mode, +0.031 ns from ``scan_in[6]`` to
``u_analyzer.u_cordic.x_value[6]``, a port path whose budget counts from the
mean clock arrival.

Views
-----

``make views`` wrote ``pkda.gds``, ``pkda.lef``, ``pkda_slow.lib``,
``pkda_fast.lib``, ``pkda.v``, ``pkda_slow.spef``, ``pkda_fast.spef``,
``pkda_func.sdc``, ``pkda_shift.sdc`` and ``pkda_scan_chains.txt``, and
``make views_check`` read them back and passed: the abstract matched the GDS
on the outline and all 112 pin shapes, the models matched the netlist within
0.05 ns on every insertion delay, input check and output arrival but the reset
pins' recovery arcs, whose latency-free bounds the hand-off SDC carries, and
the chain file traced through the netlist.

The layout is the one that a first closing run of ``make signoff`` on commit
fd9a636 built and passed in the same way, with the same figures; the release
commit adds only a bench check and documents to it.

``make check_fail`` on the same build then showed every own check failing on
its bad input (12 cases, among them a moved pin and a model of the wrong
corner for the views check, and a broken reference for the document build).

Left out or estimated, as the sign-off command's notes say: the release DRC
ran the kit's deck without its extra rules (the run of ``make signoff`` ran
the whole deck in 1,531 s and found nothing); neither run checked metal
density, and DRC and LVS take the kit's SRAMs as black boxes; the RTL check proved all but 485 of 14,342
compare points and covered those by 20,000 random cycles; equivalence holds
with ``scan_en`` at 0 and leaves the scan outputs out; power leaves glitch
power out; drop and timing use the kit's SRAM views as given.
