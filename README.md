# Pickup-to-kicker delay aligner

`pkda` is the delay aligner of one cooling plane of a stochastic cooling
processor, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C). It delays
the 14-bit pickup stream through a 256x16 coarse delay memory and an 8-tap,
16-phase polyphase interpolator to the 16-bit kicker DAC, and it measures the
pickup-to-kicker lag itself: eight lag multiply-accumulators correlate
snapshots of both streams over 256 lags, a DFT and a harmonic analyzer fit the
cross-spectrum phase slope over up to 127 revolution harmonics, and the loop
steers the delay toward the target set through the register port. The chip
carries two copies.

This is **release 1.2**, an ECO on release 1.1. It adds the register
`STEP_LIMIT` at 0x0D, which bounds how far one update of the loop moves the
delay target, and bit 5 of `FLAGS`, set when an applied update's step was
limited. The change is a patch in `eco/` that `make` applies to a copy of
release 1.1's sources, and a scripted ECO stage on release 1.1's routed
database: 349 cells added, 15 removed, none moved or resized, the outline,
pins, placement and clock tree kept. In a fresh clone of commit e203a7a with
an empty build folder, `make signoff` rebuilt release 1.1 from its frozen
sources, ran the ECO and ended in **SIGNOFF PASS** on
`signoff/pkda_step_limit.toml`, and `signoff run
signoff/pkda_step_limit.toml --release` on the same build passed the release
bars. Every own check passed but one: the hand-off abstract differs from
release 1.1's by a 5 nm sliver (below). The equivalence check was run again
after a fix of its Makefile line, commit 8a9ed4a. The run is recorded in
[runs/release_1_2.rst](runs/release_1_2.rst), and every figure below comes
from it. Release 1.2's sources and scripts are those of commit 12ed6ae,
which differs from e203a7a by that fix, CI's parts, the pending row and
documents; later commits change only documents, run records and the packages
that CI installs.

The earlier releases stay buildable from their commits: **release 1.1**,
commit 18bd260 (clock gating, 22.7 mW), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and **release 1.0**, commit
11c0add (28.2 mW), recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
The frozen sources of release 1.1 stand unchanged in this checkout, and
`signoff/pkda.toml` still signs off their layout.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.2, 1669.44 x 1043.28 um,
with the keep-out at the south-west corner, the delay memory along the south
edge, the two snapshot buffers on the west side, the four accumulator banks
in the north-east and the harmonic store above the south band. `make
eco_picture` draws it from the final DEF, and
[doc/layout_eco.png](doc/layout_eco.png) marks the ECO's cells.

