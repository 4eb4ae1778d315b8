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

This is **release 2.1**, a metal-only ECO on the routed layout of release
2.0. It drives the kicker DAC in offset binary (zero code 0x8000), the code
of the chip's DAC, and `CONTROL` bit 3 (`DAC_TWOS`) selects release 2.0's
two's complement. Ten of the spare cells that release 2.0 placed carry the
change: the bit's register, its write and read-back gates, a `clk_smp` copy
of it, four repeaters and the format gate of `dac_data[15]`. No cell is
added, removed, moved or resized, and only Metal2 to Metal4 and Via1 to Via3
differ from release 2.0 (six of the seven masks that the change may touch).
In a fresh clone of the release commit 6f99f1d with an empty build folder,
`make signoff` rebuilt release 2.0, ran the ECO and ended in **SIGNOFF PASS**
on `signoff/pkda_dac_format.toml` with every own check passing in the same
run, and `signoff run signoff/pkda_dac_format.toml --release` on the same
build passed the release bars. CI (`make ci` through `.ci/run`) passed on a
fresh clone of d25ff4f in 12 min 0 s (7 parts, release 2.0's function group among them). The run is recorded in
[runs/release_2_1.rst](runs/release_2_1.rst), and every figure below comes
from it. Later commits change only documents, run records, pictures,
runs/signoff.csv and the list of CI parts (d25ff4f, which adds release 2.0's
function group).

The earlier releases stay buildable from their commits: **release 2.0**,
commit fcd033d (the full build with the step limit, scan on every register
and the spare cells), recorded in [runs/release_2_0.rst](runs/release_2_0.rst);
**release 1.2**, commit 12ed6ae (the step limit as an ECO on release 1.1's
layout), recorded in [runs/release_1_2.rst](runs/release_1_2.rst); **release
1.1**, commit 18bd260 (clock gating, 22.7 mW), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst); and **release 1.0**, commit
11c0add (28.2 mW), recorded in [runs/release_1_0.rst](runs/release_1_0.rst).

![Routed layout](doc/layout.png)

The picture shows the routed block of release 2.1, 1669.44 x 1043.28 um,
with the keep-out at the south-west corner, the delay memory along the south
edge, the two snapshot buffers on the west side, the four accumulator banks
in the north-east and the harmonic store above the south band. `make
eco_picture` draws it from the ECO's final DEF, and
[doc/layout_dac_format.png](doc/layout_dac_format.png) marks the ten used
spares and the 31 nets of the fix. `make spare_picture` draws release 2.0's
spare clusters ([doc/layout_spares.png](doc/layout_spares.png)).

