Verification
============

The aligner is verified at its ports. One self-checking top-level testbench,
``pkda_tb``, drives the block as the chip top does and compares what comes out
with the specification and with a reference model of the real-time path. The
sign-off command runs this testbench on the RTL, on the synthesized and final
netlists, for coverage and for mutants. Short checks of the project's own cover
what the command does not measure, on the netlist and on the layout.

Testbench
---------

The testbench is written from the Interface, Real-time path, Correlator,
Harmonic analyzer and Clocks and resets chapters and from the reference
models. It instantiates ``pkda`` once, as ``dut``, and touches nothing but its
ports. The sign-off command's bench rules hold it there, because a bench may
not reach inside the design, use DPI or write files. The testbench therefore
cannot check an internal edge or node directly, such as the clock edge on which
the delay memory writes or the output of a reset synchronizer. It sees only
their effect at the ports.

It is built from these parts.

- Clocks. ``clk_smp`` runs at the period given by ``+period_ns``, which the
  sign-off command sets to 8.68 ns and the grade check to 6.944 ns, and
  ``clk_cfg`` runs at 40 ns with a phase unrelated to it. Every figure that
  counts one clock in periods of another is computed from the two periods of
  the run (Testbench at both clock grades).
- Streams. The pickup and kicker inputs come from a beam of chosen revolution
  harmonics with noise, a counter, random or constant data, an impulse, a
  vector file, or a feedback path that returns ``dac_data`` as the kicker
  stream after a set number of edges, so that the loop can lock. The inputs
  change 1 ns after each ``clk_smp`` edge, and every input and every
  ``dac_data`` value is recorded.
- Register port. One process runs the four-phase transfers. Monitors check
  the handshake at every ``clk_cfg`` edge in every run: ``cfg_ack`` rises only
  for a request and never falls while ``cfg_req`` is high, ``cfg_rdata`` holds
  while ``cfg_ack`` is high and outside reads, ``cfg_ack`` is low while
  ``rst_cfg_n`` is low, and no address other than ``ID`` and ``STATUS`` is
  acknowledged once ``rst_smp_n`` has been low for six ``clk_cfg`` cycles.
- Real-time model. ``tb/pkda_tb_model_pkg.sv`` holds a cycle model of the
  input unit, the delay line and the interpolator, with the coefficient sets
  of the Real-time path chapter. The edge on which a ``DELAY_SET`` write
  reaches the delay line cannot be seen at the ports, so the testbench keeps a
  copy of the model for every edge on which the write can land, clocks all of
  them, and drops each copy whose output differs from ``dac_data``. A run
  fails when no copy is left.
- Analysis model. The testbench reads the snapshots and the bank words through
  the memory window and computes from them the correlation, the DFT, the
  CORDIC phase and magnitude, the unwrapped phases and the fit, as the
  Correlator and Harmonic analyzer chapters specify. It compares the banks,
  the harmonic store and ``ERROR`` with its own results, and it applies the
  steering law to every update.
- Constants. ``tb/pkda_tb_pkg.sv`` holds the register map with its reset
  values and write masks, the minimum reset lengths and the steering law.

The reference models stand in ``model/``. ``model/realtime.py`` writes the
real-time cases ``tests/cases/realtime_*.txt``, which the ``realtime`` run
plays at the pins, and the testbench checks its own model against every column
of each file before it uses the file. ``model/analysis.py`` writes the cases
``tests/cases/analysis_*.txt`` of the analysis comparison described under
Own checks.

Each run selects its test with ``+test`` and ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the number of failed checks. A watchdog ends a run that
hangs. You run all twelve runs as the sign-off command does with::

   signoff run signoff/pkda.toml --only design,bench --out build/bench

``make ci`` runs them with the coverage and mutant checks.

Bench runs
----------

The runs are the ``bench`` entries of ``design.json``, in their order. ``+seed`` changes the
testbench's random choices, and ``+verilator+rand+reset+2`` starts every
register from a random value instead of zero. Review rows are those of the
Design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 14 28 34 24

   * - Run
     - Drives
     - Checks
     - Rules held
   * - ``+test=workload``
     - A beam at harmonics 1 to 60 with noise, fed back through a path of 37
       edges. The loop locks from three samples off with ``LOOP_GAIN`` 1 and
       ``STEER_EN``, ``FRAME_EN`` and ``INTEGRATE`` set, over five frames.
     - Latency of an impulse at D = 0, the error and steering of every
       update, the spacing of the updates and their frame cycle,
       ``SNAPSHOT_CYCLES``, convergence, no saturation, the last pass's banks
       against the snapshot's correlation, a capture that starts with a turn.
       It prints the four bench figures.
     - Specification: Latency, Sizing. Harmonic analyzer: Frame, Fit,
       Steering, Bank clearing. Correlator: Snapshot, Correlation pass. Review
       rows R3, R8, R9, R19.
   * - ``+test=realtime``
     - An impulse at D = 0, the two top-level cases through a reset of
       ``rst_smp_n``, the five unit cases of the model with their target
       changes written to ``DELAY_SET``, and new targets aimed at falling
       steps.
     - Latency and gain of the impulse, the top-level cases word by word,
       every ``dac_data`` value against the model while the delay slews,
       rising and falling coarse steps, reversals of the target during a
       slew, ``DELAY_NOW`` at the end.
     - Real-time path: Output, Pipeline, Slew, Coarse steps, Start after
       reset, Checking at the top level. Specification: Latency. Review row
       R1.
   * - ``+test=far``
     - The loop with ``LOOP_GAIN`` 0 from D = 0 to a needed delay of 200
       samples and from 230 to 20 samples, then with ``LOOP_GAIN`` 1 from 100
       to 250 samples.
     - The error and steering of every update, D near its target after two
       updates, D never held at a limit.
     - Harmonic analyzer: Steering. Review rows R2, R20.
   * - ``+test=step``
     - The loop locked at D = 0xCA0 with ``SETTLE`` 0, delay steps of 200
       samples down and 150 up written late in a frame, then a step of 100
       samples that the loop takes itself. After a new start, random
       samples with the kicker stream 45 samples behind, ``STEP_LIMIT`` 0
       and ``SETTLE`` 14,045 for five frames, and a ``DELAY_SET`` write of
       the value in force 40 ``clk_q`` cycles before the fifth.
     - The error and steering of the following frames, which hold only if
       the capture waits for the slew to end. With zero steps, an update in
       every frame and no ``SKIP_LATE``, ``ERROR`` against the testbench's
       fit of the harmonic store's phases, D unchanged and the stamp at U,
       and the capture running at cycle 80 of the frame after the write.
     - Harmonic analyzer: Frame, Settings of a frame, Steering. Review row
       R4.
   * - ``+test=markers``
     - The loop with regular markers, markers missing for two frames, the turn
       moved by 77 samples, one extra marker, ``SETTLE`` 0xFFFF,
       ``CLEAR_COUNTS``, and 300 turns of 255 samples.
     - ``MARKER_ERRORS`` after each change, updates that go on without
       markers, captures that follow the moved turn, a frame without capture
       counted in ``SKIP_LATE``, every count cleared, a count past 255.
     - Real-time path: Sample-in-turn counter and marker errors. Harmonic
       analyzer: Skipped updates. Review row R6.
   * - ``+test=harmonics``
     - A beam at harmonics 120 to 127 and then 1 to 8, with the ranges 20 to
       20, 126 to 127 and 1 to 2, and no signal with ``MAG_THRESHOLD`` 1.
     - ``SKIP_DENOM`` for one harmonic, convergence at the top and the bottom
       of the range, ``SKIP_MAG`` without signal, D unchanged on a skip.
     - Harmonic analyzer: Fit, Skipped updates. Review rows R10, R11.
   * - ``+test=memwin``
     - A counting pickup stream and a random kicker stream, with frames and
       no steering.
     - A snapshot read issued during the capture waits for the capture and
       the pass and returns the new snapshot, both snapshots against the
       streams, all 256 lags against the snapshot's correlation, the harmonic
       store and ``ERROR`` against the testbench's DFT and fit for harmonics 3
       to 100, select 7.
     - Interface: Memory window, Requests that meet. Correlator: Snapshot,
       Correlation pass, Accumulator banks, DFT, Memory window. Harmonic
       analyzer: Harmonic store, Fit. Review row R16.
   * - ``+test=integrate``
     - Constant full-scale negative inputs with ``INTEGRATE`` set and
       steering off for three passes, then ``CLEAR_BANKS``, then
       ``STEER_EN``.
     - Every lag at exactly 2^22 times the pass count, no saturation flag,
       an overwrite after ``CLEAR_BANKS`` and with steering enabled.
     - Correlator: Accumulator banks. Harmonic analyzer: Bank clearing.
       Review rows R17 (in part), R19.
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - Power-up from a random state, then beam, feedback, frames and a slew
       with each reset alone, both together and overlapping, at their minimum
       lengths. ``rst_cfg_n`` in each of 16 cycles of a write and of a read,
       ``rst_smp_n`` in each of 16 ``clk_q`` cycles of a read and of a write,
       ``rst_smp_n`` in each of 12 ``clk_q`` cycles of a ``CLEAR_COUNTS``
       write, alone and with ``rst_cfg_n``, ``rst_cfg_n`` alone for 12 to 16
       cycles with a ``STATUS`` read standing at its release and a second
       one after it, with turn markers on the first
       edges after each release, ``rst_cfg_n`` during waiting snapshot reads,
       12 random resets in traffic, ``rst_smp_n`` in the capture request, five
       releases at random points of the cycle, and test mode.
     - Reset values, settings kept over ``rst_cfg_n``, ``STATUS`` during
       ``rst_smp_n`` and 0 from the first cycle after ``rst_cfg_n`` alone, a
       transfer in the first cycle after each reset, no mixed
       or repeated write and no late acknowledge, ``MARKER_ERRORS`` after an
       aligning marker on edge R + 2 and a disagreeing one on R + 3 to R + 9,
       no capture after a reset in its request, ``dac_data`` from edge R + 18
       and a ``DELAY_SET`` departure on an edge R + 2 modulo 4 (R is the first
       edge with ``rst_smp_n`` high), ``dac_data`` two edges earlier in test
       mode, and a snapshot and banks in test mode.
     - Interface: Register port, Requests that meet, Resets. Clocks and
       resets: Divider, Resets, Minimum reset lengths. Real-time path:
       Sample-in-turn counter and marker errors. Review rows R18, R21, R22.
   * - ``+test=regs``
     - Every address, patterns on every read-write register, writes to
       read-only and unused addresses, ``COMMAND``, ``MEM_DATA`` across the
       wrap, slews up and down, an extra marker, and ``DELAY_SET``,
       ``CLEAR_COUNTS`` and ``STEP_LIMIT`` writes aimed at chosen ``clk_q``
       cycles around the loop's update and the capture request.
     - Reset values, read-back with the 0xFEF limit, no effect of the other
       writes, unused addresses reading 0, ``cfg_rdata`` kept over writes,
       the ``MEM_ADDR`` wrap, ``DELAY_NOW`` and slew done during a slew, the
       outcome of a write in the update's cycle, before it and after it.
     - Interface: Register map, Register port, Requests that meet.
   * - ``+test=resets +seed=2``
     - As the first resets run, from a zero start with other random traffic
       and release points.
     - As the first resets run.
     - As the first resets run.
   * - ``+test=realtime +seed=2 +verilator+rand+reset+2``
     - As ``+test=realtime``, from a random start with other random data.
     - As ``+test=realtime``.
     - As ``+test=realtime``.

Bench figures
-------------

