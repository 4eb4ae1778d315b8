# Pickup-to-kicker delay aligner

`pkda` is the delay aligner of one cooling plane of a stochastic cooling
processor, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C). It delays
the 14-bit pickup stream through a two-port 256x32 delay memory of sample
pairs and an 8-tap, 16-phase polyphase interpolator to the 16-bit kicker DAC, and it measures the
pickup-to-kicker lag itself: eight lag multiply-accumulators correlate
snapshots of both streams over 256 lags, a DFT and a harmonic analyzer fit the
cross-spectrum phase slope over up to 127 revolution harmonics, and the loop
steers the delay toward the target set through the register port. The chip
carries two copies.

This is **release 3.0**, a derivative of release 2.1 with one memory
changed. The delay memory is a two-port 256x32 that holds the samples in
pairs, so that a falling coarse step of the delay is exact: the window loads
two consecutive samples at that edge, the output formula holds at every edge,
and the delay slews one sixteenth an edge in both directions (4,079 edges
over the whole range either way). This departs on purpose from the
requirements' two-port 256x16 delay memory, which releases up to 2.1 keep
(Specification, Real-time path). The larger macro takes a new outline,
1693.44 x 1058.40 um, derived by the floorplan rule from the derivative's own
synthesis and frozen with its RTL at commit 3b91899. Ports, registers,
clocks, modes, resets and every other function are those of release 2.1,
which drives the kicker DAC in offset binary with `CONTROL` bit 3
(`DAC_TWOS`) selecting two's complement.

In a fresh clone of the release commit 0219652 with an empty build folder,
`make signoff` rebuilt everything and ended in **SIGNOFF PASS** on
`signoff/pkda.toml` with every own check passing in the same run (29 min
16 s), and `signoff run signoff/pkda.toml --release` on the same build passed
the release bars (14 min 11 s). CI (`make ci` through `.ci/run`: lock,
function group, flow through placement with its equivalence proof, early
sign-off, placement checks and floorplan check) passed on a fresh clone of
0219652 with an empty home folder in 5 min 38 s, and again on a fresh clone
of 36b7341 in 5 min 18 s. The run is recorded in
[runs/release_3_0.rst](runs/release_3_0.rst), and every figure below comes
from it. Later commits change only documents, run records and
runs/signoff.csv.

The earlier releases stay buildable from their commits: **release 2.1**,
commit 6f99f1d (offset binary output as a metal-only ECO on release 2.0's
layout), recorded in [runs/release_2_1.rst](runs/release_2_1.rst); **release
2.0**, commit fcd033d (the full build with the step limit, scan on every
register and the spare cells), recorded in
[runs/release_2_0.rst](runs/release_2_0.rst); **release 1.2**, commit 12ed6ae
(the step limit as an ECO on release 1.1's layout), recorded in
[runs/release_1_2.rst](runs/release_1_2.rst); **release 1.1**, commit 18bd260
(clock gating, 22.7 mW), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst); and **release 1.0**, commit
11c0add (28.2 mW), recorded in [runs/release_1_0.rst](runs/release_1_0.rst).

![Routed layout](doc/layout.png)

The picture shows the routed block of release 3.0, 1693.44 x 1058.40 um, with
the keep-out at the south-west corner, the 256x32 delay memory along the south
edge east of it, the two snapshot buffers on the west side, the four
accumulator banks in the north-east and the harmonic store above the south
band. `make picture` draws it from the final DEF, and `make spare_picture`
draws the spare clusters ([doc/layout_spares.png](doc/layout_spares.png)).

## Targets and results

