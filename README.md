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

This is **release 1.0**, commit 11c0add. `make signoff` in a fresh clone of
that commit, with an empty build folder, ended in **SIGNOFF PASS** with every
own check passing, and `signoff run signoff/pkda.toml --release` on the same
build passed the release bars (SIGNOFF PASS, 30 checks passed, the run record
among them). The run is recorded in [runs/release_1_0.rst](runs/release_1_0.rst),
and every figure below comes from it. Later commits change only documents and
run records.

![Routed layout](doc/layout.png)

The picture shows the routed block, 1669.44 x 1043.28 um, with the keep-out
at the south-west corner, the delay memory along the south edge, the two
snapshot buffers on the west side, the four accumulator banks in the
north-east and the harmonic store above the south band. `make picture` draws
it from the final DEF.

## Targets and results

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.323 ns (func, slow), hold +0.036 ns (func, fast); shift +21.342 / +0.031 ns | sign-off slack, 36 items |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival | sign-off sdc, clocks |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow) | clk_smp 2.630 / 2.684 / 2.710 ns, clk_cfg 2.689 / 2.693 / 2.700 ns (min / mean / max); fast corner 1.084 / 1.107 / 1.123 and 1.142 / 1.148 / 1.156 ns | `make clock_report_slow`, `_fast` |
| Insertion delay of clk_half and clk_q at most 3.2 ns, matched to clk_smp | clk_half 2.612 / 2.685 / 2.803 ns, clk_q 2.653 / 2.685 / 2.713 ns; fast corner 1.073 / 1.112 / 1.188 and 1.123 / 1.138 / 1.150 ns | `make clock_report_slow`, `_fast` |
| Skew within a domain at most 0.6 ns | at most 0.191 ns (clk_half) slow, 0.115 ns fast | `make clock_report_slow`, `_fast` |
| Skew between launch and capture clocks at most 0.5 ns with 5% derate, slow and fast | 0.376 ns slow (clk_q to clk_half), 0.164 ns fast (clk_smp to clk_q); 0.123 ns slow without derate | `make clock_report_slow`, `_fast` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | 31,825 logic cells, 33,990 with buffers; 40,995 placed with scan, tree, ties and repair | sign-off size, placement |
| Starting utilization 52% | 51.8% at placement | `make utilization` |
| Static IR drop 3% per rail | 0.35% (4.2 mV) at 28.2 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, frozen at 1669.44 x 1043.28 um; keep-out a fifth by a quarter at the south-west, no cell or wire below TopMetal1 in it | die 1,741,693 um2, keep-out 334.08 x 260.82 um, empty below TopMetal1, no TopMetal2 | sign-off goals, `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains, 514 to 519 flops, shifted on the final netlist | `make scan_shift` |
| Testbench quality | coverage 98.3% of lines and 97.8% of branches; mutants 28 of 30 and 16 of 20 caught (bars 85% and 70%) | sign-off coverage, mutants |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode and the chain order, read back within 0.05 ns | `make views_check` |

## What is closed and what is open

Closed: every check of the sign-off command in both modes at the slow,
typical and fast corners (SIGNOFF PASS), the release bars, and every own
check that `make signoff` runs. Nothing is listed as pending. The RTL and the
outline are frozen (the Pickup-to-kicker delay aligner chapter gives the
figures).

Limits of the design and of its checks:

- A falling coarse delay step must skip one sample, because the 256x16 delay
  memory reads one sample a cycle. The output formed around it is within
  0.89% of full scale up to harmonic 64 and much worse above (42.7% at
  harmonic 80). Rising steps are exact.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Six mutants survive the sign-off command's mutant check, 2 of 30 over all
  modules and 4 of 20 in control logic. None of them changes what the
  specification fixes at the ports, and the Verification chapter gives the
  argument for each. Sign-off's bench rules keep the bench at the ports, so
  the delay memory's write edge and the synchronizer outputs are not checked
  directly.
- The clk_half tree spreads over 0.19 ns at the slow corner, its latest sinks
  in the bank channels. The spread is inside the 0.6 ns limit, and the trim
  step moves whole trees only.
- The layout tool's extraction reads the nets about 8% heavier than
  sign-off's, so the trimmed means land 0.01 to 0.02 ns under the 2.7 ns aim
  on sign-off's extraction.
- Sign-off timing and drop use the kit's SRAM views as given.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make gds` | synthesis, layout (through the clock trim and ECO steps) and GDS into `build/pkda/` |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda.toml` and the project's own checks, and writes the worst-path reports |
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
