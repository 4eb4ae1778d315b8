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

This is **release 4.0**, the block's 144 MHz speed grade signed off beside
115.2 MHz with release 3.1's RTL, outline and pins. One netlist and one
layout are signed off in three modes, `func` (clk_smp 8.68 ns), `func_144`
(clk_smp 6.944 ns, clk_half 13.888 ns, clk_q 27.776 ns, clk_cfg still 40 ns)
and `shift`, at the slow and fast corners, in one run of `signoff/pkda.toml`.
The function, registers, memories and every cycle count are release 3.1's
(latency 13 edges, 8,192 clk_half cycles a snapshot, 33,000 clk_q cycles an
update), so the chip can take either grade without a change of its top
level. Synthesis and every layout step now build for 6.944 ns, and the
repairs time `func`, `func_144` and `shift` together, so hold is repaired in
every mode that sign-off times. `make SMP_PERIOD=8.68` in a folder of its
own still gives release 3.1's final DEF, and `make release_3_1` checks that
and the abstract in every `make signoff`.

Release commit: 78f9f6b. In a fresh clone of it with an empty build
folder, `make signoff` rebuilt everything and ended in **SIGNOFF PASS** on
`signoff/pkda.toml` with every own check passing in the same run
(40 min 58 s), and `signoff run signoff/pkda.toml --release` on the same
build passed the release bars (16 min 28 s). CI (`make ci` through `.ci/run`)
passed on a fresh clone of 78f9f6b with an empty home folder in 8 min 31 s (10 parts).
The run is recorded in [runs/release_4_0.rst](runs/release_4_0.rst), and
every figure below comes from it unless it names another run.

Two questions of function were settled before the layout. The `harmonics`
run that fails with `+seed=3` was traced: the RTL computes the specified lag error bit
for bit, and the testbench's loop check expects an ideal fractional delay
where the specified interpolator departs from it near the top of the band
([runs/harmonics_top_range.rst](runs/harmonics_top_range.rst), review row
K9). The Harmonic analyzer chapter now gives the harmonic range that steers.
A unit testbench of the register port (`make regs_unit`) cuts register
accesses with `rst_smp_n` at every clk_smp edge of the window of review row
K8 at both periods and checks the Interface chapter's outcome.

