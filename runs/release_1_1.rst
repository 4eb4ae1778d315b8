Release 1.1
===========

Release 1.1 of the aligner is commit 18bd260. It adds clock gating for power
recovery to release 1.0 (commit 11c0add) and leaves every target of the
specification as it was. In a fresh clone of that commit, with an empty build
folder, these ran one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"
   signoff run signoff/pkda.toml --release -j 8 --out build/signoff_release
   make check_fail
   make picture

``make signoff`` synthesized the RTL, laid the block out through the clock
trim and ECO steps to GDS, wrote and read back the hand-off views, ran the
whole sign-off in both modes at the slow, typical and fast corners, then the
project's own checks and the worst-path reports. runs/signoff.csv holds the
figures that the run recorded. The release run then passed the release bars
on the same build.

.. code-block:: text

   make signoff, sign-off command:
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1767 s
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
   analysis: PASS (analysis: PASS, all 7 cases)
   docs: PASS (docs: PASS, 10 documents in build/pkda/docs)
   power_table: PASS (power_table: PASS, 22.685 mW in 14 groups, 0.36% not attributed)

The goals include the project's own power goal of 23.0 mW, which the run met
at 22.685 mW.

.. code-block:: text

   signoff run --release:
   PASS  drc          3 of 3 items passed, 434 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 857 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against release 1.0
-------------------

