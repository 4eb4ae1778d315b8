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

![Routed layout](doc/layout.png)

The picture shows the routed block, 1669.44 x 1043.28 um, with the keep-out
at the south-west corner, the delay memory along the south edge, the two
snapshot buffers on the west side, the four accumulator banks in the
north-east and the harmonic store above the south band. `make picture` draws
it from the final DEF.

## Targets and results

All figures come from the run recorded in [runs/signoff_pass.rst](runs/signoff_pass.rst):
`make signoff` in a fresh clone of commit 9e4a980, which ended in **SIGNOFF PASS**
with every own check passing. Later commits change only documents and run
records.

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.323 ns (func, slow), hold +0.053 ns (fast); shift +21.4 / +0.053 ns | sign-off slack, 36 items |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival; port registers within 0.13 ns of it | sign-off sdc, clocks |
| Skew within a domain at most 0.6 ns | at most 0.19 ns (clk_half), slow corner | `make clock_report_slow` |
| Skew between launch and capture clocks at most 0.5 ns, slow and fast | 0.43 ns with 5% derate, 0.19 ns without (clk_half to clk_q) | `make clock_report_slow`, `_fast` |
| Insertion delay 2.7 ns from the pins | clk_smp 2.49 to 2.57 ns, clk_cfg 2.66 to 2.68 ns: up to 0.21 ns short, listed open | `make clock_report_slow` |
| Insertion delay at most 3.2 ns through the dividers | clk_half 2.51 to 2.70 ns, clk_q 2.48 to 2.54 ns | `make clock_report_slow` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| About 31,000 cells | 31,825 logic cells, 33,990 with buffers; 40,989 placed with scan, tree, ties and repair | sign-off size, placement |
| Starting utilization 52% | 51.8% at placement | `make utilization` |
| Static IR drop 3% per rail | 0.35% (4.2 mV) at 28.2 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, keep-out a fifth by a quarter at the south-west, no cell or wire below TopMetal1 in it | 1669.44 x 1043.28 um, keep-out 334.08 x 260.82 um, empty below TopMetal1, no TopMetal2 | `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains, 514 to 519 flops, shifted on the final netlist | `make scan_shift` |

## What is closed and what is open

Closed: every check of the sign-off command in both modes at the slow,
typical and fast corners (SIGNOFF PASS), and every own check that `make
signoff` runs. The RTL and the outline are frozen (the Pickup-to-kicker delay
aligner chapter gives the figures).

Open, listed in [signoff/pending](signoff/pending):

- The pin-fed clocks land 0.13 to 0.21 ns short of the 2.7 ns insertion delay
  that the chip balances the ADC capture and DAC blocks to. The trees aim at
  2.6 ns so that clk_half's latest sinks stay at 2.70 ns. Some clk_q sinks and
  the snapshot buffers' write clocks also fall up to 0.02 ns under the plan's
  2.5 ns lower edge.

Limits of the design and of its checks:

- A falling coarse delay step must skip one sample, because the 256x16 delay
  memory reads one sample a cycle. The output formed around it is within
  0.89% of full scale up to harmonic 64 and much worse above (42.7% at
  harmonic 80). Rising steps are exact.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Two mutants survive, and no test at the ports can show them (signoff
  --only mutants on the working tree at commit ef256dd: 28 of 30 caught over
  all modules, 16 of 20 in control logic). With the delay memory's write
  clock inverted, each word is written half a cycle early, from the same
  address and data registers. No read meets the address written in its own
  cycle, because the coarse delay stops at 254. The one extra word that a
  reset in the second half of a cycle leaves is rewritten before it is read,
  or it is read only into the first windows after the reset, whose outputs
  fall in the 16 edges for which the path holds `dac_data` at 0. With the
  select of the clk_half reset synchronizer's test bypass stuck at 0,
  `rst_half_n` leaves reset two clk_smp edges late, in test mode only. The
  clk_half domain idles in its reset state through those edges, because its
  inputs from the other domains keep their reset values until a register
  access or a frame can start, several edges later. Sign-off's bench rules
  keep the bench at the ports, so it cannot check the write edge or the
  synchronizer outputs themselves.
- The resets run releases `rst_smp_n` at a random point of the clk_smp cycle.
  It checks that `dac_data` starts on edge R + 18 and that a `DELAY_SET`
  write departs on an edge R + 2 modulo 4, where R is the first edge with
  `rst_smp_n` high. This holds the path's synchronized reset and the divider
  to the release edges of the Clocks and resets chapter. The release edges of
  `rst_half_n` and `rst_q_n` are not checked, since no port shows the first
  and only the frame timing shows the second.
- Sign-off timing and drop use the kit's SRAM views as given.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make gds` | synthesis, layout and GDS into `build/pkda/` |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda.toml` and the project's own checks |
| `make check_fail` | shows each of the project's own checks failing on its bad input |

The project needs the `signoff` command of the machine, which is its sign-off.
Only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which holds everything that names them.
`build/` may be a link to a cache folder; CI and a release start from an empty
one.

The specification starts at [doc/specification.rst](doc/specification.rst).
The interface, the design review, the floorplan and the integration notes sit
beside it, and [runs/](runs/README.rst) keeps the record of each run.
