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

This is **release 3.1**, a power recovery of release 3.0 (commit 0219652).
It keeps release 3.0's function, ports, registers, memories, clocks, modes,
outline and pins. What changes is how the block's power is measured, and
the design where the measured figure missed the goal. Sign-off's power
analysis weights each memory's access energy by the product of its enable
pins' duties, which undercounts enables that the wrappers drive together. An
own check (`make macro_access`) counts every memory port's accesses at its own
clock in the workload run, and the counted difference enters the sign-off
command's own power figure through its `macro_mw` keys. Counted that way,
release 3.0 drew 23.764 mW, over the 23.0 mW goal that its analysis showed
as met ([runs/access_count.rst](runs/access_count.rst)). Release 3.1 draws
22.196 mW counted: the clock trees' leaf drivers now take eight sinks each
behind the smallest buffer, the interpolator's 128 coefficient registers are
clocked through a load gate only after the phase changes, and the one-port
memories read only when enabled (Clocks and resets, Macro access and
recovery).

In a fresh clone of the release commit 46092bb with an empty build folder,
`make signoff` rebuilt everything and ended in **SIGNOFF PASS** on
`signoff/pkda.toml` with every own check passing in the same run (31 min
55 s), and `signoff run signoff/pkda.toml --release` on the same build passed
the release bars (14 min 28 s). CI (`make ci` through `.ci/run`) passed on a
fresh clone of 46092bb with an empty home folder in 5 min 21 s. The run is
recorded in [runs/release_3_1.rst](runs/release_3_1.rst), and every figure
below comes from it. Later commits prepare the 144 MHz grade (below). They
change the testbench, the project's checks, the documents and the functional
constraints, which now take the clk_smp period as a variable and read as
before at 8.68 ns. The RTL, the flow and the layout are release 3.1's. In a
fresh clone of 8006dc8 with an empty build folder, `make signoff` rebuilt the
same final DEF (sha256 10ff0d07...) and ended in **SIGNOFF PASS** with all
19 own checks passing, the grade check among them (31 min 37 s), and CI
passed its nine parts on a fresh clone of 6b88dac in 6 min 58 s.

## Speed grade at 144 MHz

The specification and the testbench now hold at two grades, the
specification's 115.2 MHz and 144 MHz (clk_smp 6.944 ns, clk_cfg still
25 MHz), with one netlist and one layout. Every figure that counts clk_cfg
against the synchronous clocks is a formula in the periods with its value at
both grades (Clocks and resets, Clock grades; Interface, Port timing), the
testbench computes its windows from the periods of its run, and `make
bench_grade` runs the twelve bench runs at 6.944 ns in `make signoff` and in
CI, beside the sign-off command's runs at 8.68 ns. In the 144 MHz trial
([runs/grade_144_trial.rst](runs/grade_144_trial.rst), commit 76979d3),
release 3.1's routed layout misses 144 MHz by 0.486 ns on 18 endpoints and
its DAC outputs by 0.082 ns, while the same RTL built with `SMP_PERIOD=6.944`
passes every timing item of the sign-off command in both functional modes and
shift (setup +0.313 ns, hold +0.028 ns), at 52.90% utilization with the
spares and 22.394 mW counted at 115.2 MHz (27.97 mW derived at 144 MHz).
**The 144 MHz grade is not signed off.**

The earlier releases stay buildable from their commits: **release 3.0**,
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
[runs/release_1_0.rst](runs/release_1_0.rst). Their power figures come from
the uncounted analysis (3.0: 21.597 mW, 2.1: 22.568, 2.0: 22.556, 1.2:
22.743, 1.1: 22.685, 1.0: 28.231 mW). Counted, release 3.0 draws 23.764 mW
and release 2.1 23.046 mW, both over the goal. The others were not counted.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 3.1, 1693.44 x 1058.40 um, with
the keep-out at the south-west corner, the 256x32 delay memory along the south
edge east of it, the two snapshot buffers on the west side, the four
accumulator banks in the north-east and the harmonic store above the south
band. `make picture` draws it from the final DEF, and `make spare_picture`
draws the spare clusters ([doc/layout_spares.png](doc/layout_spares.png)).

## Targets and results

Every figure below comes from the release run of commit 46092bb.

