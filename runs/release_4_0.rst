Release 4.0
===========

Release 4.0 is the block's 144 MHz speed grade, signed off beside 115.2 MHz
with release 3.1's RTL, outline and pins. One netlist and one layout are
signed off in ``func`` (clk_smp 8.68 ns), ``func_144`` (clk_smp 6.944 ns) and
``shift``, at the slow and fast corners, in one run of
``signoff/pkda.toml``. No RTL changed. The release commit is
78f9f6b. In a fresh clone of it, with an empty build folder, these ran
one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"    # 40 min 58 s
   signoff run signoff/pkda.toml --release -j 8             # 16 min 28 s
   make check_fail                                          # 21 min 58 s

``make signoff`` synthesized the RTL at 6.944 ns, ran every layout step,
streamed the GDS, wrote and read back the hand-off views, ran the sign-off
command on ``signoff/pkda.toml`` and then every own check, release 3.1's
rebuild among them. Every check passed in that one run:

.. code-block:: text

   make signoff, sign-off command (some lines):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    9 of 9 items passed, 188 s
   PASS  slack        57 of 57 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  bench        16 of 16 items passed, 456 s
   PASS  clocks       21 of 21 items passed, 456 s
   PASS  lvs          13 of 13 items passed, 584 s
   PASS  power        4 of 4 items passed, 807 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pkda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
   power_table: PASS (power_table: PASS, 20.081 mW in 14 groups, 0.51% not attributed)
   equivalence: PASS (eqcheck: PASS)
   spare_distance: PASS (spare_distance: PASS farthest 145.1 um, limit 150 um)
   realtime_unit: PASS (realtime: PASS, 1011120 outputs and 4044523 other checks)
   regs_unit: PASS (regs_unit: PASS, 600 cases at 8.680 ns and 651 cases at 6.944 ns)
   macro_access: PASS (macro_access: PASS corrected total 22.3316 mW (at most 23.0 mW), 4 keys agree with the count)
   bench_grade: PASS (bench_grade: PASS, 12 of 12 runs at 6.944 ns)
   release_3_1: PASS (release_3_1: PASS, release 3.1's final DEF and the same abstract)

``--record`` wrote the figures to runs/signoff.csv, and the ``--release``
run compared them and passed the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        57 of 57 items passed, 387 s
   PASS  bench        16 of 16 items passed, 427 s
   PASS  power        4 of 4 items passed, 468 s
   PASS  crossings    9 of 9 items passed, 494 s
   PASS  clocks       21 of 21 items passed, 550 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pkda: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make check_fail`` on the same build ended with ``check_fail: 40 passed, 0
failed`` in 21 min 58 s. The netlist case, which builds the testbench on a
copy of the final netlist with two DAC bits swapped, took about 9 minutes
of that:

.. code-block:: text

   check_fail: bad_regs_unit failed as it must (bad_regs_unit: FAIL (regs_unit: FAIL, 1229 of 257757 checks failed at 8.680 ns, ...
   check_fail: bad_bench_grade_netlist failed as it must (bad_bench_grade_netlist: FAIL (bench_grade: FAIL, 1 of 1 runs failed at 6.944 ns: test=realtime))
   check_fail: 40 passed, 0 failed

CI ran on another fresh clone of the release commit, through ``.ci/run``
with an empty home folder, and ended with ``ci: 10 passed, 0 failed`` in
8 min 31 s: the lock, the function group, the unit testbenches of the
real-time path and of the register port, the grade check at 6.944 ns, the
access count's small case and its six bad inputs, the flow through placement
(at 6.944 ns), its equivalence proof, the early sign-off, the placement
checks and the floorplan check.

The flow for two grades
-----------------------

The trial of the grade (runs/grade_144_trial.rst) had shown that release
3.1's RTL built for 6.944 ns meets every timing item in ``func``,
``func_144`` and ``shift``, so no RTL change was planned. The flow now takes
``SMP_PERIOD=6.944`` by default for synthesis and for every layout step
(commit ceaaebb). The single-mode steps, placement and the clock tree among
them, read the functional constraints at 6.944 ns. Where a step times every
mode (the clock tree's repairs, routing's hold repairs and the timing ECO),
``flow/design.tcl`` now defines three modes: ``func`` at 8.68 ns,
``func_144`` at 6.944 ns and ``shift``. Each has a scene for each corner,
reads the functional constraints at its own period and keeps the SRAM clock
pins' extra hold margin. The bounded paths (``rst_smp_n`` at one clk_smp
period, the register port at half a clk_q period) and the port budgets give
other hold figures at each period, which is why ``func`` stays a mode of its
own. With ``SMP_PERIOD=8.68`` the flow times ``func`` and ``shift`` alone, as
release 3.1 did.

The first build of this flow (2 min 46 s to the final database at 8
threads) met every sign-off timing item at once. ``signoff run --only
timing`` on it gave 57 of 57 slack items, setup +0.273 ns on the DAC outputs
and +0.386 ns on the registers in ``func_144``, hold +0.066 ns in every mode.
That layout is the release layout. The release run's final DEF has the same
SHA-256 as that first build's (c0c4cdf5...).

The configuration gained the ``func_144`` mode with its clocks (setup
uncertainty 0.209, 0.417, 0.834 and 1.2 ns, hold 0.05 ns), its port budgets
(``adc_*`` 3.5 ns in, ``dac_*`` 4.3 ns out, ``cfg_*`` 20 ns each way) and
``func_144`` in both crossing entries that name ``func``. The trial's own
configuration, ``signoff/pkda_grade_144.toml``, was removed, and no run
depends on it.

Function before the layout
--------------------------

The ``harmonics`` run that failed with ``+seed=3`` and a random start was
traced before the layout was built (runs/harmonics_top_range.rst). The
random start plays no part, and the RTL's lag error equals the analysis
model's bit for bit on every frame. The specified coefficient sets depart
from an ideal delay near the top of the band, which the testbench's loop
check does not expect. No RTL changed. The Harmonic analyzer chapter now
gives the range that steers (review row K9), and the testbench change is
kept with the record, not applied, since release 4.0 keeps release 3.1's
testbench. The failing runs stay open.

``make regs_unit`` (review row K8) cuts a ``TARGET_LAG`` write, a ``COMMAND``
write, a ``TARGET_LAG`` read and a ``MEM_DATA`` read with ``rst_smp_n`` at
every clk_smp edge from C0 to past ``cfg_ack``, in four quarters of the
clk_cfg phase, and checks the Interface chapter's outcome for each:

.. code-block:: text

   regs_unit: access ran twice with resets up to 70.440 ns after the access edge, the acknowledge was taken with resets from 44.400 ns
   regs_unit: 8.68 ns passed, 600 cases at 8.680 ns (write 133, command 134, read 133, window read 200), 110 ran twice, 268277 checks
   regs_unit: access ran twice with resets up to 56.552 ns after the access edge, the acknowledge was taken with resets from 35.720 ns
   regs_unit: 6.944 ns passed, 651 cases at 6.944 ns (write 147, command 147, read 147, window read 210), 113 ran twice, 271284 checks
   regs_unit: PASS, 600 cases at 8.680 ns and 651 cases at 6.944 ns

``bad_regs_unit``, a copy whose port side acknowledges in reset, fails
(1,229 of 257,757 checks at 8.68 ns). The run showed the Interface chapter's
window stated too loosely: the access runs twice only when the reset falls
between the access edge and the clk_cfg edge that takes the acknowledge,
and a transfer already taken still gets ``cfg_ack`` up to two clk_cfg
cycles into the reset. The chapter now says so.

Against release 3.1
-------------------

Release 3.1's figures at 115.2 MHz are those of runs/release_3_1.rst, and at
144 MHz those of trial run 1 (runs/grade_144_trial.rst), which timed release
3.1's routed layout in ``func_144``. The timing classes of both layouts come
from ``make class_paths`` on sign-off's parasitics of each layout (release
3.1's from the trial's run, ``SIGNOFF_OUT`` set to it).

Worst slack of each group of classes, in ns, setup at the slow corner and
hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class (corner)
     - 3.1 at 115.2 MHz
     - 4.0 at 115.2 MHz
     - 3.1 at 144 MHz
     - 4.0 at 144 MHz
   * - setup, clk_smp register to register (slow)
     - +1.562
     - +2.215
     - -0.122
     - +0.531
   * - setup, clk_half register to register (slow)
     - +2.884
     - +3.752
     - -0.484
     - +0.384
   * - setup, clk_q register to register (slow)
     - +17.661
     - +19.825
     - +10.925
     - +13.089
   * - setup, delay memory read (clk_smp memory to register) (slow)
     - +2.512
     - +2.127
     - +0.828
     - +0.443
   * - setup, crossings among clk_smp, clk_half and clk_q (slow)
     - +4.597
     - +5.868
     - +2.026
     - +2.635
   * - setup, lockup latch to scan input (slow)
     - +2.057
     - +1.842
     - +1.241
     - +1.026
   * - setup, ADC inputs (3.5 ns) (slow)
     - +3.390
     - +3.357
     - +1.706
     - +1.673
   * - setup, DAC outputs (4.3 ns) (slow)
     - +1.552
     - +1.927
     - -0.132
     - +0.243
   * - setup, register port (bounded) (slow)
     - +11.752
     - +12.049
     - +8.280
     - +8.577
   * - hold, register to memory pin (fast)
     - +0.040
     - +0.067
     - +0.040
     - +0.067
   * - hold, register to register (fast)
     - +0.079
     - +0.083
     - +0.079
     - +0.083
   * - hold, ADC inputs (fast)
     - +0.082
     - +0.074
     - +0.082
     - +0.074
   * - hold, DAC outputs (fast)
     - +0.341
     - +0.427
     - +0.341
     - +0.427
   * - hold, register port (fast)
     - +0.114
     - +0.162
     - +0.114
     - +0.162

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - cells from synthesis
     - 33,456 (at 8.68 ns)
     - 33,836 (at 6.944 ns)
   * - placed cells, spares
     - 41,734, 793 spares in 61 clusters
     - 42,254, 780 spares in 60 clusters
   * - utilization at placement without / with the spares
     - 51.75% / 52.68%
     - 51.99% / 52.90%
   * - insertion delay, slow, min / mean / max: clk_smp; clk_half; clk_q;
       clk_cfg
     - 2.637 / 2.702 / 2.726; 2.633 / 2.707 / 2.759; 2.633 / 2.705 /
       2.743; 2.702 / 2.708 / 2.713 ns
     - 2.637 / 2.703 / 2.737; 2.640 / 2.705 / 2.770; 2.589 / 2.707 /
       2.786; 2.708 / 2.716 / 2.719 ns
   * - skew in a domain, slow / fast
     - 0.126 / 0.099 ns
     - 0.197 / 0.103 ns
   * - skew on crossings, derated, slow / fast
     - 0.317 / 0.177 ns
     - 0.331 / 0.156 ns
   * - power counted at 115.2 MHz (analysis without the keys)
     - 22.196 mW (19.945 mW)
     - 22.332 mW (20.081 mW)
   * - power at 144 MHz, derived
     - 27.72 mW
     - 27.89 mW
   * - power at 144 MHz, analysed at 6.944 ns (115.2 MHz keys; with a
       quarter more of them)
     - not run
     - 27.317 mW (27.879 mW)
   * - static drop VSS / VDD at 115.2 MHz
     - 1.73 / 1.45 mV
     - 2.22 / 0.98 mV
   * - static drop VSS / VDD at 144 MHz
     - not run
     - 2.78 / 1.22 mV (0.232% / 0.102%), analysed

The clk_q tree's earliest sink is 2.589 ns, a gated group of the analyzer's
settings, against release 3.1's 2.633 ns. The rule for the divided clocks is
at most 3.2 ns and matched to clk_smp within the domain and crossing skews,
which hold. The ``macro_mw`` keys agree with the count on release 4.0's
layout (``make macro_access``: 22.3316 mW corrected, 4 keys agree), so they
stay release 3.1's. Power at 115.2 MHz rose by 0.136 mW with the netlist that
synthesis maps and the repairs size for the shorter period, within the goal
of 23.0 mW. The derived 144 MHz figure is 1.25 times everything but leakage
(0.009 mW) and the clk_cfg domain (0.097 mW), and it lies within the bound of
28.75 mW that the base goal's energy per sample allows at 144 MHz. The
analysed figure comes from ``signoff run signoff/pkda_power_144.toml --only
power,ir`` with an ``--out`` of its own, which runs the workload at 6.944 ns
and analyses it in ``func_144``. Its ``macro_mw`` keys are the ones counted
at 115.2 MHz, since an including configuration cannot set them again, so the
analysed figure lacks a quarter of the keys' 2.251 mW.

Worst path of each class at 144 MHz
-----------------------------------

``make class_paths`` sorts every endpoint's worst path by check, launch and
capture clock and the kind of start and end. These are the setup classes of
``func_144`` at the slow corner with less than 2 ns of slack, and the worst
hold classes at the fast corner, on the release layout:

.. list-table::
   :header-rows: 1

   * - Check, clocks, start to end
     - Slack (ns)
     - Ends
     - Worst path
   * - output setup, clk_smp to clk_smp, reg to dac
     - +0.243
     - 16
     - ``u_realtime.u_interp.dac_data[12]$_DFF_PN0_/Q`` to ``dac_data[12]``
   * - setup, clk_half to clk_half, reg to reg
     - +0.384
     - 1398
     - ``u_correlator.u_dft.windowed[3]$_DFF_P_/Q`` to ``u_correlator.u_dft.product_im[46]$_DFF_P_/D``
   * - setup, clk_smp to clk_smp, memory to reg
     - +0.443
     - 28
     - ``u_realtime.u_delay_line.u_delay_mem.u_macro/B_DOUT[28]`` to ``u_realtime.u_delay_line.word_even[13]$_DFF_PN0_/D``
   * - setup, clk_smp to clk_smp, reg to reg
     - +0.531
     - 1184
     - ``u_realtime.u_delay_line.tap_pair$_DFF_PN0_/Q`` to ``u_realtime.u_interp.partial_low[1][21]$_DFF_PN0_/D``
   * - setup, clk_smp to clk_smp, lockup to scan_d
     - +1.026
     - 3
     - ``scan_lockup_2/Q`` to ``u_realtime.u_interp.coef[6]$_DFF_PN0_/SCD``
   * - setup, clk_smp to clk_half, lockup to scan_d
     - +1.505
     - 1
     - ``scan_lockup_3/Q`` to ``u_correlator.u_dft.tag7[2]$_DFF_PN0_/SCD``
   * - setup, clk_smp to clk_smp, adc to reg
     - +1.673
     - 38
     - ``adc_turn`` to ``u_realtime.u_input.turn_position[4]$_DFF_PN1_/D``

Hold by class
-------------

Each hold class has the same slack in ``func`` and ``func_144``, since a
hold check does not depend on the period and the port budgets' minimum delays
are 0 ns at both grades. The classes of the lockup latches differ, because
a latch that opens on the falling clk_smp edge is held against half a
period. The flow gives the SRAM clock pins more hold uncertainty than the
constraints' 0.05 ns during its repairs, and the memories' data pins keep
+0.067 ns at the fast corner, the worst hold class of the layout, and
+0.226 ns at the slow corner. Slacks in ns, fast corner, with the slow
corner's in parentheses:

.. list-table::
   :header-rows: 1

   * - Hold class, fast corner
     - func
     - func_144
     - shift
     - Worst path in func_144 (shift for shift-only classes)
   * - hold, reg to memory
     - +0.067 (slow +0.226)
     - +0.067 (slow +0.226)
     - +0.067 (slow +0.226)
     - ``u_analyzer.store_data[28]$_DFF_PN0_/Q`` to ``u_analyzer.u_harm_store.u_macro/A_DIN[28]``
   * - hold, adc to reg
     - +0.074 (slow +0.242)
     - +0.074 (slow +0.242)
     - none
     - ``adc_pu_data[11]`` to ``u_realtime.u_input.pu_sample[11]$_DFF_PN0_/D``
   * - hold, reg to reg
     - +0.083 (slow +0.272)
     - +0.083 (slow +0.272)
     - +0.083 (slow +0.272)
     - ``u_bridge.u_ready_sync.first_stage$_DFF_PN0_/Q`` to ``u_bridge.u_ready_sync.second_stage$_DFF_PN0_/D``
   * - hold, reg to lockup
     - +0.122 (slow +0.376)
     - +0.122 (slow +0.376)
     - +0.122 (slow +0.376)
     - ``u_analyzer.error_value[15]$_DFF_PN0_/Q`` to ``scan_lockup_21/D``
   * - hold, reg to scan_d
     - +0.131 (slow +0.412)
     - +0.131 (slow +0.412)
     - +0.131 (slow +0.412)
     - ``u_correlator.u_banks.low_sum[32]$_DFF_P_/Q`` to ``u_correlator.u_banks.low_sum[31]$_DFF_P_/SCD``
   * - hold, scan to scan_d
     - none
     - none
     - +0.149 (slow +0.440)
     - ``scan_in[7]`` to ``u_analyzer.u_divider.remainder[14]$_DFFE_PN0P_/SCD``
   * - hold, cfg to reg
     - +0.162 (slow +0.568)
     - +0.162 (slow +0.568)
     - none
     - ``cfg_addr[4]`` to ``u_bridge.hold_addr[4]$_DFFE_PP_/D``
   * - output hold, reg to cfg
     - +0.338 (slow +0.958)
     - +0.338 (slow +0.958)
     - +0.229 (slow +0.669)
     - ``u_bridge.cfg_rdata[7]$_DFFE_PN0P_/Q`` to ``cfg_rdata[7]``
   * - output hold, reg to scan
     - none
     - none
     - +0.265 (slow +0.668)
     - ``u_correlator.u_banks.mem_rdata[10]$_DFF_PN0_/Q`` to ``scan_out[3]``
   * - output hold, reg to dac
     - +0.427 (slow +1.268)
     - +0.427 (slow +1.268)
     - +0.304 (slow +1.025)
     - ``u_realtime.u_interp.dac_data[10]$_DFF_PN0_/Q`` to ``dac_data[10]``
   * - hold, reg to gate
     - +0.372 (slow +1.077)
     - +0.372 (slow +1.077)
     - +0.372 (slow +1.077)
     - ``u_correlator.u_lag_mac.tag5[2]$_DFF_PN0_/Q`` to ``u_correlator.u_lag_mac.u_mac_cycles_gate.u_cell/GATE``
   * - hold, memory to reg
     - +1.694 (slow +4.821)
     - +1.694 (slow +4.821)
     - +1.694 (slow +4.821)
     - ``u_correlator.u_banks.gen_bank[2].u_bank.u_macro/A_DOUT[16]`` to ``u_correlator.u_banks.bank_word[2][16]$_DFF_P_/D``
   * - hold, lockup to scan_d
     - +4.464 (slow +4.970)
     - +3.596 (slow +4.102)
     - +25.012 (slow +25.221)
     - ``scan_lockup_0/Q`` to ``u_correlator.u_snapshot.pu_word[13]$_DFF_P_/SCD``

Pins, abstract and release 3.1
------------------------------

``make release_3_1`` builds the RTL with ``SMP_PERIOD=8.68`` in
``build/pkda_3_1`` and compares. In the release run:

.. code-block:: text

   release_3_1: final DEF build/pkda_3_1/final.def has release 3.1's sha256 10ff0d078189764898970205973132cd9ed1dc8bd26e74323cfada72197e2212
   release_3_1: abstract, reference build/pkda_3_1/views/pkda.lef: pkda, 112 pins
   release_3_1: abstract, candidate build/pkda/views/pkda.lef: pkda, 112 pins
   release_3_1: abstract, size 1693.44 x 1058.4 um, class BLOCK
   release_3_1: abstract, pins: 112 names, 166 rectangles on Metal2, Metal3, TopMetal1, 112 with the reference's shapes
   release_3_1: abstract, obstruction Metal3: 51 rectangles, 1702642.1 um2, reference 51 rectangles, 1702642.1 um2, same
   release_3_1: abstract, obstruction OVERLAP: 2 rectangles, 1702669.2 um2, reference 2 rectangles, 1702669.2 um2, same
   release_3_1: abstract, obstruction TopMetal1: 18 rectangles, 88.6 um2, reference 18 rectangles, 88.6 um2, same
   release_3_1: abstract, antenna figures differ on 100 pins (routing inside the block, not compared)
   release_3_1: abstract, PASS, same outline, pins and obstructions
   release_3_1: PASS, release 3.1's final DEF and the same abstract

So the tree of release 4.0 still builds release 3.1's layout, and the two
abstracts have the same size, the same 112 pins with the same layers and
rectangles, and the same obstructions on every layer. Only the antenna
figures of 100 pins differ, since the wires behind them are routed again.
``bad_release_3_1_def`` (release 4.0's DEF in place of 3.1's) and
``bad_release_3_1_pin`` (``adc_turn`` moved 10 um) fail by their verdicts.

Testbench on the final netlist at 6.944 ns
------------------------------------------

``make bench_grade_netlist`` builds the locked testbench with the kit's
cell and memory models on a copy of the final netlist (``scripts/bench_grade.py
--netlist``) and runs the twelve entries at 6.944 ns. Verilator updates a
kit flip-flop in the same step as its clock edge, so the copy delays every
state output by 10 ps (1 ps where a register drives a clock, the dividers),
and it drives the delayed input copies that only a recovery check names. A
run simulates about 1.35 us a second, some 500 times slower than the RTL, so
the twelve runs take hours and run outside ``make signoff``, once for this
release, on the release layout's netlist (final DEF c0c4cdf5...). The
build took 236 s.

All 12 runs finished, and 11 of them passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time
   * - ``+test=workload``
     - BENCH PASS
     - 6ms
     - 77 min
   * - ``+test=realtime``
     - BENCH PASS
     - 352us
     - 4 min
   * - ``+test=far``
     - BENCH PASS
     - 10ms
     - 120 min
   * - ``+test=step``
     - BENCH PASS
     - 5ms
     - 65 min
   * - ``+test=markers``
     - BENCH PASS
     - 7ms
     - 84 min
   * - ``+test=harmonics``
     - BENCH PASS
     - 5ms
     - 63 min
   * - ``+test=memwin``
     - BENCH PASS
     - 3ms
     - 31 min
   * - ``+test=integrate``
     - BENCH PASS
     - 5ms
     - 54 min
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - BENCH PASS
     - 3ms
     - 32 min
   * - ``+test=regs``
     - BENCH FAIL: 14 checks failed in test regs
     - 12ms
     - 133 min
   * - ``+test=resets +seed=2``
     - BENCH PASS
     - 3ms
     - 32 min
   * - ``+test=realtime +seed=2 +verilator+rand+reset+2``
     - BENCH PASS
     - 349us
     - 4 min

``regs`` fails on the netlist with 14 checks, every one of them the time at
which ``cfg_ack`` rose after an aimed write, for example::

   1640.224 us  FAIL DELAY_SET write at U: cfg_ack rose 140.5 ns after the aimed access edge, the port timing gives 140.5 ns

The testbench holds that rise to the predicted ``clk_cfg`` edge within 1 ps
(``TIME_PRECISION_NS``), and the netlist copy delays every state output,
``cfg_ack``'s register among them, by 10 ps. Each failing rise prints equal
to the prediction at 0.1 ns, so the offset is below 0.1 ns, which fits the
inserted delay and not a cycle slip of the design. This was read from the
log and the testbench, not shown by a second run with a smaller delay,
which would take another 2.2 hours. The run stays listed as failing. The
RTL passes the same run at 6.944 ns (``make bench_grade``), and the sign-off
command's gate-level runs at 8.68 ns, without delays, pass on the same
netlist.

What was not run
----------------

A first ``make signoff`` of the release commit ran in a clone outside the
project's parent folder, where the sign-off command found no lock to compare
(``N/A lock``) and passed the other 28 checks with the same final DEF. The
run above was made again in a clone beside the lock, and its lock check
passed.

- ``regs`` on the final netlist at 6.944 ns fails on the 1 ps window of
  ``cfg_ack`` against the netlist copy's 10 ps state delays. The cause is
  read from the log, not shown by a run.
- The ``harmonics`` runs that fail at the top of the range (``+seed=3`` and
  four more seeds) stay failing, since the testbench is release 3.1's (review
  row K9, runs/harmonics_top_range.rst).
- The access count runs at 8.68 ns only. At 144 MHz power is derived, and
  analysed with the access keys counted at 115.2 MHz.
- The register port unit testbench runs on the RTL only and cuts accesses
  with ``rst_smp_n`` alone, with 20-cycle resets.
- The timing classes come from the project's own timer on sign-off's
  parasitics. On the port paths they differ a little from the sign-off
  command's own figures (DAC outputs +0.243 against +0.273 ns in
  ``func_144``), and the table gives the sign-off command's where it names
  sign-off slack.
- Release 3.1's timing classes at 115.2 MHz were taken on the parasitics of
  the trial's sign-off run of that layout, not of release 3.1's own release
  run.
- The capture patterns were not generated again from release 4.0's netlist
  and chain file, and no chip-level placement of the process monitor against
  the OVERLAP outline was run.
