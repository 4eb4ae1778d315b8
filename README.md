# Pickup-to-kicker delay aligner

`pkda` is the delay aligner of one cooling plane of a stochastic cooling
processor, in IHP SG13G2 at 115.2 MHz and at 144 MHz (slow corner, 1.08 V, 125 C). It delays
the 14-bit pickup stream through a two-port 256x32 delay memory of sample
pairs and an 8-tap, 16-phase polyphase interpolator to the 16-bit kicker DAC, and it measures the
pickup-to-kicker lag itself: eight lag multiply-accumulators correlate
snapshots of both streams over 256 lags, a DFT and a harmonic analyzer fit the
cross-spectrum phase slope over up to 127 revolution harmonics, and the loop
steers the delay toward the target set through the register port. The chip
carries two copies.

This is **release 4.1**, which mends two faults of the register-visible
behaviour of release 4.0 in the RTL and lays the block out again with
release 4.0's flow, outline and pins. `STATUS` bit 0 now reads 0 from the
port's first cycle after a reset of `rst_cfg_n` alone, since the synchronizer
that brings the processing reset to `clk_cfg` keeps sampling through the port
reset (Clocks and resets, Resets). A `DELAY_SET` write of the value in force,
or an applied update with a zero step, no longer restarts the settling time,
so the next capture is requested as the Harmonic analyzer chapter's Frame
section states. The `resets` and `step` bench runs carry a case for each,
which fails on release 4.0's RTL and passes on this one. One netlist and one
layout are signed off in three modes, `func` (clk_smp 8.68 ns), `func_144`
(clk_smp 6.944 ns, clk_half 13.888 ns, clk_q 27.776 ns, clk_cfg still
40 ns) and `shift`, at the slow and fast corners, in one run of
`signoff/pkda.toml`. The abstract has release 4.0's outline, 112 pins and
obstructions.

Release commit: 9421049. In a fresh clone of it with an empty build
folder, `make signoff` rebuilt everything and ended in **SIGNOFF PASS** on
`signoff/pkda.toml` with every own check passing in the same run
(43 min 10 s), and `signoff run signoff/pkda.toml --release` on the same
build passed the release bars (19 min 5 s), and `make check_fail` showed
each of the 38 bad inputs failing its check (22 min 10 s). CI (`make ci`
through `.ci/run`)
passed on a fresh clone with an empty home folder in 10 min 26 s (10 parts).
The run is recorded in [runs/release_4_1.rst](runs/release_4_1.rst), with
the figures of release 4.0 beside those of release 4.1, and every figure
below comes from it unless it names another run.

The earlier releases stay buildable from their commits: **release 4.0**,
commit 78f9f6b (the 144 MHz grade beside 115.2 MHz with release 3.1's RTL),
recorded in [runs/release_4_0.rst](runs/release_4_0.rst); `make release_3_1`,
which rebuilds release 3.1's layout with `SMP_PERIOD=8.68` and compares it,
holds only with release 3.1's RTL and runs at commit f5285ab; **release 3.1**,
commit 46092bb (memory accesses counted, power recovered to 22.196 mW),
recorded in [runs/release_3_1.rst](runs/release_3_1.rst); **release 3.0**,
commit 0219652 (the two-port 256x32 delay memory of sample pairs, new
outline), recorded in [runs/release_3_0.rst](runs/release_3_0.rst);
**release 2.1**, commit 6f99f1d (offset binary output as a metal-only ECO on
release 2.0's layout; its ECO stage, patch and configuration run at that
commit), recorded in [runs/release_2_1.rst](runs/release_2_1.rst); **release
2.0**, commit fcd033d (the full build with the step limit, scan on every
register and the spare cells), recorded in
[runs/release_2_0.rst](runs/release_2_0.rst); **release 1.2**, commit
12ed6ae (the step limit as an ECO on release 1.1's layout; its ECO stage runs
at that commit), recorded in [runs/release_1_2.rst](runs/release_1_2.rst);
**release 1.1**, commit 18bd260 (clock gating), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst); and **release 1.0**, commit
11c0add, recorded in [runs/release_1_0.rst](runs/release_1_0.rst). Releases
3.1, 4.0 and 4.1 count the memories' accesses in their power figure. The
earlier figures come from the uncounted analysis (3.0: 21.597 mW, 2.1:
22.568, 2.0: 22.556, 1.2: 22.743, 1.1: 22.685, 1.0: 28.231 mW). Counted,
release 3.0 draws 23.764 mW and release 2.1 23.046 mW, both over the goal.
The others were not counted.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 4.1, 1693.44 x 1058.40 um, with
the keep-out at the south-west corner, the 256x32 delay memory along the south
edge east of it, the two snapshot buffers on the west side, the four
accumulator banks in the north-east and the harmonic store above the south
band. `make picture` draws it from the final DEF, and `make spare_picture`
draws the spare clusters ([doc/layout_spares.png](doc/layout_spares.png)).