Every figure below comes from the release run of commit 0219652.

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.250 ns (func, slow), hold +0.034 ns (func, fast); shift +21.420 / +0.034 ns; clock-gating checks +5.855 ns (setup, slow) / +0.400 ns (hold, fast) | sign-off slack; `make worst_paths_slow`, `_fast` |
| Delay memory read path on the upper entries of the macro's slow Liberty table (access up to 5.57 ns) | setup +2.166 ns (slow), hold +1.799 ns (fast), into the read register with no logic in between | `make worst_paths_slow`, `_fast` |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival | sign-off sdc, clocks |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow), gated sinks included | clk_smp 2.666 / 2.703 / 2.729 ns, clk_cfg 2.714 / 2.717 / 2.719 ns (min / mean / max); fast corner 1.084 / 1.103 / 1.122 and 1.167 / 1.169 / 1.170 ns | `make clock_report_slow`, `_fast` |
| Insertion delay of clk_half and clk_q at most 3.2 ns, matched to clk_smp | clk_half 2.619 / 2.728 / 2.866 ns, clk_q 2.668 / 2.698 / 2.754 ns; fast corner 1.103 / 1.144 / 1.212 and 1.098 / 1.127 / 1.167 ns | `make clock_report_slow`, `_fast` |
| Skew within a domain at most 0.6 ns | at most 0.247 ns (clk_half) slow, 0.109 ns (clk_half) fast | `make clock_report_slow`, `_fast` |
| Skew between launch and capture clocks at most 0.5 ns with 5% derate, slow and fast | 0.328 ns (clk_q to clk_half) slow, 0.192 ns (clk_half to clk_smp) fast | `make clock_report_slow`, `_fast` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| Exact output at every edge, falling coarse steps included; slew of one sixteenth an edge both ways | every output equals the eight-tap formula in the bench and in the model; a whole-range falling slew takes 4,079 edges (release 2.1: 5,857) | bench figure `fall_slew_edges`, bench runs `realtime`, `resets`; runs/realtime_vectors_3_0.rst |
| `CONTROL` bit 3: offset binary from reset, every write loads it | 0x8000 in reset and zero hold; 1 clk_smp cycle from the writing clk_q edge to the first word in the new format | bench figure `dac_format_cycles` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | 33,410 cells from synthesis, 42,313 placed cells with 793 spares | sign-off size, placement |
| Starting utilization 52%, one band of 50.5 to 53.5% with the spares | 51.75% without the spares, 52.68% with them | `make utilization`, `flow_check` |
| Power at most 23.0 mW on the workload run (goal since release 1.1) | 21.597 mW at the typical corner, 4.606 mW of it in the clock trees and 1.853 mW in the delay memory (release 2.1: 22.568 mW, 3.804 mW in its 256x16) | sign-off power and goals, `make power_table` |
| Static IR drop 3% per rail | 0.08% (0.965 mV, VSS) and 0.08% (0.917 mV, VDD) at 21.6 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, frozen at 1693.44 x 1058.40 um; keep-out a fifth by a quarter at the south-west, no cell, well or wire below TopMetal1 in it | die 1,792,337 um2 (goal), keep-out 338.88 x 264.60 um, empty below TopMetal1, no TopMetal2 | sign-off goals, `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains of 526 to 531 flops, 35 lockup latches, shifted on the final netlist | `make scan_shift` |
| Spare cells within 150 um of every functional cell | 148.1 um on the final layout, 61 clusters | `make spare_distance` |
| Testbench quality | coverage 98.5% of lines and 97.5% of branches; mutants 28 of 30 and 16 of 20 caught (bars 85% and 70%); 17 of 25 hand-drawn mutants of the delay line caught, the other 8 shown by no input | sign-off coverage, mutants; runs/delay_line_mutants.rst |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode and the chain order, read back within 0.05 ns | `make views_check` |
| Netlist equal to the RTL | the final netlist proved equal to the RTL | sign-off equiv and rtl, `make equivalence` |

## What is closed and what is open

Closed: every check of the sign-off command on `signoff/pkda.toml` in both
modes at the slow, typical and fast corners (SIGNOFF PASS), the release bars,
the goals (23.0 mW power, the frozen outline, the bench figures) and every own
check that `make signoff` runs, in one run. Nothing is pending;
`signoff/pending` does not exist.

Open: the capture patterns must be generated again from release 3.0's
netlist and chain file, and no chip-level placement of the process monitor
against the abstract's OVERLAP outline was run. The hand-drawn mutants of the
delay line ran on a copy of the checkout at commit 258f4b7, whose `rtl/`,
`tb/` and `design.json` equal the release's. The locked limit of 62,000 cells
lies at twice the planned count, so the sign-off size check allows up to
93,000. The start-up fault of review row P8 (fixed in 3b91899) is shown only
by a unit testbench outside the repository, since no input at the block's
ports can show it. The twelve bench runs took 30.9 s in the release run and
46 s in the CI run on a loaded machine, where the sign-off command notes that
over 40 s slows the gate simulation and mutant checks.

Limits of the design and of its checks:

- The delay memory's read register takes the macro's outputs at every edge
  and relies on them holding from one read to the next, as the kit's model
  does; the carry keeps the odd half of a replaced word.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Six mutants survive the sign-off command's mutant check, 2 of 30 over all
  modules and 4 of 20 in control logic, none of them in the delay line. None
  of them changes what the specification fixes at the ports, and the
  Verification chapter gives each argument. Eight hand-drawn mutants of the
  delay line change nothing at the ports; two of them, a write or a read at
  every edge, would cost only power.
- Synthesis infers no clock gate: its tool takes no enable behind a clear
  that passes the reset synchronizers' test-mode bypass, which covers every
  enable of the block ([tools/README.rst](tools/README.rst)). The enable
  groups of 16 bits or more therefore have load gates in the RTL. Sign-off's
  bench rules keep the bench at the ports, so the delay memory's write edge,
  the pairing of samples into words and the synchronizer outputs are not
  checked directly; the same-word assertion in the memory wrapper runs in
  every RTL simulation.
- The power figure holds for the workload run's 39 harmonics. At 127
  harmonics the DFT is busy about half the frame, and the Clock gating
  section estimates about 0.7 mW more.
- Sign-off timing and drop use the kit's SRAM views as given.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with the spares and scan chains, equivalence of the placed netlist with the RTL, the early sign-off, sign-off's placement checks and the floorplan check |
| `make gds` | synthesis, layout (floorplan, scan swap, power grid, placement, spares, scan stitching, clock tree, routing, clock trim, timing ECO, finishing) and GDS into `build/pkda/` |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda.toml` and the project's own checks, and writes the worst-path reports |
| `make power_table` | splits the last sign-off run's power by unit, by clock, by memory and behind each clock gate, with each gate's idle fraction |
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