## Targets and results

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.796 ns (func, slow), hold +0.053 ns (func, fast); shift +20.849 / +0.056 ns; clock-gating checks +5.802 / +0.328 ns | sign-off slack, 36 items; `make worst_paths_slow`, `_fast` |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival | sign-off sdc, clocks |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow), gated sinks included | clk_smp 2.643 / 2.713 / 2.757 ns, clk_cfg 2.714 / 2.716 / 2.718 ns (min / mean / max); fast corner 1.064 / 1.109 / 1.152 and 1.170 / 1.171 / 1.173 ns | `make clock_report_slow`, `_fast` |
| Insertion delay of clk_half and clk_q at most 3.2 ns, matched to clk_smp | clk_half 2.647 / 2.708 / 2.812 ns, clk_q 2.685 / 2.735 / 2.811 ns; fast corner 1.081 / 1.137 / 1.215 and 1.108 / 1.144 / 1.188 ns | `make clock_report_slow`, `_fast` |
| Skew within a domain at most 0.6 ns | at most 0.164 ns (clk_half) slow, 0.134 ns fast | `make clock_report_slow`, `_fast` |
| Skew between launch and capture clocks at most 0.5 ns with 5% derate, slow and fast | 0.365 ns slow (clk_half to clk_q), 0.177 ns fast (clk_smp to clk_q); 0.112 ns slow without derate | `make clock_report_slow`, `_fast` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | 31,236 logic cells, 33,262 synthesized; 41,222 placed with scan, tree, gates, ties, repair and the ECO | sign-off size, placement |
| Starting utilization 52% | 51.5% at placement (release 1.1's placement, which the ECO keeps) | `make utilization` |
| Power at most 23.0 mW on the workload run (release 1.1 goal; 1.0 drew 28.2 mW) | 22.743 mW at the typical corner, 4.389 mW of it in the clock trees | sign-off power and goals, `make power_table` |
| Static IR drop 3% per rail | 0.10% (1.24 mV, VSS) and 0.08% (0.93 mV, VDD) at 22.7 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, frozen at 1669.44 x 1043.28 um; keep-out a fifth by a quarter at the south-west, no cell or wire below TopMetal1 in it | die 1,741,693 um2, keep-out 334.08 x 260.82 um, empty below TopMetal1, no TopMetal2 | sign-off goals, `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains, 514 to 519 flops, every clock gate open, shifted on the final netlist | `make scan_shift` |
| Testbench quality | on the patched copy: coverage 98.3% of lines and 97.1% of branches; mutants 27 of 30 and 15 of 20 caught (bars 85% and 70%) | sign-off coverage, mutants |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode and the chain order, read back within 0.05 ns | `make views_check` |
| ECO: outline, pins, pin order, placement and clock tree of release 1.1 kept; no cell moved | kept; 0 moved, 0 resized, 15 removed (named), 28 new registers on existing clk_q leaves | sign-off frozen |
| ECO: cells added at most twice the patch's estimate of 260 | 349 | sign-off goals |
| ECO: only the ECO's own nets rerouted | 534 nets, every one on the stage's list | sign-off frozen, the ECO stage |
| ECO: netlist equal to the patched RTL | proved | sign-off equiv and rtl, `make equivalence` |
| ECO: abstract equal to release 1.1's | **open**: one Metal3 obstruction 5 nm larger over 0.48 um | `make abstract_equal` |

## What is closed and what is open

Closed: every check of the sign-off command on the ECO's configuration in
both modes at the slow, typical and fast corners (SIGNOFF PASS), the release
bars, the 23.0 mW power goal, the ECO's goals (no cell moved, 349 cells added
against at most 520), and every own check that `make signoff` runs on the
ECO's layout but one.

Open: the hand-off abstract of release 1.2 is not byte for byte release
1.1's. One Metal3 obstruction is 5 nm larger over 0.48 um, where a new via's
enclosure reaches past the old wire end that it replaces; three attempts
(the ECO chapter and the run record give them) left this sliver, and
signoff/pending lists it as the project's own item. The chip takes release
1.2's abstract, which differs only there. Also open: seven hand-drawn
mutants of the new logic and three bench cases that the design review names
(R47 to R49), listed in the Verification chapter, and the release 1.1 capture
patterns, which must be generated again because the 28 new registers are off
the scan chains.

Limits of the design and of its checks:

- A falling coarse delay step must skip one sample, because the 256x16 delay
  memory reads one sample a cycle. The output formed around it is within
  0.89% of full scale up to harmonic 64 and much worse above (42.7% at
  harmonic 80). Rising steps are exact.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Eight mutants survive the sign-off command's mutant check, 3 of 30 over all
  modules and 5 of 20 in control logic, two of them in release 1.1's gate
  enable logic; release 1.2's run drew the same eight and none in the new
  logic. None of them changes what the specification fixes at the ports, and
  the Verification chapter gives the argument for each. The testbench is
  locked for release 1.1, so the gates are checked only through the ports.
- Synthesis infers no clock gate: its tool takes no enable behind a clear
  that passes the reset synchronizers' test-mode bypass, which covers every
  enable of the block ([tools/README.rst](tools/README.rst)). The enable
  groups of 16 bits or more therefore have load gates in the RTL. Sign-off's bench rules keep the bench at the ports, so
  the delay memory's write edge and the synchronizer outputs are not checked
  directly.
- The gated trees are trimmed as wholes. The banks' tree spreads over
  0.165 ns along the bank channels, and the CORDIC's tree lands latest at
  2.811 ns, inside the limits.
- The power figure holds for the workload run's 39 harmonics. At 127
  harmonics the DFT is busy about half the frame, and the Clock gating
  section estimates about 0.7 mW more.
- The layout tool's extraction reads the nets about 8% heavier than
  sign-off's, so the trimmed means land 0.01 to 0.02 ns under the 2.7 ns aim
  on sign-off's extraction.
- Sign-off timing and drop use the kit's SRAM views as given.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks on the ECO's patched copy and on the frozen sources, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check, all but the first on the frozen design |
| `make gds` | synthesis, layout (through the clock trim and timing-repair steps) and GDS of release 1.1 into `build/pkda/` |
| `make eco` | the release 1.2 ECO: patched copy, its synthesis, the edits, the ECO stage on release 1.1's database, GDS, views and pictures into `build/pkda/eco/` |
| `make views` | hand-off views of release 1.1; `make eco_views` those of release 1.2: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda_step_limit.toml` and the project's own checks on the ECO's layout, and writes the worst-path reports |
| `make power_table` | splits the last sign-off run's power by unit, by clock and behind each clock gate, with each gate's idle fraction |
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