## Targets and results

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.391 ns (func, slow), hold +0.042 ns (func, fast); shift +19.298 / +0.077 ns; clock-gating checks +4.793 ns (setup, slow) / +0.392 ns (hold, fast) | sign-off slack, 36 items; `make worst_paths_slow`, `_fast` |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival; the new path to `dac_data[15]` keeps +1.977 ns | sign-off sdc, clocks; the ECO stage's path report |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow), gated sinks included | clk_smp 2.643 / 2.705 / 2.767 ns, clk_cfg 2.716 / 2.719 / 2.723 ns (min / mean / max); fast corner 1.100 / 1.125 / 1.146 and 1.167 / 1.169 / 1.172 ns | `make clock_report_slow`, `_fast` |
| Insertion delay of clk_half and clk_q at most 3.2 ns, matched to clk_smp | clk_half 2.645 / 2.709 / 2.755 ns, clk_q 2.666 / 2.708 / 2.745 ns; fast corner 1.115 / 1.139 / 1.189 and 1.109 / 1.134 / 1.156 ns | `make clock_report_slow`, `_fast` |
| Skew within a domain at most 0.6 ns | at most 0.124 ns (clk_smp) slow, 0.074 ns fast | `make clock_report_slow`, `_fast` |
| Skew between launch and capture clocks at most 0.5 ns with 5% derate, slow and fast | 0.343 ns slow (clk_q to clk_smp), 0.171 ns fast (clk_q to clk_half) | `make clock_report_slow`, `_fast` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| `CONTROL` bit 3: offset binary from reset, every write loads it, the count from the writing clk_q edge to the first word in the new format given once | 0x8000 in reset and zero hold; 1 clk_smp cycle, with the edge 13.2 to 17.8 periods before `cfg_ack` | bench figure `dac_format_cycles`, bench runs `regs`, `realtime`, `resets` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| Metal-only change: no cell added, removed, moved or resized; Metal5 and above unchanged | 0 / 0 / 0 / 0, 31 nets rerouted; Metal2, Via1, Via2, Metal3, Via3 and Metal4 differ from release 2.0's GDS and no other layer | sign-off frozen and goals; `make mask_compare`; the ECO stage's comparison |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | release 2.0's 41,812 placed cells, 10 spares of them now logic and 757 left as spares; the patched RTL synthesizes to 33,195 | sign-off size, placement, frozen |
| Starting utilization 52% | release 2.0's placement: 51.54% without the spares, 52.45% with them (band 50.5 to 53.5%) | `make utilization`, `flow_check` |
| Power at most 23.0 mW on the workload run (goal since release 1.1) | 22.568 mW at the typical corner, 4.269 mW of it in the clock trees (release 2.0: 22.556 mW) | sign-off power and goals, `make power_table` |
| Static IR drop 3% per rail | 0.15% (1.75 mV, VSS) and 0.13% (1.57 mV, VDD) at 22.6 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, frozen at 1669.44 x 1043.28 um; keep-out a fifth by a quarter at the south-west, no cell, well or wire below TopMetal1 in it | die 1,741,693 um2, keep-out 334.08 x 260.82 um, empty below TopMetal1, no TopMetal2 | sign-off goals, `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains of 521 to 523 flops (the two new flops in chains 0 and 6), 35 lockup latches, shifted on the final netlist | `make scan_shift` |
| Spare cells within 150 um of every functional cell | 145.7 um on release 2.0's placed design; on release 2.1's layout the farthest remaining spare of a type is 259.3 um away (reported, no limit) | `make spare_distance`, `spare_distance_eco` |
| Testbench quality | coverage 98.3% of lines and 97.3% of branches; mutants 27 of 30 and 15 of 20 caught (bars 85% and 70%); 21 of 23 hand-drawn mutants of the new logic caught, the other 2 shown by no input | sign-off coverage, mutants; runs/dac_format_mutants.rst |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode and the chain order, read back within 0.05 ns; the abstract equals release 2.0's | `make views_check`, `abstract_equal` |
| Netlist equal to the RTL | the ECO's netlist proved equal to the patched RTL | sign-off equiv and rtl, `make equivalence` |

## What is closed and what is open

Closed: every check of the sign-off command on `signoff/pkda_dac_format.toml`
in both modes at the slow, typical and fast corners (SIGNOFF PASS), the
release bars, the metal-only goals, the 23.0 mW power goal, and every own
check that `make signoff` runs, in one run. Nothing is pending;
`signoff/pending` does not exist.

Open: the capture patterns must be generated again from release 2.1's
netlist and chain file, and no chip-level placement of the process monitor
against the abstract's OVERLAP outline was run. The equivalence job checks
the spare flops against the spare list and the used-spare table instead of
the checker's own setting for spare registers, and the match rests on the
`spare_` prefix ([tools/README.rst](tools/README.rst)). The span from the
format gate to the port buffer of `dac_data[15]` is 118 um, over the 109 um
that its input takes without the driver's diffusion; it passes the antenna
rule of the technology, which counts that diffusion. The hand-drawn mutants
were run on a copy of the checkout with the patched sources, and two of them
cannot be shown at the ports (runs/dac_format_mutants.rst).

Limits of the design and of its checks:

- A falling coarse delay step must skip one sample, because the 256x16 delay
  memory reads one sample a cycle. The output formed around it is within
  0.89% of full scale up to harmonic 64 and much worse above (42.7% at
  harmonic 80). Rising steps are exact.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Eight mutants survive the sign-off command's mutant check, 3 of 30 over all
  modules and 5 of 20 in control logic, none of them in release 2.1's new
  lines. None of them changes what the specification fixes at the ports, and
  the Verification chapter gives the argument for those of release 1.1. The bench cannot tell a
  `STEP_LIMIT` write in the capture request's own cycle from one a cycle
  later.
- Synthesis infers no clock gate: its tool takes no enable behind a clear
  that passes the reset synchronizers' test-mode bypass, which covers every
  enable of the block ([tools/README.rst](tools/README.rst)). The enable
  groups of 16 bits or more therefore have load gates in the RTL. Sign-off's
  bench rules keep the bench at the ports, so the delay memory's write edge
  and the synchronizer outputs are not checked directly.
- The power figure holds for the workload run's 39 harmonics. At 127
  harmonics the DFT is busy about half the frame, and the Clock gating
  section estimates about 0.7 mW more.
- Sign-off timing and drop use the kit's SRAM views as given.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks on release 2.1's configuration (the patched copy), and on release 2.0's design the flow through placement with the spares and scan chains, equivalence of the placed netlist with the RTL, the early sign-off, sign-off's placement checks and the floorplan check |
| `make gds` | release 2.0: synthesis, layout (floorplan, scan swap, power grid, placement, spares, scan stitching, clock tree, routing, clock trim, timing ECO, finishing) and GDS into `build/pkda/` |
| `make eco` | release 2.1: the patched copy of the sources, the ECO stage on release 2.0's final database, its GDS, views and pictures into `build/pkda/dac_format/` |
| `make views` | hand-off views of release 2.0; `make eco_views` those of release 2.1: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda_dac_format.toml` and the project's own checks, and writes the worst-path reports |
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