The workload run prints four figures, which the sign-off command records and
holds to the specification's limits through its goals. The values below come
from the bench check of ``signoff --only design,bench,coverage,mutants`` on
the working tree at commit 6f61f8f, and the Sign-off pass run (commit 9e4a980)
recorded the same values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Value, workload run
     - Rule
   * - ``adc_to_dac_cycles``
     - edges from an impulse at ``adc_pu_data`` to its output on ``dac_data``
       at D = 0
     - 13
     - Specification, Latency
   * - ``lag_macs``
     - ``CONFIG`` [4:0]
     - 8
     - Specification, Sizing
   * - ``snapshot_cycles``
     - ``SNAPSHOT_CYCLES`` after the first frame
     - 8,192
     - Specification, Sizing
   * - ``update_cycles``
     - difference of ``UPDATE_STAMP`` between two consecutive updates
     - 33,000
     - Harmonic analyzer, Frame

The workload run is also the sustained workload from which the sign-off
command takes the switching activity for its power and drop analysis.

The sign-off command runs every bench run on the synthesized and on the final
netlist from three random starts and from all ones. In the Sign-off pass run
(commit 9e4a980) this passed 24 of 24 items, with the testbench of that
commit. ``signoff --only design,bench,coverage,mutants`` on the working tree
at commit 6f61f8f measured 98.3% of the RTL's lines (1,279 of 1,301) and 97.8%
of its branches (582 of 595) over all runs, and passed all 12 bench runs.

Own checks
----------