The earlier releases stay buildable from their commits: **release 3.1**,
commit 46092bb (memory accesses counted, power recovered to 22.196 mW),
recorded in [runs/release_3_1.rst](runs/release_3_1.rst); **release 3.0**,
commit 0219652 (the two-port 256x32 delay memory of sample pairs, new
outline), recorded in [runs/release_3_0.rst](runs/release_3_0.rst);
**release 2.1**, commit 6f99f1d (offset binary output as a metal-only ECO on
release 2.0's layout), recorded in [runs/release_2_1.rst](runs/release_2_1.rst);
**release 2.0**, commit fcd033d (the full build with the step limit, scan on
every register and the spare cells), recorded in
[runs/release_2_0.rst](runs/release_2_0.rst); **release 1.2**, commit 12ed6ae
(the step limit as an ECO on release 1.1's layout), recorded in
[runs/release_1_2.rst](runs/release_1_2.rst); **release 1.1**, commit 18bd260
(clock gating), recorded in [runs/release_1_1.rst](runs/release_1_1.rst); and
**release 1.0**, commit 11c0add, recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). Releases 3.1 and 4.0 count the
memories' accesses in their power figure. The earlier figures come from the
uncounted analysis (3.0: 21.597 mW, 2.1: 22.568, 2.0: 22.556, 1.2: 22.743,
1.1: 22.685, 1.0: 28.231 mW). Counted, release 3.0 draws 23.764 mW and
release 2.1 23.046 mW, both over the goal. The others were not counted.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 4.0, 1693.44 x 1058.40 um, with
the keep-out at the south-west corner, the 256x32 delay memory along the south
edge east of it, the two snapshot buffers on the west side, the four
accumulator banks in the north-east and the harmonic store above the south
band. `make picture` draws it from the final DEF, and `make spare_picture`
draws the spare clusters ([doc/layout_spares.png](doc/layout_spares.png)).

## Targets and results

Every figure below comes from the release run of commit 78f9f6b. Slack
is the sign-off command's, and the timing classes come from `make
class_paths` on sign-off's parasitics of the same layout.

| Target (specification) | 115.2 MHz (`func`) | 144 MHz (`func_144`) | Measured by |
| --- | --- | --- | --- |
| Setup at slow, 1.08 V, 125 C, slow and fast corners | +1.841 ns slow (lockup latch to scan input), +3.195 ns fast | +0.273 ns slow (DAC outputs), registers +0.386 ns (DFT product on clk_half), +1.636 ns fast | sign-off slack; `make class_paths` |
| Hold, 50 ps uncertainty, SRAM pins with the flow's extra margin | +0.066 ns fast (harmonic store `A_DIN`), +0.221 ns slow | +0.066 ns fast, +0.221 ns slow (same paths) | sign-off slack |
| Shift mode at 20 MHz | setup +20.789 / +22.513 ns, hold +0.221 / +0.066 ns (slow / fast) | (one shift mode) | sign-off slack |
| Delay memory read path (access up to 5.57 ns in the macro's slow table) | +2.127 ns setup (slow) | +0.443 ns setup (slow) | `make class_paths` |
| Setup uncertainty 3% of each period, hold 50 ps | 0.261 / 0.521 / 1.042 / 1.2 ns | 0.209 / 0.417 / 0.834 / 1.2 ns | sign-off sdc |
| ADC inputs 3.5 ns, DAC outputs 4.3 ns, register port 20 ns | ADC +3.357 ns, DAC +1.957 ns (slow) | ADC +1.673 ns, DAC +0.273 ns (slow) | sign-off slack, `make class_paths` |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow) | clk_smp 2.637 / 2.703 / 2.737 ns, clk_cfg 2.708 / 2.716 / 2.719 ns (min / mean / max) | the same tree | `make clock_report_slow`, `_slow_144` |
| Insertion delay of clk_half and clk_q at most 3.2 ns | clk_half 2.640 / 2.705 / 2.770 ns, clk_q 2.589 / 2.707 / 2.786 ns | the same tree | `make clock_report_slow`, `_slow_144` |
| Skew within a domain at most 0.6 ns | at most 0.197 ns (clk_q) slow, 0.103 ns fast | the same | `make clock_report_*` |
| Skew on crossings at most 0.5 ns with 5% derate, slow and fast | 0.331 ns (clk_half to clk_q) slow, 0.156 ns fast | 0.331 / 0.156 ns | `make clock_report_*`, `_144` |
| Clock slew at every tree pin | 92 ps worst | 92 ps worst | sign-off clocks |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and netlist simulation | (cycle counts are the same) | `make clock_phase_rtl`, `_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | 13 cycles | bench figure `adc_to_dac_cycles`, `make bench_grade` |
| One update per 33,000 quarter-rate cycles; snapshot 65,536 half-rate cycles over the lag-MAC count | 33,000; 8,192 cycles at 8 lag MACs | the same counts | bench figures |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | 33,836 cells from synthesis at 6.944 ns, 42,254 placed with 780 spares | one netlist | sign-off size, placement |
| Utilization 50.5% to 53.5% with the spares | 51.99% without the spares, 52.90% with them | one layout | `make utilization`, `flow_check` |
| Power at most 23.0 mW on the workload run, memory accesses counted | 22.332 mW counted at the typical corner (20.081 mW in the analysis without the access keys) | 27.89 mW derived (bound 28.75 mW); 27.317 mW analysed at 6.944 ns with the 115.2 MHz keys, 27.879 mW with a quarter more of them | sign-off power and goals, `make macro_access`; `signoff/pkda_power_144.toml` |
| Static IR drop 3% per rail | 0.185% (2.22 mV, VSS), 0.082% (0.98 mV, VDD) | 0.232% (2.78 mV, VSS), 0.102% (1.22 mV, VDD), analysed | sign-off ir |
| Outline frozen at 1693.44 x 1058.40 um; keep-out empty below TopMetal1; pins as release 3.1 | die 1,792,337 um2 (the limits' goal); abstract equal to release 3.1's in outline, 112 pins and every obstruction | one abstract | sign-off goals, `make layout_rules`, `make release_3_1` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | one layout | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains of 529 to 531 flops, 37 lockup latches, shifted on the final netlist | - | `make scan_shift` |
| Spare cells within 150 um of every functional cell | 145.1 um, 60 clusters | - | `make spare_distance` |
| Testbench | 12 of 12 runs; coverage 98.5% of lines and 97.5% of branches; mutants 28 of 30 and 16 of 20 | 12 of 12 runs on the RTL; on the final netlist 11 of 12 passed; `regs` fails on the testbench's 1 ps window of `cfg_ack` against the netlist copy's 10 ps state delays (open) | sign-off bench, coverage, mutants; `make bench_grade`, `bench_grade_netlist` |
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
  and 127. The testbench is release 3.1's and stays as it is in this
  release. The change that it needs is kept with the record
  ([runs/harmonics_top_range/tb_change.diff](runs/harmonics_top_range/tb_change.diff)):
  the loop check takes the delay of the frame's coefficient set fitted over
  the frame's harmonics, and the top-of-range case measures again at a fixed
  fine phase instead of checking that the loop converges there. A copy of
  the testbench with that change passed `harmonics` and `workload` at seeds
  1 to 12 with a random start at both periods.
- On the final netlist at 6.944 ns (`make bench_grade_netlist`, once) 11
  of 12 runs pass. `regs` fails 14 checks, each a `cfg_ack` rise that the
  testbench holds to its predicted edge within 1 ps, while the netlist copy
  delays every state output by 10 ps. The cause is read from the log and
  not shown by a second run.
- Power is judged at 115.2 MHz. At 144 MHz the figure is derived (27.89 mW)
  and analysed with access keys counted at 115.2 MHz (27.317 mW, 27.879 mW
  with a quarter more of them), both within the 28.75 mW bound. No access
  count ran at 6.944 ns.
- The capture patterns must be generated again from release 4.0's netlist
  and chain file, since every chain's order changed. No chip-level placement
  of the process monitor against the abstract's OVERLAP outline was run.
- The locked limit of 62,000 cells lies at twice the planned count, so the
  sign-off size check allows up to 93,000.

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
  23.8 mW at 115.2 MHz, over the goal of 23.0 mW that the workload run
  meets.
- Sign-off timing and drop use the kit's SRAM views as given.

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
| `make release_3_1` | builds release 3.1's layout from this tree with `SMP_PERIOD=8.68` in `build/pkda_3_1` and compares its final DEF and abstract |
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