## Targets and results

Every figure below comes from the release run of commit 9421049. Slack
is the sign-off command's, and the timing classes come from `make
class_paths` on sign-off's parasitics of the same layout. The release 4.0
figures stand in [runs/release_4_1.rst](runs/release_4_1.rst) beside these.

| Target (specification) | 115.2 MHz (`func`) | 144 MHz (`func_144`) | Measured by |
| --- | --- | --- | --- |
| Setup at slow, 1.08 V, 125 C, slow and fast corners | +1.956 ns slow (lockup latch to scan input), +3.130 ns fast | +0.413 ns slow (DAC outputs), registers +0.496 ns (interpolator coefficient to partial product on clk_smp), +1.688 ns fast | sign-off slack; `make class_paths` |
| Hold, 50 ps uncertainty, SRAM pins with the flow's extra margin | +0.062 ns fast (delay memory `A_DIN`), +0.191 ns slow | +0.062 ns fast, +0.191 ns slow (same paths) | sign-off slack |
| Shift mode at 20 MHz | setup +21.277 / +22.704 ns, hold +0.191 / +0.048 ns (slow / fast; fast on `scan_in[4]`) | (one shift mode) | sign-off slack |
| Delay memory read path (access up to 5.57 ns in the macro's slow table) | +2.334 ns setup (slow) | +0.650 ns setup (slow) | `make class_paths` |
| Setup uncertainty 3% of each period, hold 50 ps | 0.261 / 0.521 / 1.042 / 1.2 ns | 0.209 / 0.417 / 0.834 / 1.2 ns | sign-off sdc |
| ADC inputs 3.5 ns, DAC outputs 4.3 ns, register port 20 ns | ADC +3.295 ns, DAC +2.097 ns (slow) | ADC +1.611 ns, DAC +0.413 ns (slow) | sign-off slack, `make class_paths` |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow) | clk_smp 2.636 / 2.705 / 2.723 ns, clk_cfg 2.699 / 2.709 / 2.718 ns (min / mean / max) | the same tree | `make clock_report_slow`, `_slow_144` |
| Insertion delay of clk_half and clk_q at most 3.2 ns | clk_half 2.634 / 2.703 / 2.821 ns, clk_q 2.633 / 2.706 / 2.829 ns | the same tree | `make clock_report_slow`, `_slow_144` |
| Skew within a domain at most 0.6 ns | at most 0.196 ns (clk_q) slow, 0.110 ns fast | the same | `make clock_report_*` |
| Skew on crossings at most 0.5 ns with 5% derate, slow and fast | 0.394 ns (clk_half to clk_q) slow, 0.183 ns fast | 0.394 / 0.183 ns | `make clock_report_*`, `_144` |
| Clock slew at every tree pin | 91 ps worst | 91 ps worst | sign-off clocks |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and netlist simulation | (cycle counts are the same) | `make clock_phase_rtl`, `_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | 13 cycles | bench figure `adc_to_dac_cycles`, `make bench_grade` |
| One update per 33,000 quarter-rate cycles; snapshot 65,536 half-rate cycles over the lag-MAC count | 33,000; 8,192 cycles at 8 lag MACs | the same counts | bench figures |
| About 31,000 cells (sign-off ceiling 46,500 synthesized cells, 1.5 x the specification's 31,000) | 33,694 cells from synthesis at 6.944 ns, 32,078 of them counted by the size check (buffers and ties aside), 42,097 placed with 741 spares | one netlist | sign-off size, placement |
| Utilization 50.5% to 53.5% with the spares | 51.88% without the spares, 52.75% with them | one layout | `make utilization`, `flow_check` |
| Power at most 23.0 mW on the workload run, memory accesses counted | 22.212 mW counted at the typical corner (19.961 mW in the analysis without the access keys) | 27.74 mW derived (bound 28.75 mW); 27.166 mW analysed at 6.944 ns with the 115.2 MHz keys, 27.729 mW with a quarter more of them | sign-off power and goals, `make macro_access`; `signoff/pkda_power_144.toml` |
| Static IR drop 3% per rail | 0.162% (1.94 mV, VSS), 0.078% (0.93 mV, VDD) | 0.202% (2.42 mV, VSS), 0.097% (1.17 mV, VDD), analysed | sign-off ir |
| Outline frozen at 1693.44 x 1058.40 um; keep-out empty below TopMetal1; pins as release 4.0 | die 1,792,337 um2 (the goal); abstract equal to release 4.0's in outline, 112 pins and every obstruction (compared once) | one abstract | sign-off goals, `make layout_rules`, `scripts/compare_lef.py` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | one layout | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains of 529 to 531 flops, 37 lockup latches, shifted on the final netlist | - | `make scan_shift` |
| Spare cells within 150 um of every functional cell | 145.3 um, 57 clusters | - | `make spare_distance` |
| Testbench | 12 of 12 runs; coverage 98.5% of lines and 97.5% of branches; mutants 28 of 30 and 16 of 20 | 12 of 12 runs on the RTL; the final netlist was not simulated at 6.944 ns in this release | sign-off bench, coverage, mutants; `make bench_grade` |
| Register port against resets (review row K8) | 600 cases | 651 cases | `make regs_unit` |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, `pkda_func.sdc`, `pkda_func_144.sdc`, `pkda_shift.sdc` and the chain order, each model timed against the netlist in both functional modes | | `make views_check` |
| Netlist equal to the RTL | the final netlist proved equal to the RTL | | sign-off equiv and rtl, `make equivalence` |

## What is closed and what is open

Closed: every check of the sign-off command on `signoff/pkda.toml` in `func`,
`func_144` and `shift` at the slow, typical and fast corners (SIGNOFF PASS),
the release bars, the goals (23.0 mW power at 115.2 MHz with the counted
memory accesses, the frozen outline, the bench figures) and every own check
that `make signoff` runs, in one run. Nothing is pending, and
`signoff/pending` does not exist.

Open:

- The `harmonics` run fails with `+seed=3` at 8.68 ns, with or without a
  random start (a lag error of -8 where +2 within 8 is expected, at
  harmonics 126 and 127), and so do seeds 2 and 11 at 8.68 ns and 7 and 12
  at 6.944 ns. None is one of the twelve bench runs. The fault is the
  testbench's: its loop check expects an ideal delay, where the specified
  coefficient sets depart from it by up to 105 sixteenths over harmonics 126
  and 127. This release takes only the two mends, so the testbench's loop
  check stays as it was. The change that it needs is kept with the record
  ([runs/harmonics_top_range/tb_change.diff](runs/harmonics_top_range/tb_change.diff)):
  the loop check takes the delay of the frame's coefficient set fitted over
  the frame's harmonics, and the top-of-range case measures again at a fixed
  fine phase instead of checking that the loop converges there. A copy of
  the testbench with that change passed `harmonics` and `workload` at seeds
  1 to 12 with a random start at both periods.
- The final netlist of release 4.1 was not simulated at 6.944 ns (`make
  bench_grade_netlist` takes hours and runs outside `make signoff`; the
  sign-off command runs the bench on the netlists at 8.68 ns). On release
  4.0's netlist 11 of 12 runs passed there, and `regs` failed 14 checks, each
  a `cfg_ack` rise that the testbench holds to its predicted edge within 1 ps
  while the netlist copy delays every state output by 10 ps. That cause is
  read from the log and was not shown by a second run.
- Power is judged at 115.2 MHz. At 144 MHz the figure is derived (27.74 mW)
  and analysed with access keys counted at 115.2 MHz (27.166 mW, 27.729 mW
  with a quarter more of them), both within the 28.75 mW bound. No access
  count ran at 6.944 ns.
- The capture patterns must be generated again from release 4.1's netlist
  and chain file, since every chain's order changed. No chip-level placement
  of the process monitor against the abstract's OVERLAP outline was run.

Limits of the design and of its checks:

- Steer with a harmonic range whose last harmonic is 80 or below, or one
  that starts at a low harmonic (Harmonic analyzer, Harmonic range for
  steering). From about harmonic 90 an update can move the delay away from
  the target.
- The register port unit testbench cuts accesses with `rst_smp_n` alone, with
  20-cycle resets, on the RTL only.
- The delay memory's read register takes the macro's outputs at every edge
  and relies on them holding from one read to the next, as the kit's model
  does.
- The count runs on the RTL workload run, and at every make signoff the
  final netlist's workload run must give the same count at all 11 memory
  ports.
- Six mutants survive the sign-off command's mutant check, 2 of 30 over all
  modules and 4 of 20 in control logic, at the same sites as in release 3.1.
  None of them changes what the specification fixes at the ports, and the
  Verification chapter gives each argument.
- Synthesis infers no clock gate, since its tool takes no enable behind a
  clear that passes the reset synchronizers' test-mode bypass
  ([tools/README.rst](tools/README.rst)). The enable groups of 16 bits or
  more therefore have load gates in the RTL.
- The power figure holds for the workload run's 39 harmonics. At 127
  harmonics in steady operation the Integration chapter estimates about
  23.7 mW at 115.2 MHz, over the goal of 23.0 mW that the workload run
  meets.
- Sign-off timing and drop use the kit's SRAM views as given.
- The twelve bench runs took 50 s together in the release run's `make
  signoff` and 43 s in its `--release` run, over the 40 s that the sign-off
  command advises for its gate-level and mutant runs. It prints this as a
  note, not a failure. The settling case added about 5 s to the `step` run.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit testbenches of the real-time path and of the register port, the bench at 6.944 ns, the access count's small case and bad inputs, the flow through placement with the spares and scan chains, equivalence of the placed netlist with the RTL, the early sign-off, sign-off's placement checks and the floorplan check |
| `make gds` | synthesis and layout for the 144 MHz grade with both grades repaired (floorplan, scan swap, power grid, placement, spares, scan stitching, clock tree, routing, clock trim, timing ECO, finishing) and GDS into `build/pkda/` |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC for each of `func`, `func_144` and `shift`, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda.toml` and the project's own checks, and writes the worst-path reports |
| `signoff run signoff/pkda_power_144.toml --only power,ir --out DIR` | analyses power and drop with the workload at 6.944 ns in `func_144` |
| `make power_table` | splits the last sign-off run's power by unit, by clock, by memory and behind each clock gate, with each gate's idle fraction |
| `make macro_access` | counts every memory port's accesses at its own clock in the workload run, gives the corrected power by memory and holds the sign-off configuration's `macro_mw` keys to the count; `make macro_access_keys` prints the keys |
| `make realtime_unit` | runs the unit testbench of the real-time path |
| `make regs_unit` | runs the unit testbench of the register port at both periods |
| `make bench_grade` | runs the twelve bench runs at the 144 MHz grade, 6.944 ns (`GRADE_PERIOD_NS=8.68` for the other grade) |
| `make bench_grade_netlist` | runs the twelve bench runs at 6.944 ns on the final netlist (hours of CPU, outside `make signoff`) |
| `make release_3_1` | at commit f5285ab only: builds release 3.1's layout with `SMP_PERIOD=8.68` in `build/pkda_3_1` and compares its final DEF and abstract (outside `make signoff` and CI) |
| `make class_paths` | sorts every endpoint's worst path into timing classes in `func`, `func_144` and `shift` at both corners |
| `make grade_paths_slow`, `_fast` | the same classes for one period that `SMP_PERIOD` gives |
| `make check_fail` | shows each of the project's own checks failing on its bad input |
| `make docs` | builds the documents, counting every warning as an error |

The project needs the `signoff` command of the machine, which is its sign-off.
Only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which holds everything that names them.
`build/` may be a link to a cache folder; CI and a release start from an empty
one.

The specification starts at [doc/specification.rst](doc/specification.rst).
The interface, the verification plan, the design review, the floorplan and
the integration notes sit beside it, and [runs/](runs/README.rst) keeps the
record of each run. The integration notes list the hand-off views and what
the chip top must provide.