The project's own checks cover what the sign-off command does not measure.
Each one runs within a time limit (``CHECK_TIMEOUT_S``, 900 s unless you set
it), prints its progress, and leaves its verdict in ``checks/NAME.verdict``
under the build folder: PASS, FAIL from the check itself, or ERROR when it
timed out or ended without a verdict. ``make signoff`` runs all of them after
the sign-off command. ``make check_fail`` runs each bad case and passes only
when every check fails on its input by its own verdict, not by an error.

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - Check
     - What it checks
     - Target
     - Bad case in ``make check_fail``
   * - Clock report
     - Insertion delay of every clock and skew within each domain and between
       launch and capture clocks on crossing paths, against the rules of the
       Clocks and resets chapter (Insertion delay), on sign-off's parasitics
       where its last run judged the same layout. The ``_144`` reports take
       the functional constraints at 6.944 ns. The clock pins of the listed
       spare flops are left out, and a listed spare with a clock, a loaded
       output or a driven input fails.
     - ``clock_report_slow``, ``clock_report_fast``,
       ``clock_report_slow_144``, ``clock_report_fast_144``
     - ``bad_clock_report``: a small tree with six delay cells on the
       ``clk_q`` branch and two on one ``clk_smp`` leaf.
       ``bad_clock_report_spare``: a spare flop on a clock leaf
   * - Views check
     - The hand-off views read back as the chip top reads them, each timing
       model against the netlist in ``func`` and in ``func_144``
       (Integration, Hand-off views).
     - ``views_check``
     - ``bad_views_pin``: ``adc_turn`` moved 10 um in the abstract.
       ``bad_views_corner``: the fast model handed off as the slow one.
       ``bad_views_metal3_gap``: a 10 um gap in the Metal3 cover.
       ``bad_views_keepout``: a Metal2 obstruction in the keep-out
   * - Utilization
     - Standard-cell utilization at placement against the target of the
       Floorplan chapter, 52% within 1.5 points, with and without the spares.
     - ``utilization``
     - ``bad_utilization``: 24 scan flops on an outline of 160 x 100 um
   * - Layout rules
     - On the final GDS, an empty keep-out below TopMetal1 (device layers
       included), every pin on its edge, nothing on TopMetal2, and the kit's TM2.bR spacing.
     - ``layout_rules``
     - ``bad_layout_rules``: ``dac_data[0]`` on the west edge, Metal3 and
       Metal5 in the keep-out, TopMetal2 in the block, two wide TopMetal2
       lines 3 um apart
   * - Scan shift
     - The eight chains traced through the final netlist and compared with
       the chain list, then a pattern shifted through every chain at 20 MHz
       from an unknown start in the simulator.
     - ``scan_shift``
     - ``bad_scan_shift``: the second flop of chain 4 with its scan enable
       tied low. ``bad_scan_chains_missing``: no chain list
   * - Four-state checks
     - A four-state simulation from an unknown start in which ``dac_data``,
       ``scan_out``, ``cfg_ack`` and acknowledged ``cfg_rdata`` are never
       unknown after both resets, through reads of the registers and two
       writes.
     - ``xcheck_rtl``, ``xcheck_netlist``
     - ``bad_xcheck``: a netlist whose acknowledge register has no reset
   * - Clock phase
     - Twelve resets of 1 to 32 cycles, started at different points of the
       cycle. Both divided clocks are low in reset and rise together first,
       and every later rise falls on a ``clk_smp`` edge, two and four edges
       apart. The netlist also runs from two random starts.
     - ``clock_phase_rtl``, ``clock_phase_netlist``
     - ``bad_clock_phase``: a divider whose ``clk_q`` rises where
       ``clk_half`` falls
   * - Analysis comparison
     - The correlator and the analyzer against every intermediate of
       ``model/analysis.py``, in seven cases in release 1.1: lock, far target
       in both directions, crossed limits, one harmonic, an empty range and a
       saturating window. Release 1.2 adds ten cases of the step limit, 17
       in all (Release 1.2).
     - ``analysis``
     - ``bad_analysis``: the lock case with two wrong values
   * - Real-time path unit testbench
     - ``pkda_realtime`` alone against the Real-time path chapter, every
       output and the delay memory's port enables (Real-time path unit
       testbench).
     - ``realtime_unit``
     - ``bad_realtime_start``, ``bad_realtime_reset_write`` and
       ``bad_realtime_read_rule``: copies of the RTL that each undo one fix
       of the delay line
   * - Register port unit testbench
     - ``pkda`` with ``rst_smp_n`` falling at every ``clk_smp`` edge of a
       register port transfer, at 8.68 and 6.944 ns, against the Interface
       chapter (Register port unit testbench).
     - ``regs_unit``
     - ``bad_regs_unit``: a copy of the RTL whose port side acknowledges a
       transfer that the reset withdrew
   * - Grade check
     - The twelve bench runs at the 144 MHz grade, 6.944 ns (Testbench at both
       clock grades, Grade check).
     - ``bench_grade``
     - ``bad_bench_grade_format_late``, ``_format_early`` and
       ``_update_late``, each at 6.944 ns (``_144``) and 8.68 ns (``_115``):
       copies of the RTL with the DAC format or the loop's update one cycle
       off
   * - Floorplan check
     - The placed design against the floorplan and scan targets (Floorplan,
       Checks).
     - ``flow_check``
     - ``bad_flow_check``: a small layout with a cell in the keep-out, a
       turned memory, pins on the wrong edges and no scan chains, among
       others. ``bad_flow_check_spare``: a spare flop on ``clk_smp``.
       ``bad_flow_check_cluster``: the placed design without one cluster
   * - Spare distance
     - The largest Manhattan distance from a functional cell to a cluster
       holding each spare type, at most 150 um (Floorplan, Spare cells).
     - ``spare_distance``
     - ``bad_spare_distance``: the placed design and the spare list without
       one cluster
   * - Power table
     - Sign-off's power split by unit, by clock and behind each clock gate,
       with every register reaching a clock root other than the listed spare
       flops.
     - ``power_table``
     - ``bad_power_table``: a table cut short. ``bad_power_table_spare``: a
       spare flop on ``clk_smp``
   * - Memory access count
     - Every memory port's accesses counted at its own clock in the workload
       run, the corrected total against 23.0 mW, the configuration's macro
       keys against the count, and the final netlist's counts against the
       RTL's (Memory access count).
     - ``macro_access``
     - ``bad_macro_access_total``, ``_liberty``, ``_pin``, ``_short``,
       ``_clock`` and ``_key``: the small case with one fault each
   * - Equivalence
     - The final netlist proved equal to the RTL, with the spare flops held
       to the spare list (tools' README).
     - ``equivalence``
     - ``bad_equivalence_spare``: the final netlist with a spare flop on
       ``clk_smp``
   * - Docs
     - Every document in ``doc/`` built to HTML, with every warning counted
       as an error.
     - ``docs``
     - ``bad_docs``: the documents with a reference to a missing section

Release 2.1 judged its metal-only ECO with more checks, which its commit
6f99f1d keeps with their bad cases: the ECO stage's comparison of its layout
with release 2.0's, the abstract and the masks compared with release 2.0's
(``abstract_equal``, ``mask_compare``), the spare distance after the ECO
(``spare_distance_eco``), and a table of used spares that the clock reports,
the power table and the equivalence job read. Release 3.0 builds every view
from the RTL, so the checks below judge the one design that the sources
build.

In the Sign-off pass run (commit 9e4a980) every own check that ``make
signoff`` ran passed. Its record lists the clock reports, utilization, layout
rules, scan shift, the netlist four-state and clock phase checks and the
analysis comparison (all seven cases). The views check and the docs check
joined ``make signoff`` after that run. In the release 3.0 run record
``make check_fail`` passed its 21 bad cases. Release 3.1 adds the three of
the unit testbench and the six of the access count, and all 30 failed as
they must on the release 3.1 layout. Release 4.0 has 40 bad cases, with the
six of the grade check, the register port unit testbench's, the two of the
release 3.1 rebuild and the netlist run's. Release 4.1 takes the release 3.1
rebuild and its two bad cases out of ``make signoff`` and ``make
check_fail``, which leaves 38 bad cases. In the release 4.1 run every own
check of ``make signoff`` passed (runs/release_4_1.rst).

``make ci`` runs these parts one after the other and reports each:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Work
   * - ``ci_function``
     - the sign-off command's lock, design, bench, coverage and mutant
       checks
   * - ``ci_realtime_unit``
     - the unit testbench of the real-time path
   * - ``ci_bench_grade``
     - the twelve bench runs at 6.944 ns
   * - ``ci_macro_access``
     - the access count's small case, then its six bad cases through ``make
       check_fail``
   * - ``ci_flow``
     - the flow through placement, with the spares and the scan chains
   * - ``ci_equivalence``
     - the placed netlist proved equal to the RTL
   * - ``ci_early``
     - the sign-off command's early check on the placed DEF
   * - ``ci_layout``
     - the sign-off command's placement, macro and grid checks on the placed
       layout
   * - ``ci_flow_check``
     - the floorplan check

The count of the design itself needs sign-off's power analysis of the routed
layout, which CI does not build, so CI runs the count only on its small
case. On a fresh clone of the release 3.1 commit with an empty home folder,
``.ci/run`` passed all eight parts in 5 min 21 s, of which the unit testbench
took about 1 s and the count's part about 3 s, well inside the 20 minutes
that CI aims at.
The grade check's part, ``ci_bench_grade``, took 85 s on its own from an
empty work folder (Testbench at both clock grades, Figures). With it,
``.ci/run`` passed all nine parts on a fresh clone of commit 6b88dac with an
empty home folder in 6 min 58 s, of which the grade check's build took 63 s.

Real-time path unit testbench
-----------------------------

``tests/realtime/realtime_tb.sv`` drives ``pkda_realtime`` alone and checks
it against the Real-time path chapter, from which it was written. It is an
own check, not a bench run of the sign-off command, so it may also watch the
pins of the delay memory's macro through a hierarchical reference. It runs
in four states from an unknown start, so an unknown bit on a checked output
or enable is a failure. You run it with ``make realtime_unit``, which ``make
signoff`` and ``make ci`` include. ``tools/realtime.sh`` compiles the sources
of ``design.json`` from ``rtl/`` or from the folder that you name, and
``+random_edges=N`` sets the length of the random case.

After every clk_smp edge the testbench checks the following:

- ``dac_data`` is 0 after edges 1 to 16 and follows the formula of the
  Output section from edge 17 on. The testbench forms it from its own
  history of samples and delays, with the chapter's coefficient table.
- ``delay_now`` and ``slew_done`` follow the slew rule, with targets above
  0xFEF clamped, and ``pu_sample`` holds the sample captured.
- In reset, ``dac_data`` and ``delay_now`` are 0 and ``slew_done`` is 1.

At every clock edge of the macro it checks that neither port is enabled
while ``rst_n`` is low, that the enables are known, that port A's are those
of a write and port B's those of a read, and that port A writes word k at
edge 2k + 2 and at no other edge. The simulator evaluates the wrapper's
same-word assertion as well, and the check fails when the simulator exits
with an error even where the testbench passes.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Case
     - Stimulus
     - Review rows
   * - start
     - A reset from an unknown state, with ``delay_target`` at 0x006 from
       edge 1, so that the first output after the hold weights x[0] and
       x[1] through taps 7 and 6 of set 6. Port B's reads are then counted
       over 2,048 edges at D = 0x006.
     - P8, P9, P7
   * - falling steps
     - Falling steps to c = 0 to 7, 15, 16, 63, 64, 127, 128, 200 and 253,
       each at both parities of m and followed one edge later by a rising
       step. The slew comes down from phase 4 above the step and returns
       there, through sets that weight all eight taps.
     - P6, P14
   * - reset in mid-traffic
     - The start case again after a reset that leaves old samples in the
       memory.
     - P8
   * - rising slew
     - A rising slew from 0 to 0x40, whose rising steps fall at m even and
       odd, then D held at 0x035 while port B's reads are counted over
       2,048 edges.
     - P7
   * - random
     - 1,000,000 edges with a new target about every 700 edges: the top of
       the range, targets above 0xFEF, small and random targets, reversals
       by one sixteenth and short falling slews.
     - all
   * - coefficient gate
     - A reset at D = 0, a slew to 0x013 and a hold there, with ``scan_en``
       raised for 64 edges and lowered again. The rising edges of the
       coefficient registers' gated clock are counted and must be 1 in the
       first 300 edges, 19 in the slew of 19 sixteenths, none in the hold,
       64 while ``scan_en`` is high and none after.
     - V5

Every case runs on random input and reports the outputs that it checked.
Port B's reads must be 0.5 of the edges within 0.01 in both counts, because
at a constant delay the read schedule reads at every second edge. At the end
the testbench fails when no falling step followed by a rising step was taken
to c = 0, 1, 2, 3 or 4 and above at either parity of m, or when rising steps
are missing at either parity. The last line is ``realtime: PASS`` or
``realtime: FAIL`` with the counts of wrong outputs and failed checks.

The bad cases of ``make check_fail`` run the testbench on a copy of ``rtl/``
made at each run with one fix of the delay line undone by ``sed``, so that
they follow the RTL. The table gives their verdicts on the working tree of
commit a1cc3eb, where ``make realtime_unit`` passed with 1,010,352 outputs
and 4,041,438 other checks in about 1.2 s. With the coefficient gate case of
release 3.1 it checks 1,011,120 outputs and 4,044,523 other checks.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Bad case
     - Fix undone
     - Result
   * - ``bad_realtime_start``
     - The read address register resets to word 0, the first word read
       (commit 3b91899).
     - 4 of 1,010,352 outputs wrong, at edges 17 and 18 after each start,
       unknown after the first.
   * - ``bad_realtime_reset_write``
     - The sample count resets to -1, so that port A writes word 255 at
       every edge in reset (the x[0] part of commit de35d32).
     - 2 outputs wrong, at edge 17 after each start, and 1,010,368 failed
       checks of the port enables in reset and of the write edges.
   * - ``bad_realtime_read_rule``
     - The read rule compares the needed word with the word in the read
       register instead of the read address register.
     - Port B reads at 1.000 of the edges at D = 0x035. No output is wrong,
       because the copy keeps the carry rule of the fix.

The read count is checked only at two constant delays. Around coarse steps
the read schedule is checked only through the outputs and the same-word
assertion.

Register port unit testbench
----------------------------

``tests/regs/regs_tb.sv`` checks what the Interface chapter gives for a
register port transfer that ``rst_smp_n`` meets (Requests that meet). It
instantiates ``pkda`` whole, because the port side of the bridge, the register
file and the reset synchronizers of the clock unit meet only at the top. It is
an own check, so it also watches ``clk_q``, the register file's answer
(``access_done``) and the ``CLEAR_COUNTS`` and ``CLEAR_BANKS`` pulses through
hierarchical references, and it fills the pickup snapshot through the memory
model before the first reset. You run it with ``make regs_unit``.
``tools/regs_unit.sh`` compiles the sources of ``design.json`` from ``rtl/`` or
from the folder that you name, and runs the testbench at 8.68 ns and at
6.944 ns (``+period_ns``). The check passes only when both runs pass.

Each case writes 0x0123 to ``TARGET_LAG``, 0 to ``MEM_SELECT`` and 0x155 to
``MEM_ADDR``, then starts one access on a C0 whose phase psi lies in a chosen
quarter of T_q. ``rst_smp_n`` falls 1 ns after ``clk_smp`` edge k of C0, where
edge 0 is the first edge after C0, and stays low for 20 ``clk_smp`` cycles,
the specification's minimum. k starts at 0 and stops when the reset has fallen
after ``cfg_ack`` in four cases in a row. Every ``clk_smp`` edge from C0 to past
``cfg_ack`` therefore gets a reset, in each quarter of psi, for each of four
accesses: a ``TARGET_LAG`` write of 0xFA5C, a ``COMMAND`` write of 0x0003, a
``TARGET_LAG`` read and a ``MEM_DATA`` read. After the reset the testbench
reads ``TARGET_LAG``, ``MEM_ADDR`` and ``MEM_SELECT`` back.

The testbench sorts each case by the time of the reset. The access edge A is
the fourth ``clk_q`` edge after C0 (Port timing), and for the ``MEM_DATA``
read, whose edge the chapter does not fix, the edge on which the register file
answered. The port side takes the acknowledge on the first ``clk_cfg`` edge
after A + T_q, where the acknowledge level rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset falls
     - Outcome checked
   * - before A
     - No access before the reset and exactly one after it. ``cfg_ack``
       rises after ``rst_q_n`` is released, T_q + 2 T_cfg to T_q + 3 T_cfg
       after that access. The ``TARGET_LAG`` read returns 0 and the
       ``MEM_DATA`` read the snapshot piece 0. ``TARGET_LAG`` reads 0x0A5C
       after the write and ``MEM_ADDR`` reads 1 after the ``MEM_DATA`` read.
   * - after A, before the acknowledge is taken
     - One access on A and one after the reset, so the ``COMMAND`` write
       pulses twice. Otherwise as above.
   * - after the acknowledge is taken
     - One access on A and none after the reset. ``cfg_ack`` rises two
       ``clk_cfg`` edges after the edge that took the acknowledge, as
       without the reset. The reads return 0x0123 and the piece at 0x155,
       and ``TARGET_LAG`` and ``MEM_ADDR`` read 0 after the reset.

In every case ``cfg_ack`` rises exactly once, no access is carried out
between the fall of ``rst_smp_n`` and the release of ``rst_q_n``, a write
leaves ``cfg_rdata`` unchanged, and the ``COMMAND`` write gives one pulse of
each bit for each access. A register access after the reset must fall on the
fourth ``clk_q`` edge after a ``clk_cfg`` edge that comes after the release of
``rst_q_n`` and within three ``clk_cfg`` cycles of it. Every other transfer
is held to the Port timing table: one access on the fourth ``clk_q`` edge
after C0, and ``cfg_ack`` 3 + floor((psi + 4 T_q) / T_cfg) edges after C0. At
every ``clk_cfg`` edge the testbench also checks that ``cfg_ack`` and
``cfg_rdata`` are known, that ``cfg_ack`` rises only for a request and never
falls while ``cfg_req`` is high, and that ``cfg_rdata`` changes only when a
read is acknowledged. The run fails when one of the three outcomes is never
met for an access, or when an access ran twice with the reset more than
T_q + T_cfg after its access edge.

With the testbench added to commit ceaaebb, whose RTL is release 3.1's,
``make regs_unit`` passed, each period taking about 3 s, with these cases.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Period
     - Cases
     - Reset before A
     - Access ran twice
     - Acknowledge taken
   * - 8.68 ns
     - 600
     - 280
     - 110, with resets up to 70.4 ns after A
     - 210, with resets from 44.4 ns after A
   * - 6.944 ns
     - 651
     - 280
     - 113, with resets up to 56.6 ns after A
     - 258, with resets from 35.7 ns after A

Where the acknowledge was taken, ``cfg_ack`` rose up to 80.0 ns (8.68 ns)
and 79.8 ns (6.944 ns) after ``rst_smp_n`` fell.

``bad_regs_unit`` runs the testbench on a copy of ``rtl/`` in which the port
side, on seeing the processing domains in reset, raises ``cfg_ack`` instead of
withdrawing the request. It failed at both periods, in 1,229 of 257,757
checks at 8.68 ns and 1,256 of 262,470 at 6.944 ns, first with a
``TARGET_LAG`` write that was acknowledged in reset.

The testbench does not cut a transfer with ``rst_cfg_n`` or with both resets,
and every reset is 20 cycles long and falls 1 ns after a ``clk_smp`` edge. It
runs on the RTL only, where a synchronizer never resolves late, so the edge
that takes the acknowledge is exact. A ``MEM_DATA`` read that waits on a
capture or a MAC pass is not cut.

Memory access count
-------------------

Sign-off's power analysis weights each SRAM port's access energy with the
product of its enable pins' duties, which undercounts the accesses where the
wrappers drive those pins together (Clocks and resets, Macro access and
recovery). ``make macro_access`` counts them instead, after the sign-off
command and on the same final netlist, since it reads that run's power and
activity. It runs the testbench's workload test with a second top,
``tests/power/macro_trace.sv``, that traces the clock and enable pins of all
eight macros, first on the RTL and then on the final netlist. At every
rising edge of each port's own clock pin, behind its gate where it has one,
``scripts/macro_access.py`` takes the state of that port's enable pins, finds
the one ``when`` condition of the macro's typical Liberty file that the
state selects, and adds that condition's energy, read from the file. Ports A
and B are counted apart, each at its own clock.

For each port the check prints the clock edges, the writes, reads and idle
edges, the counted access power, the access part as the analysis weights it,
and the difference. For each instance it prints the analysis's figure and
the corrected one, in which the counted accesses replace the access part and
the rest (other pins, leakage) is kept. The corrected block total is the
analysis's instance table with every memory corrected. The check fails when

- the corrected total is over the configuration's power goal of 23.0 mW;
- an enable state selects no ``when`` condition or more than one;
- a traced pin is missing, or the trace ends before the workload finished;
- the counts of the RTL's trace differ at any of the 11 ports from those of
  the final netlist's trace, which the check writes first;
- the sign-off report was made from other sources than the checkout's;
- a ``macro_mw`` key of the sign-off configuration differs from the key that
  the count gives by more than 0.5% (at least 0.002 mW).

A key is the difference of one instance, which the command adds to every
instance of the macro, so the count gives one only where the instances agree
within 1%, and only a positive one. ``make macro_access_keys`` prints the
keys from the count. With them the command's ``power_mw``, its goal and the
drop analysis use the counted power. In the release 4.1 run the count passed
with a corrected total of 22.2114 mW, equal to the command's ``power_mw``
(22.2115 mW) within 0.0001 mW, the four keys agreeing with the count and the
counts of the RTL and the final netlist equal at all 11 ports. The
Integration chapter (Power) gives the figures of each memory.

The small case ``tests/cases/macro_access_trace.vcd`` holds a two-port
memory with its ports on two clocks, a two-port memory with both ports on
one clock and a one-port memory behind a clock gate, over 130 ns, with its
own instance table, activity, report, configuration and expected counts in
``tests/cases/macro_access_*``. ``make macro_access`` runs it before the
design, and each bad case of ``make check_fail`` changes one of its inputs.
The verdicts are those of the release 3.1 build.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bad case
     - Input
     - Verdict
   * - ``bad_macro_access_total``
     - the power goal lowered to 20.0 mW
     - corrected total 21.5800 mW is over the goal of 20.0 mW
   * - ``bad_macro_access_liberty``
     - the delay memory's Liberty file with its read-only state's condition
       turned into a second write condition
     - a write state at 4 edges matches 2 ``when`` conditions
   * - ``bad_macro_access_pin``
     - ``A_REN`` of the one-port memory taken out of the trace
     - pin missing from the trace: ``u_bank.u_macro.A_REN``
   * - ``bad_macro_access_short``
     - the trace cut at 95 ns
     - the trace ends at 0.095 us, before the workload finished at 0.130 us
   * - ``bad_macro_access_clock``
     - the buffer's read port clocked by its write clock, so that its read
       enable stands over two edges
     - 3 counts differ from the expected ones: port B shows 6 reads in 12
       edges, where 3 in 6 are expected
   * - ``bad_macro_access_key``
     - the delay memory's key 0.016 mW high, in a report made with it
     - keys differ from the count: configured 1.3100 mW, counted 1.2940 mW

CI runs the small case and the six bad cases (``ci_macro_access``).

Mutants
-------

A mutant is one bit of an operator, condition, constant or register, inverted
or stuck, or a lost reset, in the RTL as the sign-off command reads it. The sign-off
command draws 30 mutants over all modules and 20 more in control logic, and a
mutant is caught when a run fails or hangs. The figures below come from the
sign-off command's mutant check in the release 3.1 run, on the RTL of
release 3.1. The release 4.0 run, on the same RTL, gave the same figures and
the same six survivors, and so did the release 4.1 run on its RTL, with the
testbench's new cases, where mutant 29 stands five lines lower. The draw follows the text of each expression, so a
change of the RTL can renumber the mutants. On the RTL of release 3.0 (commit 3b91899)
the draw gave the same figures and left the same six survivors, under the
same numbers and at the same lines.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Replaced
   * - all modules
     - 28 of 30 (93.3%)
     - 85%
     - none
   * - control logic
     - 16 of 20 (80%)
     - 70%
     - 2 proved equivalent

Six mutants survive, none of them in the delay line, the delay memory's
wrapper, the interpolator or the one-port memories' wrappers. Because the testbench is held to the ports, the question for each is
whether it changes anything that the specification fixes at the ports. None
of them does, for the reasons given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Place
     - Change
     - Result
   * - 15
     - all
     - ``rtl/pkda_reset_sync.sv``, line 27
     - select of the test bypass of ``u_clocks.u_half_reset_sync`` stuck at 0
     - no change at the ports
   * - 29
     - all
     - ``rtl/pkda_analyzer.sv``, line 601
     - bit 1 of ``harmonic_state`` stuck at 0 in the idle test of ``fit_clear``
     - no change
   * - 90
     - control
     - ``rtl/pkda_regs.sv``, line 122
     - ``u_regs.clear_counts`` without reset
     - no change at the ports
   * - 94
     - control
     - ``rtl/pkda_lag_mac.sv``, line 112
     - the load of ``step_count`` taken in IDLE instead of PENDING
     - no change
   * - 97
     - control
     - ``rtl/pkda_dft.sv``, line 98
     - ``~start_delayed`` stuck at 1 in the start detector
     - no change
   * - 104
     - control
     - ``rtl/pkda_banks.sv``, line 214
     - the valid bit stuck at 1 in the load of the banks' write data
     - no change

The draw that this chapter recorded up to release 2.1 (27 of 30 and 15 of 20)
left the same six sites, two of them under other numbers (16 and 28). It also
left mutant 14, the write clock of the 256x16 delay memory inverted, whose
wrapper release 3.0 no longer has, and mutant 111 in the banks' address, which
the release 3.0 draw does not pick. Their arguments are kept below for those
releases.

In releases up to 2.1, mutant 14 made the 256x16 delay memory write on the falling edge of ``clk_smp``,
half a cycle after its write address and data registers change, instead of on
the next rising edge. Each word is written from the same registers, only
earlier. A read could see the difference only at the address written in its
own cycle. The read address trails that address by one more than the coarse
delay of the read, which lies between 0 and 254, so they never meet. A reset
that falls in the second half of a cycle leaves one word that the mutant has
written and the design has not. The memory is not cleared by a reset, so this
is one more stale word among those that any reset leaves. It is rewritten
before it is read, or it is read only into the windows of the first edges
after the reset, whose outputs fall in the 16 edges for which the path holds
``dac_data`` at 0 (Real-time path, Start after reset).

Mutant 15 (16 in earlier draws) makes the clk_half reset synchronizer always take its second stage.
In the functional mode that is what it takes anyway. In test mode, where
``clk_half`` is the ``clk_smp`` pin, ``rst_half_n`` then leaves reset two
``clk_smp`` edges after ``rst_smp_n`` instead of with it. The clk_half domain
idles through those edges in either case, with its state machines, counters
and valid bits at their reset values, because its inputs from the other
domains keep their reset values until a register access or a frame can start,
several edges later.

Mutant 90 removes the reset of ``clear_counts``, which holds the
``CLEAR_COUNTS`` pulse of a ``COMMAND`` write for one ``clk_q`` cycle. The
register keeps its clock and its input, so it still loads its input on every
rise of ``clk_q``, in reset or not. A pulse that stands when ``rst_smp_n``
falls is held while ``clk_q`` is stopped, and it ends on the first rise of
``clk_q``, which is edge 3 in the numbering of the Divider table of the Clocks
and resets chapter. The register's input then comes only from ``clk_q``
registers that are still in reset, so it loads 0. The ``clk_smp`` domain
runs from edge 3, or from edge 2 where ``rst_smp_n_sync`` is released on edge
1 (Divider). The first marker after its reset only aligns the counter, and a
miss is counted on the edge after the disagreeing marker, so
``marker_errors`` can first rise on edge 4. The pulse therefore clears
``marker_errors`` only on edge 3, where the count is 0 in both designs, and
the analyzer's counters are still in reset. In test mode the register is
clocked from the ``clk_smp`` pin during the reset and clears itself there. From
edge 3 on, both designs hold the same state, so the mutant changes nothing at
the ports.

A register that kept its value through the whole reset of the ``clk_q``
domain would hold the pulse until edge 11 and lose a disagreeing marker on
edges 4 to 10. The resets run checks for that. It sweeps ``rst_smp_n`` over 12
``clk_q`` cycles of a ``CLEAR_COUNTS`` write, counted from the ``clk_cfg``
edge that takes the request, drives an aligning marker on edge 3 and a
disagreeing one on edges 4 to 10, and reads ``MARKER_ERRORS``. A write that the
reset meets before the ``clk_q`` side has acknowledged it is carried out after
the reset (Interface, Requests that meet). Its clear then meets these markers
in an order that the specification leaves free, so the count may read 0 or 1,
and it must read 1 where the write was acknowledged before the reset. In a
second sweep ``rst_cfg_n`` falls with ``rst_smp_n`` and withdraws the write, so
no clear follows the reset and the count must read 1. In both sweeps, a moved
marker after the write must then add exactly one. In the sign-off run named
above the two sweeps took about 56 us of simulated time in each resets run.

The check was run on copies of the RTL of commit 6f61f8f, with the testbench of
the working tree, in Verilator with the sign-off command's options and in the
simulator from an unknown start. On a copy in which ``clear_counts`` keeps its
value through the reset, both resets runs fail in the second sweep, in
``clk_q`` cycle 3, with ``MARKER_ERRORS`` reading 0 instead of 1. On a copy
with the mutant's own form (a register with clock and input but no reset), and
on the sign-off command's mutated design with mutant 90 selected, both resets
runs pass.

Mutant 94 inverts bit 0 of the state code that selects the load of
``step_count`` with 0, so the lag-MAC sequencer loads it in IDLE instead of
PENDING and keeps it in PENDING. The counter is already 0 whenever the
sequencer is in IDLE or PENDING. The reset clears it, and each pass ends with the
counter wrapping from its last step to 0, because a pass has 65,536 /
``LAG_MACS`` steps, a power of two, and the counter is exactly wide enough.
The load therefore writes the value that the counter holds, and no register
changes.

Mutant 97 turns the DFT's start detector into a level. The analyzer raises
``dft_start`` for one ``clk_q`` cycle, which ``clk_half`` samples high on two
consecutive edges in the functional mode, and the detector lets only the first
count. The first moves the DFT from IDLE to PENDING in both designs, and on
the second edge the DFT is in PENDING, where the start is not read. The DFT is always in IDLE
when a start arrives, because the analyzer raises ``dft_start`` only after
the MAC pass of a new capture, and it starts no capture before the previous
frame's DFT has delivered its last harmonic. No register changes.

In releases 2.0 and 2.1, mutant 111 let bank 0's address register follow ``dft_lag[7:2]`` on every
lag that the DFT reads, while the bank's enable is still set only on bank 0's
own lags. The macro ignores its address while its enable is low. In every
cycle in which bank 0 is enabled its address is the design's: the
read-modify-write accesses take priority in both, a DFT read of bank 0 gives
the same address, and a memory-window read of a bank never meets a DFT read,
because the window waits until the DFT is no longer busy. Every access of the
bank is therefore unchanged.

Mutant 29 (28 in earlier draws) lets ``fit_clear`` also fire when ``dft_start`` meets the harmonic
step in HARM_STORE, whose code differs from HARM_IDLE only in that bit. The
analyzer raises ``dft_start`` only as it leaves the MAC step of a frame, and
the harmonic step returns to HARM_IDLE after each harmonic, within about 30
``clk_q`` cycles of the DFT's last result. The next ``dft_start`` follows a
new capture and a MAC pass of 4,096 ``clk_q`` cycles, so the step is always
idle when it comes, and the mutant changes nothing.

Mutant 104 lets the banks' write data load on every edge that the banks'
gate passes instead of on the read-modify-write pipeline's valid edges. Each
bank write takes place on the edge after the valid edge that loaded the
write data, and the macro samples its data input at that edge, before the
mutant's extra load takes effect. Every write therefore stores the design's
word, and the write data is read nowhere else.

Release 1.2
-----------

This section is the record of release 1.2, whose files are those of its
commit 12ed6ae. Release 1.2 is verified on the patched copy (Functional ECO
of release 1.2, Patch). The function group of the sign-off command runs on
the ECO's configuration, which names the copy's RTL and testbench::

   signoff run signoff/pkda_step_limit.toml --only lock,design,bench,coverage,mutants --out build/function

The patched testbench keeps the twelve runs above and adds the cases of the
step limit to ``far``, ``step``, ``regs`` and ``resets``. The own checks that
read the RTL (``xcheck_rtl``, ``clock_phase_rtl`` and ``analysis``) read the
patched copy, and those on the netlist and the final layout read the ECO's
layout. Utilization and the floorplan check stay on the placed design of
release 1.1, which the ECO does not change.

The patched model writes ten cases of the step limit beside the seven of
release 1.1: ``analysis_step_limit_plus``, ``_minus``, ``_wrap_minus``,
``_wrap_minus_at``, ``_wrap_plus``, ``_wrap_plus_at``, ``_at``, ``_below``,
``_zero`` and ``_frozen``. Each case sets ``STEP_LIMIT``, and the analysis
comparison also checks the latched limit, the step, whether the selected
step was limited, the new target and ``FLAGS`` bit 5. The seven cases of
release 1.1 run at the reset value of ``STEP_LIMIT``, where no step is
limited and bit 5 must stay 0.

The bench figures and the coverage and mutant figures above are those of
release 1.1. The run record of release 1.2 gives those of the patched design.

The sign-off command's draw of mutants put none into the new logic. A draw
of 45 mutants of the new lines, run by hand on copies of the patched RTL,
caught 35. Three change nothing that any input can show: the reset value of
the latched limit, that of a limited-step bit, and the limited-step bits'
enable stuck at 1. Seven survived, each for want of one more update in the
testbench, and the cases of release 2.0 catch all seven (Release 2.0):

- ``>`` turned to ``>=`` on the direct step, or on the wrap-plus step: an
  update exactly at the limit with no wrap, and one on the wrap-plus step.
- The direct step taking the negative limit for a positive step, and its
  limited bit stuck at 0: a positive step above a non-zero limit with bit 5
  read.
- The wrap-plus step taking the negative limit, and its flag taken from the
  direct step: a limit between 736 and 3,360 on the wrap-plus update.
- Bit 5 set by an update that is not applied: a limited update discarded by
  a ``DELAY_SET`` write in its cycle.

The review rows R47 to R49 named three more cases that release 1.2 left
open: a write of 0x1000 to 0x0D, a ``STEP_LIMIT`` write moved over the
cycles round a capture request, and an update with the target outside the
bounds at ``STEP_LIMIT`` 1. Release 2.0 covers all three.

Release 2.0
-----------

Release 2.0 builds the step limit from the block's own RTL, so the step limit
is now part of the block's testbench and of its sign-off configuration. You
run the function group with::

   signoff run signoff/pkda.toml --only lock,design,bench,coverage,mutants --out build/function

The testbench is release 1.2's patched bench, which the commit that applied
the step-limit patch to the sources (44dda5c) holds, with new cases at the
end of the ``regs`` run. ``git diff --stat 44dda5c -- tb/`` gives 215 lines
added to ``tb/pkda_tb.sv`` and none removed. No check was removed or
relaxed, the twelve runs of ``design.json`` are unchanged, and the four bench
figures keep their values (13, 8, 8,192 and 33,000).

Cases of a constant error
~~~~~~~~~~~~~~~~~~~~~~~~~

The new cases steer the beam of the ``DELAY_SET`` cases of the ``regs`` run,
whose kicker input is the pickup stream 60 samples late. That input does not
depend on D, so every frame measures the same error, E = 960 less
``TARGET_LAG`` in 1/16 sample, and the testbench sets D, ``DELAY_MAX`` and
``STEP_LIMIT`` through the port to the state that a case needs instead of
waiting for the loop to reach it. Each case therefore costs one frame. After
its capture request each frame clears the counts and bit 5 with
``CLEAR_COUNTS`` and writes D and ``DELAY_MAX``, and during its steps it
writes the settings of the next frame. After the update the testbench checks
``UPDATE_COUNT``, ``UPDATE_STAMP``, ``ERROR``, the new target against the
steering law with each limit that can be in force, and bit 5. The frames run
at ``DELAY_MIN`` 0 and, except in frame 1, at ``DELAY_MAX`` 0xFEF.

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Frame
     - State at the update
     - Checks
     - Covers
   * - 1
     - D 0xF00, ``DELAY_MAX`` 0x100, ``STEP_LIMIT`` 1, ``LOOP_GAIN`` 11,
       E = -320, which step 1 wraps to 3,776 and the gain shifts to exactly 1
     - D at 0x100 after one update, a move of 3,584, with bit 5 at 0
     - R49. ``>`` turned to ``>=`` on the wrap-plus step
   * - 2
     - D 0x800, ``STEP_LIMIT`` 20, ``LOOP_GAIN`` 4, E = 320, a direct step
       of exactly 20
     - D 0x7EC, bit 5 at 0, a write of 7 around the update not taken
     - ``>`` turned to ``>=`` on the direct step
   * - 3 to 5
     - D 0x800, E = 320, ``STEP_LIMIT`` from a write around the previous
       update or around the frame's capture request
     - D at 0x800 less the limit in force at the request, bit 5 at 1
     - R48. A positive direct step given the negative limit, the direct
       limited bit stuck at 0
   * - 6
     - D 0xFA0, ``STEP_LIMIT`` 100, E = -320, a wrapped step of 236 and a
       direct step of 20
     - D 0xF3C, bit 5 at 1
     - The wrap-plus step given the negative limit, its flag taken from
       the direct step
   * - 7
     - D 0xF3C, ``STEP_LIMIT`` 100, E = -320, a ``DELAY_SET`` write of 0x900
       in the update's cycle
     - No update or skip counted, ``UPDATE_STAMP`` unchanged, D 0x900,
       ``ERROR`` -320, bit 5 at 0
     - Bit 5 set by an update that is not applied
   * - after 7
     - Writes of 0x1000 and 0xF005 to ``STEP_LIMIT``
     - Read back as 0x000 and 0x005
     - R47

In the testbench ``clk_cfg`` runs at exactly 40 ns, so a frame of 33,000
``clk_q`` cycles lasts exactly 28,644 ``clk_cfg`` cycles, and every frame
meets the two clocks in the same phase. A write raised a given number of
``clk_cfg`` cycles from a frame event therefore reaches the register file in
the same ``clk_q`` cycle relative to that event in every frame. The testbench counts these offsets as the ``DELAY_SET`` writes against
the update do, and their sweep finds the offset at which such a write meets
the update in its own cycle (2 in the sign-off run).

The ``STEP_LIMIT`` writes around the update take the five offsets from two
below that offset to two above it, one in each of frames 1 to 5. Every frame
steps by the limit latched at its own capture request, whatever the offset of
the write around its update, and the next frame takes the written value
unless a write around its request lands first. The writes around the capture
request start one offset below and move one offset later after each write
that set the next frame's limit, and one earlier after each that did not. In
the sign-off run the writes at offsets 1 and 2 set the next frame's limit,
and the frame after the write at offset 3 ran with the value from before it.
``STEP_LIMIT`` read back the written value after each of these writes. The
testbench fails if a write sets the limit at a higher offset than one that
did not, or if the writes all land on one side of the request. The ports
cannot tell a write in the request's own cycle from one a cycle later,
because both leave the frame with the value from before the write, as the
Requests that meet table of the Interface chapter states.

Bench time
~~~~~~~~~~

The new frames add 8.0 ms of simulated time and 3.1 s to the ``regs`` run,
whose simulated time grows from 6.67 to 14.69 ms, and all runs together take
27.8 s of the sign-off command's 40 s. The
seconds below are the simulator's CPU time per run in the bench check of
``signoff run signoff/pkda.toml --only lock,design,bench``, whose total the
command reports as ``rtl_simulation_s``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Release 1.2 bench
     - Release 2.0 bench
   * - ``+test=workload``
     - 7.68 ms
     - 2.98 s
     - 2.97 s
   * - ``+test=realtime``
     - 0.22 ms
     - 0.12 s
     - 0.11 s
   * - ``+test=far``
     - 12.38 ms
     - 4.81 s
     - 4.64 s
   * - ``+test=step``
     - 6.64 ms
     - 2.58 s
     - 2.50 s
   * - ``+test=markers``
     - 8.46 ms
     - 3.22 s
     - 3.19 s
   * - ``+test=harmonics``
     - 6.64 ms
     - 2.50 s
     - 2.49 s
   * - ``+test=memwin``
     - 3.42 ms
     - 1.33 s
     - 1.37 s
   * - ``+test=integrate``
     - 6.15 ms
     - 2.45 s
     - 2.31 s
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - 3.28 ms
     - 1.27 s
     - 1.28 s
   * - ``+test=regs``
     - 14.69 ms
     - 2.49 s
     - 5.60 s
   * - ``+test=resets +seed=2``
     - 3.28 ms
     - 1.25 s
     - 1.26 s
   * - ``+test=realtime +seed=2 +verilator+rand+reset+2``
     - 0.24 ms
     - 0.13 s
     - 0.13 s
   * - all runs
     - 
     - 25.1 s
     - 27.8 s

Coverage
~~~~~~~~

``signoff run signoff/pkda.toml --only coverage`` on the release 2.0 RTL
measured 98.30% of the lines (1,389 of 1,413) and 97.29% of the branches
(647 of 665) with the release 2.0 bench. Release 1.2's bench reaches the same
lines and 646 branches on the same RTL. The branch it misses is the positive
limit of a limited direct step, which frames 3 to 5 take. Every line and
branch of the step limit is now reached.

Mutant figures
~~~~~~~~~~~~~~

The 45 mutants of the step-limit lines that release 1.2 ran by hand were not
kept as a list, so they were drawn again over the same lines (the lines that
the step-limit patch adds to ``rtl/``), 11 in the register file and 34 in the
analyzer, with the seven survivors and the three mutants that no input can
show among them. Each ran on its own copy of the RTL, built as the sign-off
command builds the bench, through the twelve runs until one failed. The run record of the
step-limit mutants lists all 45.

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Survive
     - No input can show them
   * - release 1.2 patched bench
     - 35 of 45
     - 7
     - 3
   * - release 2.0 bench
     - 42 of 45
     - 0
     - 3

The ``regs`` run catches the seven former survivors. Three mutants change
nothing that any input can show, for the reasons below.

The reset value of the latched limit (0xFEF with bit 0 inverted) is read only
by the step registers and the limited-step bits, which load only in the
steering step of a frame. A frame reaches that step only after its capture
request, and the request loads the latched limit from ``STEP_LIMIT`` on the
edge that starts the capture. Every reset of ``rst_q_n`` leaves the sequencer
idle, so the reset value is overwritten before any step reads it.

The reset value of a limited-step bit (the direct step's bit reset to 1) is
read only when an update is applied. An update is applied only in the result
step of a frame that is not late, which the sequencer reaches only through
the steering step, and that step loads all three bits.

The limited-step bits' enable stuck at 1 lets the bits load their compare in
every cycle instead of only in the steering step. The compare reads the
fitted error, which changes only when the division ends, the wrapped errors,
which load only in the step before steering, and the latched gain and limit,
which load only at a capture request, when the sequencer is idle. None of
them changes between the steering step and the end of the result step, and
an update is applied only in the result step. At every applied update the
bits therefore hold what the steering step gave them, and in every other
cycle nothing reads them, because bit 5 is set only by an applied update.

The sign-off command's own draw on the release 2.0 RTL gave the figures
below (``signoff run signoff/pkda.toml --only mutants -j 3``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Replaced
   * - all modules
     - 27 of 30 (90.0%)
     - 85%
     - 1 proved equivalent
   * - control logic
     - 15 of 20 (75%)
     - 70%
     - 2 proved equivalent

As in release 1.2, the draw put no mutant into the step-limit lines. Its
eight survivors are those of release 1.1 (14, 16, 28, 90, 94, 97, 104 and
111) on the same statements, and the arguments under Mutants hold for each. The
check took 802 s.

Release 2.1
-----------

Release 2.1 adds ``CONTROL`` bit 3 (``DAC_TWOS``) and drives ``dac_data`` in
offset binary from reset (Interface, DAC output format). It made the change as
a metal-only ECO on the routed layout of release 2.0, and it was verified on a
patched copy of release 2.0's RTL, testbench, model and test cases, with its
own sign-off configuration (``signoff/pkda_dac_format.toml``), ECO stage and
mutant script. Its commit 6f99f1d keeps all of them. The sources now carry the
patch, so the cases below are part of the block's testbench and run under
``signoff/pkda.toml`` with the others.

Bench cases
~~~~~~~~~~~

Release 2.1 added cases to three of the twelve runs, which stay as they are.
Two existing checks changed with the new code: the zero hold after reset
reads 0x8000, and ``CONTROL``'s write mask is 0x000F. The testbench keeps the
format in force and compares each word with the models after taking it out,
so in release 2.1 the real-time vectors and their expected words were those
of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - New cases
     - Checks
   * - ``+test=regs``
     - Writes of 0x0002, 0x0003, 0x0007 and 0xFFF3, then 0x0008 and 0x000A,
       at a constant input. Then a sweep of format changes with ``cfg_ack``
       in every quarter of the ``clk_q`` cycle.
     - Offset binary kept over the first four writes, with 0xFFF3 reading
       back as 0x0003. Two's complement after 0x0008 and 0x000A, with bits
       0 to 2 as written. The count and the window below.
   * - ``+test=realtime``
     - The five unit vector files played again in two's complement, with
       the format switched in traffic and back.
     - Every word against the model and the same expected words, and no word
       in the old format after the first word in the new one.
   * - ``+test=resets``
     - Power-up. A write of 0x000A, then ``rst_cfg_n`` alone and
       ``rst_smp_n`` alone.
     - 0x8000 in reset and in the zero hold at power-up. ``rst_cfg_n`` alone
       keeps the bit and the code. ``rst_smp_n`` alone gives 0x8000 in reset
       and in the zero hold, then offset binary. ``CONTROL`` read in the
       first cycle after each reset and again later.

The Interface chapter (DAC output format) gives the count of one ``clk_smp``
cycle from the writing ``clk_q`` edge to the first word in the new format,
and the window of that edge before ``cfg_ack``. After each ``CONTROL`` write
that changes the format, the testbench finds the first word in the new
format, from the model where it follows the port and from bit 15 where the
input holds still. In every run, the ``clk_q`` edge one cycle before that word
must lie 13.15 to 17.85 periods before ``cfg_ack`` rises, which is the
specification's 13.2 to 17.8 with its rounding. Over the 18 format changes of
the ``regs`` run, exactly one count must place a ``clk_q`` edge in the window
for every change, and that count must be 1. The run prints it as the bench
figure ``dac_format_cycles``. A gate before the output register, a missing
``clk_smp`` register and one more ``clk_q`` cycle leave counts of 2, 0 and 5
(mutants 15, 16 and 17 of the run record of the DAC format mutants).

Figures
~~~~~~~

The figures below are those of release 2.1, from the runs in the run record of
the DAC format mutants. They were made on a copy of the checkout in which the
patched ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stood in place of release
2.0's, with ``signoff/pkda.toml`` naming the patched files. In its final bench
check all twelve runs passed in 32.2 s of CPU time, against 32.0 s for release
2.0's bench run one after the other on the same machine (the 27.8 s of the
Release 2.0 section come from another run). The sign-off command recorded
``bench_dac_format_cycles`` at 1 and the four bench figures at the values
above, and the writing ``clk_q`` edge fell 13.27 to 17.77 periods before
``cfg_ack`` in the ``regs`` run. Release 2.0's figures in the table are those
of the Release 2.0 section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - RTL lines covered
     - 1,389 of 1,413 (98.30%)
     - 1,396 of 1,420 (98.31%)
   * - RTL branches covered
     - 647 of 665 (97.29%)
     - 649 of 667 (97.30%)
   * - sign-off draw, all modules
     - 27 of 30, 1 proved equivalent
     - 27 of 30, 1 proved equivalent
   * - sign-off draw, control logic
     - 15 of 20, 2 proved equivalent
     - 15 of 20, 2 proved equivalent
   * - hand-drawn mutants
     - 42 of 45 of the step-limit lines, 3 that no input can show
     - 21 of 23 of the DAC format lines, 2 that no input can show

The sign-off command's draw put one mutant into the new lines,
``dac_twos_smp`` stuck at 1 at the format gate, and the ``realtime`` run
catches it. Its eight survivors lie outside the new lines.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

The 23 mutants of the lines that the patch adds to ``rtl/`` were drawn by
hand: the bit inverted or stuck at the gate, the format on bit 14, wrong
reset values or no reset on ``dac_twos`` and ``dac_twos_smp``, a wrong write
address, enable or data bit, a wrong or missing read-back, the gate before
the output register, the format held at offset binary in reset, and the
``clk_smp`` register bypassed, inverted at its input or one ``clk_q`` cycle
late. Each ran on its own copy of the RTL through the twelve runs until
one failed. The ``workload``, ``realtime``, ``regs`` and ``resets`` runs catch
21 of them. The run record of the DAC format mutants lists all 23 with the
run and the first failing line of each. The script that runs them again on
the patched copy is in commit 6f99f1d.

A first draw on an earlier form of the patch left one survivor, the bit
written from bit 3 of the limited delay value, which differs only for a write
with bits 11 to 0 from 0xFF0 to 0xFF7. The write of 0xFFF3 in the ``regs``
run catches it. No RTL was changed for a mutant, and no check was removed or
relaxed.

Two mutants change nothing that any input can show.

- Mutant 19 writes the bit in each cycle of the bridge's access state
  instead of its first cycle alone. The address, direction and data are held
  through that state, so the second load repeats the first.
- Mutant 22 resets ``dac_twos_smp`` with ``rst_q_n`` instead of the
  ``clk_smp`` domain's reset. Both fall together, and between the two
  releases ``dac_twos`` is held at 0, so the register loads the 0 that the
  mutant holds. In test mode both follow the pin. The two differ only from a
  random start before the first reset, where no output is judged.

Netlist simulation
~~~~~~~~~~~~~~~~~~

In release 2.1 the four-state, clock phase and scan shift checks ran on the
ECO's final netlist, with the bit's flop spliced into chain 6 and its
``clk_smp`` copy into chain 0. In the release 2.1 run they passed, the scan
shift through all eight chains with 0 wrong bits, and the sign-off command's
gate-level runs of the bench passed (``gatesim``, 24 of 24 items).

Release 3.0
-----------

Release 3.0 changes the delay memory and the delay line (Real-time path), and
every other unit keeps the RTL of release 2.1. At the ports its function
differs from release 2.1 only at falling coarse steps and in the time that a
falling slew takes. The four bench figures above are those of earlier
releases, and the release 3.0 and 3.1 runs recorded the same values. The
Mutants section gives the draw of the release 3.1 run. Mutant 14 of earlier
draws lay in the 256x16 wrapper, which release 3.0 no longer has.

Real-time vectors
~~~~~~~~~~~~~~~~~

The model writes the real-time cases again for release 3.0. The four cases
without a falling coarse step (``realtime_latency``, ``realtime_marker``,
``realtime_saturate`` and ``realtime_top_rise``) come out byte for byte as in
release 2.1. ``realtime_slew``, ``realtime_range`` and ``realtime_top_fall``
equal release 2.1's up to their first falling coarse step, and every
``dac_data`` word of the seven cases agrees with the formula of the Real-time
path chapter (Output). The run record of the real-time vectors of release 3.0
gives the comparison and the bad inputs on which it failed.

Same-word assertion
~~~~~~~~~~~~~~~~~~~

The wrapper of the delay memory holds the assertion ``a_one_word``, which
fails at any clk_smp edge at which port A writes and port B reads the same
word with both ports enabled (Real-time path, Same-word rule). The simulator
evaluates it at every edge of every bench run on the RTL, and the sign-off
command fails a run in which an assertion fails. It is a check of the RTL
only, since the netlists and the mutant draw are made without assertions.

A copy of the RTL that takes the even sample at c = 0 from the memory instead
of the second staging register reads word k at edge 2k + 2, the edge that
writes it, so the assertion fails on that copy.

Such a copy is mutant 6 of the hand-drawn mutants of the delay line
(``scripts/delay_line_mutants.sh``, recorded in runs/delay_line_mutants.rst).
Its ``workload`` run stops at the first edge that reads the word being
written::

   [829000] %Error: pkda_ram_2p_256x32.sv:78: Assertion failed in pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.a_one_word

Bench cases of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's model of the real-time path forms every output from the sample
and delay history by the formula of the Real-time path chapter, so it holds
no copy of the delay memory or the tap line. The new cases run inside the
``realtime`` and ``resets`` runs, and runs/bench_3_0.rst lists each check that
changed with its reason.

- falling slews starting and ending at several phases, across coarse steps
  whose newest sample is even and odd;
- falling steps to c = 1, where the older sample comes from the carry, and to
  c = 0, where the newer even sample comes from the second staging register;
- a slew from 0xFEF to 0, which takes every falling step and wraps the word
  address about eight times, and the figure ``fall_slew_edges`` (4,079);
- target reversals that land on a falling step's edge and on the edge after
  it, which gives a rising step one edge after a falling one;
- ``DELAY_SET`` writes during a falling slew;
- ``rst_smp_n`` alone, for 20 and 21 cycles, in the middle of a falling slew.

The bench counts the falling steps that it confirms to c = 0, to c = 1 and to
c of 2 or more, each with the newest sample even and odd, and fails when a
class is empty. On the RTL of release 2.1 the same bench fails 21 checks in
each ``realtime`` run and 14 in each ``resets`` run.

Hand-drawn mutants of the delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-five mutants were drawn by hand over the new logic of the delay line,
the tap line and the memory's port enables: the wrong half for tap 0 or tap 1,
the carry not loaded, loaded early, late or from the even half, no second
staging register at c = 0, a read skipped or of the wrong word, one sample
instead of two at a falling step, a rising step that does not hold the tap
line, a write or a read at every edge, and changed reset values. The bench
catches 17. The other 8 change nothing at the ports, and runs/delay_line_mutants.rst
gives each argument: a write at every edge and a read enable left high cost
power only (about 1.9 and 1.5 mW from the typical Liberty), a carry loaded
one edge late still holds the older sample in the only window that uses it,
the sample count's reset value only renumbers the pairs, the read address
reset to word 0 reaches only taps with zero coefficients at D = 0 in the
first outputs after the start-up hold, and three mutants change registers
that no output reads. The mutants ran on a copy of the checkout at commit
258f4b7, whose ``rtl/``, ``tb/`` and ``design.json`` equal those of the RTL
freeze.

Coverage
~~~~~~~~

The bench reached 98.5% of the RTL's lines (1,462 of 1,485) and 97.5% of its
branches (664 of 681) in the release 3.0 run.

Release 3.1
-----------

Release 3.1 clocks the interpolator's coefficient set through a load gate
whose enable is the change bit ``tap_change``, carried with the phase from
the delay line, and drives the one-port memories' ``A_REN`` from the enable
and the inverse of the write (Clocks and resets, Macro access and recovery).
At the ports its function is that of release 3.0, and the testbench, the
real-time vectors and the bench figures are unchanged. In the release 3.1
run all twelve bench runs passed on the RTL, the synthesized and final
netlists passed every run from all four starts (``gatesim``, 24 of 24
items), and the unit testbench of the real-time path passed on the new RTL.

Hand-drawn mutants of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants of the new enables were drawn by hand: the coefficient gate's
enable and test enable stuck at 0 or 1, ``tap_change`` and the registers that
it comes from stuck, reset to the other value, one edge early or late, or
formed from one bit of the phase, the gate opened only at coarse steps, and
each one-port memory's ``A_REN`` stuck low, high at idle edges as in release
3.0, or high at writes too. Each runs on its own copy of the RTL through the
twelve bench runs and the unit testbench (``scripts/enable_mutants.sh``). A
gate stuck shut leaves the coefficient set at its reset value of 0, so
``dac_data`` stays 0 after the start-up hold and the bench fails. A gate
stuck open reloads the set that the registers already hold, and an ``A_REN``
that is high at idle edges or at writes as well only selects a ``when``
condition of higher energy (0.25 pJ at an idle edge of a bank, where the
design's state draws none), so these change only power. The "Enable mutants"
run record lists every mutant with the runs that catch it, or the argument
for one that changes only power.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 run
     - Release 3.1 run
   * - RTL lines covered
     - 1,462 of 1,485 (98.5%)
     - 1,468 of 1,491 (98.5%)
   * - RTL branches covered
     - 664 of 681 (97.5%)
     - 664 of 681 (97.5%)
   * - sign-off draw, all modules
     - 28 of 30
     - 28 of 30
   * - sign-off draw, control logic
     - 16 of 20, 2 proved equivalent
     - 16 of 20, 2 proved equivalent
   * - survivors
     - 15, 29, 90, 94, 97, 104
     - 15, 29, 90, 94, 97, 104
   * - corrected power, memory accesses counted
     - 23.764 mW (count on release 3.0's build)
     - 22.196 mW

Testbench at both clock grades
------------------------------

The specification now has a 144 MHz grade, at which ``clk_smp`` has a period of
6.944 ns and ``clk_half`` and ``clk_q`` periods of twice and four times that
(Clocks and resets, Clock grades). The function is the same in every
``clk_smp``, ``clk_half`` and ``clk_q`` cycle, and only the ratio to the
asynchronous ``clk_cfg`` moves, so the testbench now computes every figure
that counts one clock in periods of another, or that holds a time derived
from a cycle count, from the two periods of its run. All twelve runs pass at
both grades. The sign-off command runs them at 8.68 ns, and the grade check
``bench_grade`` runs the same testbench at 6.944 ns.

Format window
~~~~~~~~~~~~~

A ``CONTROL`` write that changes the DAC code is placed at the ports by the
first ``dac_data`` word in the new format. The ``clk_q`` edge that writes the
format register comes one ``clk_smp`` edge before that word, and it must fall
inside the window of a ``clk_q`` register's access edge before the rise of
``cfg_ack`` (Interface, Register port, Port timing): more than
T_q + 2 T_cfg and at most T_q + 3 T_cfg. The acknowledge level rises one
``clk_q`` period after the access edge, the port side's synchronizer takes
it on the next ``clk_cfg`` edge, up to one ``clk_cfg`` period later, and
``cfg_ack`` rises two ``clk_cfg`` edges after that. The testbench computes
both ends from the run's ``smp_period`` and ``cfg_period``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Window
     - In ``clk_smp`` periods
     - Met in the ``regs`` run (30 changes)
   * - 115.2 MHz, 8.68 ns
     - 114.72 to 154.72 ns
     - 13.22 to 17.82
     - 115.2 to 154.2 ns
   * - 144 MHz, 6.944 ns
     - 107.78 to 147.78 ns
     - 15.52 to 21.28
     - 109.7 to 147.7 ns

Up to release 3.1 the testbench held the window as 13.15 to 17.85 periods,
the specification's
115.2 MHz figures of 13.2 and 17.8 widened by 0.05 period for their rounding
to a tenth of a period. Computed from the periods, the ends need no rounding
allowance, and the window allows only for the simulator's time precision of
1 ps. At 8.68 ns the new window therefore lies inside the old one.

Aimed writes
~~~~~~~~~~~~

The ``regs`` run aims ``DELAY_SET``, ``CLEAR_COUNTS`` and ``STEP_LIMIT``
writes at chosen ``clk_q`` cycles around the loop's update at frame cycle U
and around the capture request. The port side takes a request on C0, and the
register file carries it out on the fourth ``clk_q`` edge after C0, so C0
must fall in the ``clk_q`` period that ends three periods before the target
edge. The testbench numbers the edges of each frame from the last release of
``rst_smp_n`` (frame cycle c of frame f begins on edge
R + 6 + 4 (33,000 f + c)), looks for the ``clk_cfg`` edge of the target's own
frame that falls in that period, at least 1 ns from either end, and raises
the request after the ``clk_cfg`` edge before it.

A frame is 28,644 ``clk_cfg`` periods at 115.2 MHz and 22,915.2 at 144 MHz,
so the frames meet ``clk_cfg`` at one fixed phase at 115.2 MHz and at a phase
that moves 8 ns a frame at 144 MHz. Because one ``clk_cfg`` period spans 1.152
or 1.44 ``clk_q`` periods, some ``clk_q`` cycles cannot be reached from a
frame's phase. For such a target the testbench holds ``clk_cfg`` low once for
1 to 39 ns while the port is idle, which moves its phase as an asynchronous
clock's phase may drift, so that a ``clk_cfg`` edge falls in the middle of the
period. In the ``regs`` run at 8.68 ns one of the 14 aimed writes needed
this, and at 6.944 ns seven did.

Each aimed write is checked at the ports in two ways. The request must rise
after the ``clk_cfg`` edge before C0, and ``cfg_ack`` must rise on exactly
the ``clk_cfg`` edge that the port timing gives for the aimed access edge,
two ``clk_cfg`` edges after the first one that comes more than T_q after the
access edge. Then the outcome must be that of the aimed cycle, as the
table shows. The run fails on any aimed write that lands elsewhere, and its
log gives the count, for example ``writes in the update's own cycle: 2 of
2`` and, for all ``DELAY_SET`` writes of the run, ``3 of 3``.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Requests that meet (Interface)
     - Aimed writes
     - Outcome required
   * - ``DELAY_SET`` write and the loop's update in the same ``clk_q`` cycle
     - ``DELAY_SET`` carried out on the edge that begins cycle U, in two
       frames and in frame 7 of the step-limit frames, where the update is
       limited
     - no update or skip counted, the written value kept, and in frame 7
       ``UPDATE_STAMP`` unchanged, ``ERROR`` set and ``FLAGS`` bit 5 at 0
   * - ``DELAY_SET`` write in an earlier cycle than the update
     - ``DELAY_SET`` one cycle before U
     - the update steers from the written target
   * - (a write after the update)
     - ``DELAY_SET`` one cycle after U
     - the update is counted and the written value replaces its target
   * - ``CLEAR_COUNTS`` and a counter increment, and an applied update that
       sets ``FLAGS`` bit 5, in the same cycle, and ``CLEAR_COUNTS`` in the
       cycle in which ``ERROR`` is set
     - ``CLEAR_COUNTS`` carried out on the edge that begins cycle U of a
       limited update
     - ``UPDATE_COUNT`` 0, bit 5 at 0, the update applied, stamped and
       limited, ``ERROR`` the new error
   * - settings write during the steps of a frame, also in the cycle of the
       update
     - ``STEP_LIMIT`` at U - 2, U - 1, U, U + 1 and U + 2 in frames 1 to 5
     - each frame steps by the limit that its own capture request latched
   * - settings write in the ``clk_q`` cycle of the capture request
     - ``STEP_LIMIT`` carried out on the edge that ends the request's cycle
       (frame 4), one cycle earlier (frame 3) and two cycles earlier
       (frame 5)
     - frame 4 runs with the value from before the write, frames 3 and 5
       with the written value

This replaces the offsets of release 2.0 (Cases of a constant error), which
stepped whole ``clk_cfg`` periods from frame to frame and held only while a
frame was a whole number of ``clk_cfg`` periods.

Changed checks
~~~~~~~~~~~~~~

Every check of the testbench that depended on the grade was changed as the
table gives. At 8.68 ns no bound is looser than before. Two checks count
only ``clk_cfg`` edges and stay as they were. No register other than ``ID``
and ``STATUS`` may be acknowledged 6 T_cfg after ``rst_smp_n`` falls, and a
write acknowledged more than 8 T_cfg after the fall must have been carried
out after the reset. ``rst_smp_n`` clears the acknowledge level
asynchronously, so an acknowledge from before the reset reaches ``cfg_ack``
within 2 T_cfg of the fall at either grade.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - Before
     - After
     - Reason
   * - Format window of a ``CONTROL`` change
     - 13.15 to 17.85 ``clk_smp`` periods before ``cfg_ack``
     - more than T_q + 2 T_cfg and at most T_q + 3 T_cfg, within 1 ps, from
       the run's periods
     - At 6.944 ns changes land 15.8 to 21.3 periods ahead, and the constants
       failed three runs (review row K1).
   * - ``DELAY_SET`` writes against the update
     - raised 7 less an offset ``clk_cfg`` periods before cycle U + 2, the
       offset moved by each outcome, no failure when none met the update
     - aimed at U, U - 1, U and U + 1, each outcome required
     - At 144 MHz a ``clk_cfg`` step passes over the update's cycle, and no
       write met it (review row K2).
   * - ``CLEAR_COUNTS`` against a limited update
     - raised at the offset of the last ``DELAY_SET`` write that met the
       update, a clear before the update accepted as well
     - aimed at U, count and bit 5 at 0 required
     - As above. The old offset missed the cycle at 144 MHz, and the check
       could not tell the two cases apart.
   * - ``STEP_LIMIT`` writes around the update
     - offsets of -2 to +2 ``clk_cfg`` periods from that offset
     - cycles U - 2 to U + 2
     - As above.
   * - ``STEP_LIMIT`` writes around the capture request
     - an offset moved by each outcome, failing only on outcomes that
       contradict each other or all on one side
     - aimed at the request's cycle and one and two cycles before it, each
       frame's limit required
     - As above, and the ports now show each outcome against its own cycle.
   * - ``DELAY_SET`` write in a limited update's cycle (frame 7)
     - raised at the offset found by the writes against the update
     - aimed at U
     - As above. At 144 MHz the write missed the cycle, and three checks
       failed.
   * - Port timing of an aimed write (new)
     - none
     - request after the ``clk_cfg`` edge before C0, ``cfg_ack`` on the
       ``clk_cfg`` edge that the port timing gives, within 1 ps
     - Ties each aim to the Interface chapter's port timing.
   * - ``FLAGS`` polls for a capture or a MAC pass
     - 30,000, 6,000, 3,000 or 2,000 reads
     - 2, 2, 1 or 0.5 frames of simulated time
     - A count of ``clk_cfg`` transfers bounded a wait in frames.
   * - Waiting memory-window read
     - 40,000 ``clk_cfg`` cycles
     - the ``clk_cfg`` cycles of 46,000 ``clk_q`` cycles, 39,928 at 8.68 ns
       and 31,942 at 6.944 ns
     - The read waits on the correlator, by frame cycle 24,783 at the latest.
   * - Watchdogs
     - 2,500 to 11,000 us a run (20,000 us before a test starts), with
       4,800 us more in ``far``, 10,200 us more in ``regs`` and 1,200 us a
       pass in ``integrate``
     - 2 to 9 frames a run (17 before a test starts), with 4 frames more in
       ``far``, 8.8 in ``regs`` and 1.04 a pass in ``integrate``, each at
       most the old time at 8.68 ns
     - The simulated time of every run scales with T_smp.
   * - End of a pass in ``integrate``
     - 400 us after the frame's start
     - frame cycle 11,520, 399.97 us at 8.68 ns
     - The pass and the DFT run in ``clk_half`` and ``clk_q`` cycles.
   * - ``rst_smp_n`` across a transfer (16 offsets)
     - each offset's ``clk_q`` period plus 0 to 30 ns
     - each offset's ``clk_q`` period plus 0 to T_q
     - At 6.944 ns 30 ns exceeds T_q, so neighbouring offsets overlapped.
   * - ``rst_smp_n`` across a ``CLEAR_COUNTS`` write (12 offsets)
     - 0 to 30 ns into the offset's ``clk_q`` cycle
     - 0 to T_q - 4 ns
     - At 6.944 ns 30 ns reached into the next cycle.
   * - First lead of a tracked ``DELAY_SET`` write
     - 24 edges
     - ceil(T_cfg / T_smp) + 19 edges, 24 at 8.68 ns and 25 at 6.944 ns
     - The wait for C0 is one ``clk_cfg`` period in ``clk_smp`` edges.

Grade check
~~~~~~~~~~~

``make bench_grade`` builds the testbench as the sign-off command does, with
Verilator (``--timing``, timescale 1ns/1ps), the files of ``design.json`` and
the kit's models of the cells and memories, and runs the twelve entries of
``design.json`` with ``+period_ns`` added last, at most four at a time. The
period is ``GRADE_PERIOD_NS``, 6.944 ns unless you set it, so
``make bench_grade GRADE_PERIOD_NS=8.68`` runs the same check at 115.2 MHz.
The build uses four jobs and is reused while its inputs are unchanged. The
testbench's main process becomes one function of about 300,000 lines, which
the compiler takes over ten minutes to optimize, so the script compiles that
function unoptimized and the rest at ``-O1``.

A run passes when its last line is ``BENCH PASS``, with no ``BENCH FAIL``,
error or failed assertion, an exit status of 0, and no time-out (300 s). The
check prints each run's verdict, simulated time, CPU time and last line, and
the first failing line of a failed run, and ends with ``bench_grade: PASS, 12
of 12 runs at 6.944 ns`` or a FAIL line naming the failed runs. A missing
Verilator or kit model, or a failed build, gives ERROR. CI runs the check as
``ci_bench_grade``.

Each bad case runs the ``regs`` entry on a copy of the RTL at one grade, and
must fail first on the line that its fault is meant for, or the case ends in
ERROR.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case (``_144`` at 6.944 ns, ``_115`` at 8.68 ns)
     - Copy of the RTL
     - First failing line
   * - ``bad_bench_grade_format_late``
     - a second format register, one ``clk_smp`` cycle late
     - ``CONTROL write of 0xfffc: first word in the new format 133.8 ns
       before cfg_ack, and the writing edge 1 clk_smp cycle before it is no
       clk_q edge`` (112.7 ns at 8.68 ns)
   * - ``bad_bench_grade_format_early``
     - ``dac_data`` formatted from the ``clk_q`` register, one ``clk_smp``
       cycle early
     - the same line, 147.7 ns (130.1 ns at 8.68 ns)
   * - ``bad_bench_grade_update_late``
     - ``update_now`` at frame cycle U + 1, one ``clk_q`` cycle late
     - ``a DELAY_SET write aimed at frame cycle U landed before the update``

Figures
~~~~~~~

In the bench check of ``signoff run signoff/pkda.toml --only design,bench -j
4`` on the testbench of both grades all 16 items passed, the bench figures kept
their values (13, 8, 8,192, 33,000, 4,079 and 1), and the runs took 36.0 s
(``rtl_simulation_s``). That figure moves by several seconds between repeats
on a shared machine, so the table gives the least CPU time of three runs, one
at a time, of the check's own build and command lines, with ``+period_ns``
set to each grade. Release 3.1's testbench took 29.2 s at 8.68 ns measured
the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 8.68 ns
     - Simulated, 6.944 ns
     - CPU, 8.68 ns
     - CPU, 6.944 ns
   * - ``+test=workload``
     - 7.68 ms
     - 6.18 ms
     - 3.07 s
     - 3.13 s
   * - ``+test=realtime``
     - 0.43 ms
     - 0.35 ms
     - 0.26 s
     - 0.31 s
   * - ``+test=far``
     - 12.38 ms
     - 9.90 ms
     - 5.04 s
     - 4.93 s
   * - ``+test=step``
     - 6.64 ms
     - 5.31 ms
     - 2.68 s
     - 2.75 s
   * - ``+test=markers``
     - 8.46 ms
     - 6.77 ms
     - 3.51 s
     - 3.53 s
   * - ``+test=harmonics``
     - 6.64 ms
     - 5.31 ms
     - 2.77 s
     - 2.73 s
   * - ``+test=memwin``
     - 3.42 ms
     - 2.76 ms
     - 1.39 s
     - 1.51 s
   * - ``+test=integrate``
     - 6.15 ms
     - 4.92 ms
     - 2.62 s
     - 2.44 s
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - 3.30 ms
     - 2.71 ms
     - 1.39 s
     - 1.52 s
   * - ``+test=regs``
     - 14.69 ms
     - 11.76 ms
     - 5.96 s
     - 6.14 s
   * - ``+test=resets +seed=2``
     - 3.31 ms
     - 2.71 ms
     - 1.37 s
     - 1.49 s
   * - ``+test=realtime +seed=2 +verilator+rand+reset+2``
     - 0.43 ms
     - 0.35 ms
     - 0.29 s
     - 0.29 s
   * - all runs
     -
     -
     - 30.35 s
     - 30.77 s

``make ci_bench_grade`` from an empty work folder passed 12 of 12 runs in
85 s, of which the build took 69 s and the runs, four at a time, 15 s.
``make check_fail`` with the six grade cases passed all six in 4 min 26 s. These figures come from runs on the testbench of both grades and
release 3.1's RTL. ``regs`` also passed at both grades with ``+seed=2`` to
``+seed=6`` and a random start, with every aimed write in its cycle.

What is not verified
--------------------

- The clock edge on which the delay memory writes, the outputs of the reset
  synchronizers and ``clear_counts`` during a reset are not checked directly,
  since the testbench is held to the ports. Mutants 14, 16 and 90 rest on the
  arguments above.
- With ``rst_smp_n`` alone, a ``CLEAR_COUNTS`` write that is carried out after
  the reset may clear the markers of the first edges or not, and the resets
  run accepts either count.
- The resets run checks the release of the path's reset and of the divider,
  but not the release edges of ``rst_half_n`` and ``rst_q_n``. No port shows
  the first, and only the frame timing shows the second.
- The window's saturation after 512 passes of integration is checked only by
  the analysis comparison, on banks preloaded in simulation. The integrate run
  checks exact integration over three passes, since a full-scale sum needs 512
  passes, far beyond the testbench's time.
- The model holds one sample per memory address, so it checks the function
  at the ports and not the pair organization of the delay memory. The
  staging, read and carry registers and the same-word rule are checked only
  in RTL simulation, through the outputs and the assertion, which the
  netlists do not contain.
- Sign-off timing and drop use the kit's SRAM views as given.
- The testbench is locked for release 1.1, so the clock gates are checked
  only through the ports: every run gives the same outputs cycle by cycle as
  before the gates, on the RTL and on both netlists. No run looks at a gate's
  enable directly, and mutants 28 and 104 in the new enable logic rest on the
  arguments above.
- A register behind a shut clock gate sees no clock edge in reset, so in
  simulation only the falling edge of its asynchronous reset clears it. A
  simulation that starts with the reset already low leaves such a register
  unknown until its gate first opens. The testbench, the four-state runs and
  the analysis harness all assert the resets with an edge. The hardware is
  cleared by the reset level.
- Mutants 19 and 22 of release 2.1's new logic change nothing at the ports
  and rest on the arguments under Release 2.1 (Mutants of the new logic).
- Release 2.1's bench time, coverage and mutant figures come from runs on a
  copy of the checkout with the patched sources in place of release 2.0's,
  not from a run of ``signoff/pkda_dac_format.toml``. The hand-drawn mutants
  ran in a bench compiled at ``-O0``, and the gate-level runs of the bench
  were not part of those runs.
- The sign-off draw's survivors on the patched RTL were not compared one by
  one with those of release 2.0. The record of the draw numbers one of them
  29 where release 2.0's has 28, and the arguments under Mutants were not
  checked again for it.
- No release 2.1 case cuts a ``CONTROL`` write with ``rst_cfg_n`` or
  ``rst_smp_n``. Only the Requests that meet table of the Interface chapter
  gives that outcome for the new bit.
- The window before ``cfg_ack`` is checked only at the phases that the
  testbench's ``clk_cfg`` meets. In the ``regs`` run these span 115.2 to
  154.2 ns at 8.68 ns and 109.7 to 147.7 ns at 6.944 ns, so neither end of
  the window was reached exactly.
- The ``harmonics`` run fails with ``+seed=3`` at 8.68 ns, with or without a
  random start (a measured error of -8 where +2 within 8 is expected, at
  harmonics 126 and 127), and so do seeds 2 and 11 at 8.68 ns and 7 and 12
  at 6.944 ns. None of them is one of the twelve runs. The RTL computes the
  specified E, and the testbench's loop check expects an ideal delay where
  the coefficient sets depart from it near the band's top (review row K9,
  runs/harmonics_top_range.rst). The testbench is release 3.1's and keeps
  the fault, so these runs stay failing.
- The register port unit testbench cuts transfers with ``rst_smp_n`` alone,
  with 20-cycle resets that fall 1 ns after a ``clk_smp`` edge, on the RTL
  only. Transfers cut by ``rst_cfg_n`` or by both resets, and a ``MEM_DATA``
  read that waits on a capture or a MAC pass, are left to the bench runs.
- The access count takes its energies from the kit's typical Liberty files
  of the SRAMs, and only the clock pins' conditions are counted. Each
  memory's other pins and leakage keep the analysis's figure, so the counted
  memory figures are estimates to the extent of those models.
- No workload at 127 harmonics was run for power. The Integration chapter's
  estimate for it scales the count of the workload run.
- The memory accesses are counted on the workload run at 8.68 ns only. The
  power analysis at 144 MHz takes the access keys of that count, so its
  figure leaves out a quarter of their addition, and the Integration
  chapter adds that quarter by hand. The drop at 144 MHz is analysed at the
  figure without it.
- At 6.944 ns ``make signoff`` runs the testbench on the RTL only (Grade
  check and the register port unit testbench). The sign-off command runs it
  on the synthesized and final netlists, and measures coverage and mutants,
  at 8.68 ns. ``make bench_grade_netlist`` runs the twelve entries at
  6.944 ns on the final netlist with the kit's cell models, about 500 times
  slower than the RTL, so it ran once for release 4.0 (runs/release_4_0.rst)
  and is not part of ``make signoff``. ``bad_bench_grade_netlist`` in ``make
  check_fail`` runs one entry on a copy of the netlist with two DAC bits
  swapped.
- ``make release_3_1`` rebuilds release 3.1 at ``SMP_PERIOD=8.68`` and
  compares its final DEF (SHA-256 10ff0d07...) and abstract with this
  layout's. It holds only with release 3.1's RTL, so it runs at commit
  f5285ab (release 4.0) and is no longer part of ``make signoff`` or
  ``make check_fail``, where ``bad_release_3_1_def`` and
  ``bad_release_3_1_pin`` showed it failing. From release 4.1 the abstract is
  compared with release 4.0's once, in the release run, with
  ``scripts/compare_lef.py``.
- A coefficient gate stuck open gives the same outputs, so no bench run can
  catch it. The "Enable mutants" run record gives what covers it.