The 1.0 figures come from runs/release_1_0.rst, its power split from ``make
power_table`` on that run's sign-off outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power, typical corner, workload run
     - 28.231 mW
     - 22.685 mW
   * - of it in clock trees (sign-off's clock power)
     - 5.658 mW
     - 4.377 mW
   * - registers, memories, other logic
     - 13.820, 4.302, 4.451 mW
     - 9.895, 3.957, 4.456 mW
   * - clock gates
     - none
     - 29 (7 unit gates, 22 load gates), 2,439 register bits behind them
   * - cells
     - 31,825 logic cells, 33,990 with buffers, 40,995 placed
     - 31,140 logic cells, 33,270 with buffers, 40,888 placed
   * - cell area after layout (sign-off)
     - 607,467 um2
     - 616,954 um2
   * - synthesis, cells and area of cells and SRAMs
     - 33,998 cells, 973,557 um2
     - 33,278 cells, 969,012 um2
   * - utilization at placement
     - 51.8%
     - 51.5%
   * - setup slack, func, slow / typical / fast
     - +1.323 / +2.597 / +3.058 ns
     - +1.796 / +2.907 / +3.205 ns
   * - hold slack, func, slow / typical / fast
     - +0.178 / +0.107 / +0.036 ns
     - +0.124 / +0.083 / +0.053 ns
   * - setup and hold slack, shift, worst corner
     - +21.342 / +0.031 ns
     - +20.849 / +0.056 ns
   * - worst gating check, setup (slow) / hold (fast)
     - none
     - +5.797 / +0.319 ns
   * - static drop, VDD / VSS
     - 4.16 / 1.14 mV
     - 0.93 / 1.24 mV
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - coverage
     - 98.3% of lines, 97.8% of branches
     - 98.3% of lines, 97.2% of branches
   * - mutants caught
     - 28 of 30, 16 of 20
     - 27 of 30, 15 of 20
   * - scan
     - 8 chains, 514 to 519 flops, 3 lockup latches
     - 8 chains, 514 to 519 flops, 35 lockup latches

The cell count fell because the load gates took 616 hold multiplexers out of
synthesis, and the placed count rose again by the gates' feeds, the trees
behind the gates and the lockup latches.

Power by unit and by clock
--------------------------

``make power_table`` split sign-off's power table of each run by unit and by
clock. Logic cells at the top level go to the unit that their fanout reaches
first, and clock-tree cells are shared out by the sinks behind them.

.. code-block:: text

   unit                       1.0 total   1.1 total   1.1 registers  1.1 tree
   u_realtime.u_input             0.603       0.618          0.401     0.145
   u_realtime.u_delay_line        4.505       4.524          0.431     0.180
   u_realtime.u_interp           12.865      13.104          7.174     2.136
   u_correlator.u_snapshot        1.151       0.403          0.179     0.164
   u_correlator.u_lag_mac         2.604       0.832          0.388     0.342
   u_correlator.u_banks           2.081       0.913          0.410     0.383
   u_correlator.u_dft             2.132       0.960          0.383     0.284
   u_analyzer.u_cordic            0.162       0.049          0.011     0.036
   u_analyzer.u_divider           0.122       0.032          0.010     0.022
   u_analyzer (the rest)          1.220       0.528          0.178     0.335
   u_regs                         0.371       0.327          0.178     0.148
   u_bridge                       0.149       0.145          0.074     0.069
   u_clocks                       0.174       0.168          0.065     0.102
   top                            0.094       0.081          0.013     0.031
   total                         28.231      22.685          9.895     4.377

   clock          1.0 registers  1.0 tree   1.0 total   1.1 registers  1.1 tree   1.1 total
   clk_smp                8.538     2.781      15.175           8.194     2.659      14.677
   clk_cfg                0.052     0.066       0.118           0.052     0.057       0.110
   clk_half               3.971     2.167       6.574           1.241     1.087       2.450
   clk_q                  1.259     0.643       1.913           0.408     0.574       0.992
   other logic                                  4.451                                 4.456

The real-time path, which has no gate, is 18.2 mW of the 22.7 mW. The bank
SRAMs fell from 0.384 to 0.105 mW on their gated clock.

Idle fraction of each gate over the workload run, from sign-off's activity
(one less the ratio of the gate's output to its input toggle rate):

.. code-block:: text

   gate                                          clock     bits  idle
   u_correlator.u_lag_mac.u_clock_gate           clk_half   664  88.9%
   u_correlator.u_dft.u_clock_gate               clk_half   408  86.4%
   u_correlator.u_banks.u_clock_gate             clk_half   392  73.8%   and the four bank SRAMs
   u_correlator.u_snapshot.u_clock_gate          clk_smp     92  99.6%
   u_analyzer.u_clock_gate (fit)                 clk_q      117  97.3%
   u_analyzer.u_cordic.u_clock_gate              clk_q       88  98.0%
   u_analyzer.u_divider.u_clock_gate             clk_q       62  99.9%
   u_correlator.u_dft.u_result_gate              clk_half    71  99.9%
   u_correlator.u_lag_mac.u_cycle_count_gate     clk_half    16  88.9%
   u_regs.u_rdata_gate                           clk_q       16  96.3%
   the other 19 load gates                       clk_half, clk_q   99.8% to 100.0%

Clock insertion delay and skew
------------------------------

The clock report read sign-off's own parasitics of the final layout. Figures
are nominal, over every register and SRAM clock pin of each clock, gated or
not, the divider's registers left out.

.. code-block:: text

   clock     registers  macros  gates  gated     min    mean     max    skew   (slow)
   clk_smp        1214       4      1     93   2.643   2.712   2.756   0.114
   clk_half       1817       6      7   1597   2.647   2.708   2.812   0.164
   clk_q          1114       1     21    785   2.679   2.725   2.811   0.132
   clk_cfg          51       0      0      0   2.714   2.716   2.718   0.003
   clock     registers  macros  gates  gated     min    mean     max    skew   (fast)
   clk_smp        1214       4      1     93   1.064   1.108   1.152   0.088
   clk_half       1817       6      7   1597   1.081   1.136   1.215   0.134
   clk_q          1114       1     21    785   1.107   1.141   1.188   0.082
   clk_cfg          51       0      0      0   1.170   1.171   1.173   0.003

Release 1.0 had clk_smp at 2.630 / 2.684 / 2.710 ns and clk_cfg at 2.689 /
2.693 / 2.700 ns at the slow corner, and a worst skew within a domain of
0.191 ns (clk_half). The latest gated tree is the CORDIC's, 2.800 to
2.811 ns, and the banks' tree spreads from 2.647 to 2.812 ns along the bank
channels.

The crossing table gives the worst difference of launch and capture clock
arrival on the crossing paths among the three synchronous clocks, with the
5% derate and without it.

.. code-block:: text

   launch    capture   endpoints launchers  paths  derated slow  nominal slow  derated fast
   clk_smp   clk_half         73        66    146         0.308         0.036         0.163
   clk_smp   clk_q            30        30     60         0.324         0.054         0.173
   clk_half  clk_smp          12         1     24        -0.303        -0.031        -0.161
   clk_half  clk_q           169       110   3144         0.365         0.112         0.154
   clk_q     clk_smp          32        14    142        -0.317        -0.047        -0.166
   clk_q     clk_half        169        45   1896        -0.296        -0.048         0.151

The worst derated crossing is 0.365 ns at the slow corner (release 1.0:
0.376 ns) and 0.173 ns at the fast one (0.164 ns).

Worst paths and gating checks
-----------------------------

``make worst_paths_slow`` and ``worst_paths_fast`` list the worst setup and
hold check of each pair of clocks and the worst gating check of each clock,
with the derated clock arrivals at both ends. The setup lines at the slow
corner:

.. code-block:: text

   check launch    capture      slack launch_at capture_at  start -> end
   setup clk_smp   clk_smp      1.788    2.842    2.565  u_realtime.u_interp.coef[121]$_DFF_PN0_/CLK -> u_realtime.u_interp.partial_high[7][19]$_DFF_PN0_/D
   setup clk_half  clk_half     2.191    2.844    2.588  u_correlator.u_dft.minus_sine[1]$_DFF_P_/CLK -> u_correlator.u_dft.product_im[47]$_DFF_P_/D
   setup clk_smp   clk_half     2.351    2.812    2.548  scan_lockup_1/GATE_N -> u_correlator.u_dft.tag7[2]$_DFF_PN0_/SCD
   setup clk_half  clk_smp      4.853    2.872    2.587  u_correlator.u_lag_mac.mac_busy$_DFFE_PN0P_/CLK -> u_correlator.u_snapshot.write_addr[1]$_DFFE_PN0P_/D
   setup clk_q     clk_q       14.771    2.828    2.581  scan_lockup_13/GATE_N -> u_analyzer.multiplicand_phase[27]$_DFFE_PN0P_/SCD

The hold lines at the fast corner:

.. code-block:: text

   hold  clk_smp   clk_smp      0.053    0.000    1.182  adc_km_data[12] -> u_realtime.u_input.km_sample[12]$_DFF_PN0_/D
   hold  clk_half  clk_half     0.056    1.036    1.179  u_correlator.u_banks.write_data[34]$_DFFE_PP_/CLK -> u_correlator.u_banks.gen_bank[2].u_bank.u_macro/A_DIN[34]
   hold  clk_q     clk_q        0.064    1.100    1.162  u_analyzer.store_data[1]$_DFF_PN0_/CLK -> u_analyzer.u_harm_store.u_macro/A_DIN[1]
   hold  clk_half  clk_q        0.101    1.078    1.184  u_correlator.u_dft.window_saturated$_DFF_PN0_/CLK -> u_analyzer.saturated_seen$_DFF_PN0_/D

Each gate's enable is timed to the gate's clock pin, which its subtree puts
0.2 to 1.3 ns before the registers that launch the enable at the slow corner.
The worst gating check of each clock:

.. code-block:: text

   check clock     gates    slack launch_at capture_at  start -> end               (slow)
   setup clk_q        21   14.563    2.853    0.000  u_bridge.hold_addr[4]$_DFFE_PP_/CLK -> u_regs.u_settle_gate.u_cell/GATE
   setup clk_half      7   11.994    2.819    2.133  u_correlator.u_lag_mac.tag5[5]$_DFF_PN0_/CLK -> u_correlator.u_lag_mac.u_cycle_count_gate.u_cell/GATE
   setup clk_smp       1    5.797    2.850    1.526  u_correlator.u_snapshot.capture_busy$_DFFE_PN0P_/CLK -> u_correlator.u_snapshot.u_clock_gate.u_cell/GATE
   check clock     gates    slack launch_at capture_at  start -> end               (fast)
   hold  clk_q        21    0.394    1.073    0.986  u_analyzer.store_read_valid$_DFF_PN0_/CLK -> u_regs.u_rdata_gate.u_cell/GATE
   hold  clk_half      7    0.319    1.091    0.987  u_correlator.u_lag_mac.counting$_DFFE_PN0P_/CLK -> u_correlator.u_lag_mac.u_cycle_count_gate.u_cell/GATE
   hold  clk_smp       1    0.701    1.060    0.705  u_correlator.u_snapshot.capture_busy$_DFFE_PN0P_/CLK -> u_correlator.u_snapshot.u_clock_gate.u_cell/GATE

The ECO step's report on the layout tool's extraction gives the gating
checks of both modes, and the shift mode's are the looser:

.. code-block:: text

   eco: gating scene      clock     gates    setup     hold
   eco: gating func_slow  clk_smp       1    5.802    1.967
   eco: gating func_fast  clk_half      7   15.025    0.322
   eco: gating shift_slow clk_q        21   43.275    1.094
   eco: gating shift_fast clk_half      7   46.686    0.322

The register file's gates take the port bridge's held address, a ``clk_cfg``
register that the bridge holds while the request that qualifies it stands,
like every other use of it, and that path is bounded by the bridge's
maximum delay of 17.36 ns.

Views
-----

``make views`` wrote ``pkda.gds``, ``pkda.lef``, ``pkda_slow.lib``,
``pkda_fast.lib``, ``pkda.v``, ``pkda_slow.spef``, ``pkda_fast.spef``,
``pkda_func.sdc``, ``pkda_shift.sdc`` and ``pkda_scan_chains.txt`` from the
release layout, and ``make views_check`` read them back and passed: the
abstract matched the GDS on the outline and all 112 pins (164 pin shapes),
the models matched the netlist within 0.05 ns on every insertion delay, input
check and output arrival but the reset pins' recovery arcs, whose
latency-free bounds the hand-off SDC carries, and the chain file traced
through the netlist.

A first release build of commit 3c4aba1 passed the sign-off command and
every own check but ``views_check``. Global placement had drawn the input
buffer of ``adc_km_data[1]`` 235 um from its pin, and the slow model missed
the block's own hold and setup checks of that pin by 0.053 and 0.060 ns.
Commit 18bd260 places each port buffer beside its pin, and this build is the
one recorded here.

``make check_fail`` on the same build showed every own check failing on its
bad input (13 cases, the power table cut short among them).

Left out or estimated, as the sign-off command's notes say: the release DRC
ran the kit's deck without its extra rules (the run of ``make signoff`` ran
the whole deck in 1,767 s and found nothing); neither run checked metal
density, and DRC and LVS take the kit's SRAMs as black boxes; the RTL check
proved all but 484 of 14,343 compare points and covered those by 20,000
random cycles; equivalence holds with ``scan_en`` at 0 and leaves the scan
outputs out; power leaves glitch power out and comes from a simulation
without cell delays; drop and timing use the kit's SRAM views as given. The
power figure holds for the workload run, which enables harmonics 2 to 40;
the testbench is locked for this release, so the gates are checked at the
ports only.