| Target (specification) | Result | Measured by |
| --- | --- | --- |
| 115.2 MHz at slow, 1.08 V, 125 C, both modes, slow and fast corners | setup +1.562 ns (func, slow), hold +0.040 ns (func, fast); shift +21.112 / +0.040 ns; clock-gating checks +5.565 ns (setup, slow) / +0.377 ns (hold, fast) | sign-off slack; `make worst_paths_slow`, `_fast` |
| Delay memory read path on the upper entries of the macro's slow Liberty table (access up to 5.57 ns) | setup +2.512 ns (slow), hold +1.780 ns (fast), into the read register with no logic in between | `make worst_paths_slow`, `_fast` |
| Setup uncertainty 3% of each period, hold 50 ps | as specified for all four clocks | sign-off sdc |
| Input delay 3.5 ns (ADC), output delay 4.3 ns (DAC), 20 ns on the register port | as specified, from the mean clock arrival | sign-off sdc, clocks |
| Insertion delay of clk_smp and clk_cfg: mean within 0.05 ns of 2.7 ns, every sink 2.6 to 2.8 ns (slow), gated sinks included | clk_smp 2.637 / 2.702 / 2.726 ns, clk_cfg 2.702 / 2.708 / 2.713 ns (min / mean / max); fast corner 1.077 / 1.112 / 1.176 and 1.152 / 1.154 / 1.157 ns | `make clock_report_slow`, `_fast` |
| Insertion delay of clk_half and clk_q at most 3.2 ns, matched to clk_smp | clk_half 2.633 / 2.707 / 2.759 ns, clk_q 2.633 / 2.705 / 2.743 ns; fast corner 1.101 / 1.133 / 1.195 and 1.094 / 1.125 / 1.158 ns | `make clock_report_slow`, `_fast` |
| Skew within a domain at most 0.6 ns | at most 0.126 ns (clk_half) slow, 0.099 ns (clk_smp) fast | `make clock_report_slow`, `_fast` |
| Skew between launch and capture clocks at most 0.5 ns with 5% derate, slow and fast | 0.317 ns (clk_q to clk_half) slow, 0.177 ns (clk_q to clk_half) fast | `make clock_report_slow`, `_fast` |
| Both divided clocks rise on one clk_smp edge after every reset | holds in RTL and in netlist simulation | `make clock_phase_rtl`, `clock_phase_netlist` |
| ADC pins to DAC pins in at most 16 cycles at D = 0 | 13 cycles | bench figure `adc_to_dac_cycles` |
| Exact output at every edge, falling coarse steps included; slew of one sixteenth an edge both ways | every output equals the eight-tap formula in the bench, in the unit testbench of the real-time path (1,011,120 outputs) and in the model; a whole-range falling slew takes 4,079 edges | bench figure `fall_slew_edges`, bench runs `realtime`, `resets`; `make realtime_unit` |
| `CONTROL` bit 3: offset binary from reset, every write loads it | 0x8000 in reset and zero hold; 1 clk_smp cycle from the writing clk_q edge to the first word in the new format | bench figure `dac_format_cycles` |
| One update per 33,000 quarter-rate cycles | 33,000 | bench figure `update_cycles` |
| Snapshot time 65,536 half-rate cycles over the lag-MAC count | 8,192 cycles at 8 lag MACs | bench figures `snapshot_cycles`, `lag_macs` |
| About 31,000 cells (sign-off ceiling 1.5 x the locked 62,000) | 33,456 cells from synthesis, 41,734 placed cells with 793 spares | sign-off size, placement |
| Starting utilization 52%, one band of 50.5 to 53.5% with the spares | 51.75% without the spares, 52.68% with them | `make utilization`, `flow_check` |
| Power at most 23.0 mW on the workload run (goal since release 1.1), memory accesses counted | 22.196 mW at the typical corner in sign-off's `power_mw` with the counted accesses added through its `macro_mw` keys, and 22.196 mW counted by `make macro_access`; 19.945 mW in the analysis without them; 3.608 mW in the clock trees; delay memory 3.541 mW counted (release 3.0: 23.764 mW counted, 21.597 mW in the analysis) | sign-off power and goals, `make macro_access`, `make power_table` |
| Static IR drop 3% per rail | 0.144% (1.73 mV, VSS) and 0.121% (1.45 mV, VDD) at 22.2 mW, fed at the assumed TopMetal2 crossings | sign-off ir |
| Outline 1.6 : 1, frozen at 1693.44 x 1058.40 um; keep-out a fifth by a quarter at the south-west, no cell, well or wire below TopMetal1 in it | die 1,792,337 um2 (the limits' goal), keep-out 338.88 x 264.60 um, empty below TopMetal1, no TopMetal2 | sign-off goals, `make layout_rules`, `flow_check` |
| DRC, LVS, antennas | clean; SRAMs are the kit's black boxes | sign-off drc, lvs, antenna |
| Scan shift at 20 MHz through all chains | 8 chains of 529 to 531 flops, 37 lockup latches, shifted on the final netlist | `make scan_shift` |
| Spare cells within 150 um of every functional cell | 147.7 um on the final layout, 61 clusters | `make spare_distance` |
| Testbench quality | coverage 98.5% of lines and 97.5% of branches; mutants 28 of 30 and 16 of 20 caught (bars 85% and 70%); hand-drawn mutants of the delay line (17 of 25 caught) and of the new enables (18 of 23 caught, one equivalent, four that change only the memories' access energy, which the count shows) | sign-off coverage, mutants; runs/delay_line_mutants.rst, runs/enable_mutants.rst |
| Hand-off views readable by the chip top | GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode and the chain order, read back within 0.05 ns | `make views_check` |
| Netlist equal to the RTL | the final netlist proved equal to the RTL | sign-off equiv and rtl, `make equivalence` |

## What is closed and what is open

Closed: every check of the sign-off command on `signoff/pkda.toml` in both
modes at the slow, typical and fast corners (SIGNOFF PASS), the release bars,
the goals (23.0 mW power with the counted memory accesses, the frozen
outline, the bench figures) and every own check that `make signoff` runs, in
one run. Nothing is pending, and `signoff/pending` does not exist. The power
row gives the sign-off command's figure with the counted accesses, which
`make macro_access` holds to its own count of 22.196 mW. The keys are the
per-instance differences of that count, generated by `make macro_access_keys`,
and the check fails when they go stale.

Open: the 144 MHz grade is specified, its testbench passes, and a trial
layout met its timing, but no layout has been signed off at 144 MHz, since
the sign-off configuration has no `func_144` mode yet. The capture patterns
must be generated again from release 3.1's
netlist and chain file, and no chip-level placement of the process monitor
against the abstract's OVERLAP outline was run. The locked limit of 62,000
cells lies at twice the planned count, so the sign-off size check allows up
to 93,000. The count covers the memory macros only. Register gates that
stay open would change only power, which the analysis shows and the count
does not.

Limits of the design and of its checks:

- The delay memory's read register takes the macro's outputs at every edge
  and relies on them holding from one read to the next, as the kit's model
  does. A gate on it was estimated to save nothing once its own tree is
  paid for, so it stays ungated.
- The count runs on the RTL workload run. At every make signoff the final
  netlist's workload run must give the same count at all 11 memory ports.
- The bench's integrate run checks exact integration over three passes. The
  window's saturation after 512 passes is checked only by the analysis
  comparison (`make analysis`), on banks preloaded in simulation.
- Six mutants survive the sign-off command's mutant check, 2 of 30 over all
  modules and 4 of 20 in control logic, at the same sites as in release 3.0
  and none of them in the real-time path. None of them changes what the
  specification fixes at the ports, and the Verification chapter gives each
  argument. Eight hand-drawn mutants of the delay line change nothing at the
  ports, and two of them, a write or a read at every edge, would cost only
  power.
- Synthesis infers no clock gate: its tool takes no enable behind a clear
  that passes the reset synchronizers' test-mode bypass, which covers every
  enable of the block ([tools/README.rst](tools/README.rst)). The enable
  groups of 16 bits or more therefore have load gates in the RTL. Sign-off's
  bench rules keep the bench at the ports. The unit testbench of the real-time
  path checks the delay memory's write edge and read rate at the macro's pins,
  and the same-word assertion in the memory wrapper runs in every RTL
  simulation.
- The power figure holds for the workload run's 39 harmonics. At 127
  harmonics in steady operation the DFT is busy about half the frame, and
  the Integration chapter estimates about 0.7 mW more for the DFT and
  0.77 mW more for the banks' reads, about 23.7 mW in all, over the goal of
  23.0 mW that the workload run meets.
- Sign-off timing and drop use the kit's SRAM views as given.
- When `rst_smp_n` falls within one clk_q period plus one clk_cfg period
  after a register access, the access runs again after the reset, as the
  Interface chapter states. No testbench run checks that case.
- The `harmonics` run fails with `+seed=3` and a random start, which is not
  one of the twelve runs (Verification, What is not verified).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit testbench of the real-time path, the bench at 6.944 ns, the access count's small case and bad inputs, the flow through placement with the spares and scan chains, equivalence of the placed netlist with the RTL, the early sign-off, sign-off's placement checks and the floorplan check |
| `make gds` | synthesis, layout (floorplan, scan swap, power grid, placement, spares, scan stitching, clock tree, routing, clock trim, timing ECO, finishing) and GDS into `build/pkda/` |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, one SDC a mode, scan chain order |
| `make signoff` | rebuilds everything from the checkout, runs `signoff run signoff/pkda.toml` and the project's own checks, and writes the worst-path reports |
| `make power_table` | splits the last sign-off run's power by unit, by clock, by memory and behind each clock gate, with each gate's idle fraction |
| `make macro_access` | counts every memory port's accesses at its own clock in the workload run, gives the corrected power by memory and holds the sign-off configuration's `macro_mw` keys to the count; `make macro_access_keys` prints the keys |
| `make realtime_unit` | runs the unit testbench of the real-time path |
| `make bench_grade` | runs the twelve bench runs at the 144 MHz grade, 6.944 ns (`GRADE_PERIOD_NS=8.68` for the other grade) |
| `make final_export SMP_PERIOD=6.944 BUILD=build/grade_144` | builds a layout for the 144 MHz grade in a folder of its own |
| `make grade_paths_slow`, `_fast` | sorts every endpoint's worst path of a layout into timing classes at the period that `SMP_PERIOD` gives |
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
