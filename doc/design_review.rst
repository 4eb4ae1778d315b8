Design review
=============

The plan of the aligner was reviewed against the requirements before design work
started, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault that a worked case
showed, with the fix that the specification now carries and the test or run that
covers it. Bench runs are named by their ``+test`` argument. A second reading of
the plan added rows R19 to R22, and the reading of the clock-gating plan of
release 1.1 (Clocks and resets chapter, Clock gating section) added rows R23
to R35. The reading of the ECO plan of release 1.2 (Functional ECO of release
1.2 chapter) added rows R36 to R40, and a reading of the step limit's
specification, its patched RTL and the ECO plan by worked cases added rows R41
to R54. The plan of release 2.0's spare cells and hand-off abstract was read
twice: the first reading gave rows N1 to N9, and a second one, by worked
cases on the placed and routed layout, gave rows N10 to N18. The change of
release 2.1 (the offset-binary DAC code, as a metal-only ECO on the routed
layout of release 2.0) and its ECO plan were read by worked cases, which gave
rows M1 to M10, and a second reading of the plan by worked cases on the
routed layout of release 2.0 gave rows E1 to E6. The ECO stage, configuration
and checks that those rows name are those of release 2.1's commit 6f99f1d.
The plan of release 3.0, a derivative of release 2.1 with a sample-pair delay
memory, was read by cases worked edge by edge through the delay line, which
gave rows P1 to P5. A second, independent reading ran a cycle model of the
plan's organization edge by edge, checked all eight taps of every window, the
same-word rule and the order of every write and read, and gave rows P6 to
P14. The plan of release 3.1, which counts every memory port's accesses at
its own clock and recovers power, was read against the wrappers, the bank
and snapshot RTL, the workload test, the kit's typical Liberty files and
release 3.0's records, with the figures worked per workload frame, which gave
rows S1 and Q1 to Q6. An independent reading of the recovery plan by worked
cases, on release 3.0's power table, its clock trees by level, and the
netlist, parasitics and trim log of a layout trial of the tree change, gave
rows V1 to V8. It found sound, edge by edge, that a gated coefficient set
equals the ungated one after reset, through slews and coarse steps and in
shift and capture, and that the insertion window and the leaf slew hold with
fewer and smaller leaf drivers, within the margins of V3. The plan of a
144 MHz grade, one netlist and one layout signed off at 115.2 MHz and at
144 MHz, was read against release 3.1's constraints, configuration,
specification, testbench and records, after a run of the sign-off command's
bench check at 6.944 ns, with the cases worked at the new clock ratios. That
gave rows K1 to K6, and the timing trial of release 3.1 at 144 MHz
(runs/grade_144_trial.rst) added K7. The trace of a failing ``harmonics`` run
(runs/harmonics_top_range.rst) added K9. The rows that waited on the grade's
closure are covered by the release 4.0 run (runs/release_4_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - D slews from 0x151 to 0x14F. The coarse delay goes from 21 to 20 and the
       read address advances by two, so one sample is never read and the next
       seven outputs lack a sample at every phase.
     - serious
     - A rising step holds the tap line for one cycle, which is exact. A falling
       step is taken at a centre-tap phase, one output uses an estimate of the
       skipped sample, and the slew pauses until the gap leaves the window. The
       remaining error bound comes from the model and is listed as a limit of the
       256x16 memory. The derivative, release 3.0, closes this row. Its
       256x32 delay memory holds sample pairs, so a falling step loads two
       samples and every output is exact (rows P1 to P5).
     - ``realtime`` (bit-exact against the model over rising and falling steps).
       From release 3.0 the model also checks every output against the
       direct formula (Real-time path, Reference model and test cases).
   * - R2
     - Target 150, D = 100, gain one half. The measured lag wraps past 128 and D
       runs to its clamp.
     - serious
     - The DFT table is indexed by h x ((l - T) mod 256), so the slope measures
       e - T, and only one contiguous harmonic range is allowed.
     - ``far``
   * - R3
     - The banks summed correlations taken at different delays, which cancel at
       high harmonics.
     - serious
     - While steering is enabled every pass overwrites the banks (see R19).
     - ``workload``
   * - R4
     - An update of 25 samples slews for 400 cycles and the next capture starts
       within 256, measuring 4.9 samples instead of 35.
     - serious
     - The update is applied at a fixed frame cycle U, and the capture waits for
       slew done plus a programmable settling time.
     - ``step``
   * - R5
     - Sinks of clk_smp from 2.1 to 2.7 ns and of the divided clocks from 2.6 to
       3.2 ns give 1.1 ns of crossing skew against 0.5 ns.
     - serious
     - The divided trees are built to match the measured latency of clk_smp,
       and the crossing skew is limited to 0.5 ns at both corners, as the
       Clocks and resets chapter states. The divider and its reset
       synchronizer form a clock-generation group on an early branch.
     - ``make clock_report_slow`` and ``clock_report_fast`` on the routed
       database
   * - R6
     - Markers return at frame cycle 28,800 and the MAC pass would end after the
       frame.
     - serious
     - The capture starts at the wrap of a free-running sample-in-turn counter,
       the frame end never interrupts a step, and a late frame skips its update
       and counts it.
     - ``markers``
   * - R7
     - Four 32x16 multipliers and their accumulators need about 110,000 um2
       against 78,000 um2 of capacity in the planned analyzer region.
     - serious
     - The DFT runs on clk_half beside the banks with two multipliers, and regions
       are sized from the first synthesis.
     - trial placement utilization and congestion
   * - R8
     - The MAC pass needs a first window and a write-back beyond 65,536 /
       LAG_MACS cycles.
     - minor
     - The first window loads during the capture, and ``snapshot_cycles`` counts
       from the first to the last MAC step.
     - ``workload`` figure
   * - R9
     - 127 harmonics in pairs take 16,384 cycles, not 16,256.
     - minor
     - The DFT moved to clk_half and takes 32,512 half-rate cycles.
     - ``workload`` frame
   * - R10
     - One enabled harmonic makes the fit's denominator zero.
     - minor
     - The update is skipped and counted.
     - ``harmonics``
   * - R11
     - Harmonics with gaps break unwrapping at an error under 128 samples.
     - minor
     - Only a contiguous range is allowed.
     - ``harmonics``
   * - R12
     - The trial outline gave 47.8% utilization, not 52%.
     - minor
     - The outline is computed from the estimate, then from the first synthesis.
     - ``make utilization`` and ``make flow_check``
   * - R13
     - One Metal5 pitch cannot land on every SRAM supply band.
     - minor
     - Each SRAM gets straps placed from its own supply pins.
     - sign-off grid check and LVS
   * - R14
     - LAG_MACS of 16 adds cells that the frame does not need.
     - minor
     - Kept, because the requirements accept 4 to 16. The count nearest 31,000
       cells is chosen without added logic.
     - first synthesis run record
   * - R15
     - SRAM inputs need about 0.9 ns of hold at the slow corner.
     - minor
     - Hold cells on every macro input, included in the estimate.
     - fast- and slow-corner hold in sign-off
   * - R16
     - A register-port read of a snapshot during the capture returns undefined
       data.
     - minor
     - The read waits for the capture's end.
     - ``memwin``
   * - R17
     - The 32-bit window of an integrating 64-bit sum wraps after long
       integration.
     - minor
     - The window saturates and sets a flag.
     - ``integrate`` checks exact integration over three passes. The
       saturating case of ``make analysis`` checks the window and flag, since
       a full-scale sum needs 512 passes, far beyond the bench's time.
   * - R18
     - A register-port handshake across a short rst_cfg_n can leave a stale
       request.
     - minor
     - The minimum length of rst_cfg_n covers clk_q seeing the request fall.
     - ``resets``
   * - R19
     - At lock D does not move, so nothing clears the banks and each frame adds
       to old sums. After an hour at lock the loop takes minutes to follow a
       one-sample drift, and a full-scale sum saturates the window after 512
       frames.
     - serious
     - While steering is enabled every pass overwrites the banks, whether or not
       D moved. Integration across frames is kept for frozen steering only.
     - ``workload``, ``integrate``
   * - R20
     - Limits 0 and 254 samples, D = 0, correct delay 200 samples. The fit reports
       +56 instead of -200, and the clamp holds D at 0 for ever.
     - serious
     - Before the gain is applied, if D less the full error falls outside the
       limits, 256 samples are added to or subtracted from the error where that
       brings it inside.
     - ``far``
   * - R21
     - rst_cfg_n clears the held address and data while the request level is in
       the clk_q synchronizer, so the register file writes zero or mixed data.
       In the other direction rst_smp_n clears read data whose acknowledge is
       already crossing.
     - serious
     - The crossing's address, write-data, write-enable and read-data holding
       registers have no reset and change only when a new transfer starts.
     - ``resets``
   * - R22
     - A snapshot read waits on clk_q during a capture. rst_cfg_n at its minimum
       length passes, the bridge sends a new write, and the old read's late
       acknowledge completes the write, which is then lost.
     - serious
     - The clk_q side cancels a waiting access when its request falls and
       returns to idle first. The minimum length of rst_cfg_n includes that
       time.
     - ``resets``
   * - R23
     - A gate shuts the registers that start or clear a unit. Behind a gate,
       the snapshot's state misses the first capture request after reset,
       ``mac_done`` stays high through the next frame, and the fit starts
       from the last frame's sums, because dft_start clears them while the
       fit's gate is shut.
     - serious
     - Control stays on the ungated clock. Gates take data-path registers
       only, and every register that a request or a start clears or loads is
       ungated.
     - ``workload``, ``step``, ``far`` on RTL and netlists
   * - R24
     - A memory-window read of a bank while the MAC pass and the DFT are
       idle. The banks' gate is shut, the bank read register keeps its last
       word, and the window returns it as the read data, or never
       acknowledges where the answer waits on that register.
     - serious
     - The banks' gate opens while a window access is out of idle, from the
       cycle after the request is taken until the acknowledge.
     - ``memwin``, ``resets`` on RTL and netlists
   * - R25
     - Synthesis gates all 2,188 enable flops in groups of 8. The removed
       multiplexers (about 39,600 um2) outweigh the gates (about 8,400 um2),
       and utilization falls to about 49.0%, outside the 52% band of 1.5
       points that the floorplan holds.
     - serious
     - Unit gates, which remove no multiplexer, come first. Gates on enable
       groups (inferred by synthesis, or load gates in the RTL where synthesis
       takes none) only on groups of at least 16 bits outside the real-time
       path and the unit gates, and the net cell-area change stays within
       about 14,000 um2 of release 1.0.
     - ``make utilization``, ``make flow_check``
   * - R26
     - A gate on the interpolator's tap line, whose 102 enable registers are
       enabled in all but one cycle per rising coarse step. It saves nothing,
       costs its own clock pin, and puts a gate into the ``clk_smp`` tree
       beside the keep-out.
     - minor
     - The real-time path (input, delay line, interpolator) has no gate,
       coarse or inferred. Release 3.1 adds one load gate of the RTL, on the
       interpolator's coefficient set, which holds the same set at 99.8% of
       the workload's edges (rows V1 to V7).
     - per-unit power table of the release 1.1 run
   * - R27
     - A leaf gate inferred on a 16-bit ``clk_cfg`` group (``cfg_rdata``) adds
       about 0.4 ns, so its registers land near 3.1 ns against the 2.6 to
       2.8 ns rule. A gated 72-bit DFT result group launches 0.4 ns late into
       ``clk_q``, and the derated crossing reaches 0.65 ns against 0.5 ns.
     - serious
     - No gate on an enable group of ``clk_smp`` or ``clk_cfg``. Every gate of
       the RTL drives a subtree with a root chain of its own, which the tree
       and trim steps set like the clock's other trees, and an inferred gate
       is moved up its tree until its sinks land with the rest. The clock
       report fails on any sink outside the rules.
     - ``make clock_report_slow``, ``clock_report_fast``
   * - R28
     - The ``clk_half`` tree, longest in release 1.0 at about 2.6 ns as built,
       has about 0.1 ns to spare. A gate adds at least 0.18 ns, so gated sinks
       land after 2.76 ns and the ``clk_q`` to ``clk_half`` crossing grows
       from 0.376 ns to about 0.5 ns.
     - serious
     - The gates replace buffer levels of the tree instead of adding to them,
       and the tree step builds the gated subtrees first and taps each gate
       by its subtree's delay.
     - ``make clock_report_slow``, ``clock_report_fast``
   * - R29
     - At 127 harmonics the DFT is busy half the frame and the bank read
       registers about 60% of it. With control ungated the saving is about
       5.0 mW, which misses 23.0 mW.
     - serious
     - The plan carries a power estimate from the workload's own busy
       fractions (harmonics 2 to 40). The goal is judged on that run, and the
       per-unit table of each run shows where the figure stands.
     - ``power_mw`` goal, ``make power_table``
   * - R30
     - A memory-window read of the snapshot after a pass, with the MAC array's
       gate shut. If the piece passed through a MAC register behind that gate,
       the read would return the pass's last sample.
     - serious
     - The window's answer register is ungated and takes a snapshot piece
       straight from the buffer's read port. The plan says so.
     - ``memwin``
   * - R31
     - One rule kept every register that a start loads ungated, while the
       table put start-loaded operands behind gates. A register that loaded on
       the edge that raises its enable would keep its old value.
     - minor
     - The rule names registers that a request or start clears. Registers
       behind a gate load only after the edge that raises the enable, and the
       enables of the CORDIC and the divider include their start register.
     - ``workload``, ``step`` on RTL and netlists
   * - R32
     - The fit gate's enable had no stated end. Read as the store write of
       the harmonic, it would shut during the last shift-and-add steps.
     - minor
     - The enable holds until the edge after the last shift-and-add step.
     - ``workload``, ``far``
   * - R33
     - The first-edge table was not derived from the units' stated pipelines,
       so an assertion written from it could be wrong.
     - minor
     - The table now counts from the enable edge through each unit's
       pipeline.
     - ``workload``, ``memwin`` on RTL and netlists
   * - R34
     - An inferred gate follows its load condition, so it is not shut in
       reset when that condition does not use the reset. The plan claimed
       every gate shut, and the chip's conditions on ``test_mode`` and
       ``scan_en`` were not in the Integration chapter.
     - minor
     - The reset statement is split between coarse and inferred gates, and
       the Integration chapter gives the test controller's conditions.
     - ``make xcheck_rtl``, ``xcheck_netlist``
   * - R35
     - The Specification still said the block has no clock gates, and the
       Floorplan chapter's tree, trim and scan steps did not mention them.
     - minor
     - Both chapters describe the gates.
     - ``make docs``
   * - R36
     - The cases of the step limit are added as a thirteenth bench run.
       ``design.json`` already lists twelve, the sign-off command's limit, so
       the design check of the ECO's configuration refuses the design, in CI
       as well.
     - serious
     - The new cases join the existing runs, the loop's cases in ``far`` and
       ``step`` and the register and reset cases in ``regs`` and
       ``resets``, with all twelve runs within 40 s together.
     - design and bench checks of the ECO's configuration in CI
   * - R37
     - The lock check is run on the patched copy. There the testbench differs
       from the locked one and no lock folder lies beside it, so the check
       fails in CI and in the release run.
     - serious
     - Both configurations run from the project's root, and the ECO's names
       the copy's files through its own design file. The frozen RTL,
       constraints and testbench stay equal to their locked copies, and the
       ECO's limits file is locked under its own name.
     - lock check of both configurations from the project's root
   * - R38
     - The window of 2.6 to 2.8 ns is applied to every clock. Release 1.1
       already has ``clk_half`` sinks at 2.812 ns and ``clk_q`` sinks at
       2.811 ns, within their rule of 3.2 ns, and the frozen tree cannot be
       trimmed again.
     - serious
     - Each clock is held to its own rule of the Clocks and resets chapter
       (Insertion delay), and each new sink lands within the spread of its
       leaf's existing sinks.
     - clock report of the ECO's layout at the slow and fast corners
   * - R39
     - CI runs a function group on each configuration and passes its aim of
       20 minutes, since the mutants alone took 857 to 1,396 s in the
       release 1.1 runs. A bench-only run instead leaves the released design
       without coverage and mutants.
     - serious
     - The function group runs on the ECO's configuration. The frozen design
       keeps its lock check, flow through global placement, equivalence
       proof, early sign-off and floorplan check.
     - measured CI time, function group of the ECO's configuration
   * - R40
     - The incremental route moves wires that the ECO did not touch. In the
       ECO stage run the router rewired two clock nets outside the repair,
       ``clk_smp`` sinks sit 0.043 ns inside both bounds, and a frozen tree
       cannot be trimmed again.
     - serious
     - Every untouched net is held as special wiring while the ECO's nets are
       routed, and the new routes are spliced back. The stage lists the
       rerouted nets and fails on one outside the ECO's own list.
     - the stage's list of rerouted nets, clock report of the ECO's layout
   * - R41
     - A scan pattern of release 1.1 that captures ``step_direct``,
       ``step_plus``, ``step_minus`` or ``access_rdata`` on the ECO's
       netlist. These 53 scan flops (41 step bits and ``access_rdata[11:0]``)
       now capture values that depend on the 28 new flops, which are off the
       chains and hold whatever the shift left in them, since the register
       file decodes random writes and the settings gate is open while the
       chains shift. The chains shift as before, but the expected responses
       of release 1.1 no longer hold, so the claim that the tester's patterns
       stay valid is wrong.
     - serious
     - The ECO and Integration chapters say that the chain file stays valid
       for shifting, and that the patterns must be generated again from the
       ECO's netlist with the 28 flops as unknown, or the captures of the 53
       flops masked. They name those flops.
     - Functional ECO of release 1.2 chapter (Changed logic, Scan) and
       Integration chapter (Release 1.2, Scan). Open: a list of the scan
       flops in the fan-out of the 28 new flops, taken from the ECO's final
       netlist and handed off with the chain file
   * - R42
     - ``[frozen]`` of ``signoff/pkda_step_limit.toml`` keeps
       ``clock_tree`` and ``placement`` with an empty ``except``. The 28 new
       flops are new sinks of their trees, and the stage removes the cells of
       an old cone that drive nothing after the copy (ECO stage, step 3),
       while the placement rule allows no start cell to move or go. The
       frozen check fails on both.
     - serious
     - ``except`` names the 28 flops (``u_regs.step_limit*``,
       ``u_analyzer.step_limit_latched*``, ``u_analyzer.step_*_limited*``,
       ``u_analyzer.step_limited_flag*``) and every cell that the stage
       removes, from the stage's report, each with its reason. R43 keeps
       that list empty or short.
     - ``frozen`` check of the ECO's configuration and its ``cells_removed``
       figure
   * - R43
     - The stage copies a changed register's whole fan-in cone wherever the
       patched synthesis builds it differently. In the release 1.1 netlist
       the D cones of ``access_rdata[11:0]`` hold 372 gates and those of the
       three step registers 361, so a restructured synthesis adds and removes
       several hundred cells, where the change needs a comparator and a
       multiplexer per step register and an AND-OR cell per read bit. The
       plan's estimate of added cells is still a placeholder, the
       configuration has no ``cells_added`` goal, and the stage does not check
       which registers it finds changed. These are 41 step bits, since
       ``step_plus[13]`` stays tied low, and ``access_rdata[11:0]``, not the
       42 and 16 bits that the plan lists.
     - serious
     - The plan gives the estimate, how it was counted, and the goal of
       twice that. The stage fails where the changed registers differ from
       that list or the added cells pass the goal. The read bits get one
       AND-OR cell each at the old D input (R44). In the RTL the limit is
       applied to the signed step of release 1.1 (``direct_whole`` is its
       expression, ``limit_positive = {2'b00, step_limit_latched}``,
       ``limit_negative = 14'd0 - limit_positive``, and ``step_direct <=
       direct_over_limit ? (direct_whole[13] ? limit_negative :
       limit_positive) : direct_whole``, likewise for ``step_plus`` and
       ``step_minus``), so every old cell keeps its loads and none is
       removed. That form matched the three steps of the Steering section
       on the same 76,450 simulated cases as the patch.
     - ``cells_added`` goal and ``frozen`` figures of the ECO's
       configuration, the stage's list of changed registers
   * - R44
     - The read path's OR is planned at the D input of ``access_rdata``. A
       write to 0x0D loads 0 into ``access_rdata``, because a write opens the
       read data gate and takes the last branch (a unit simulation of the
       patched register file shows 0x0000 after a write of 0x0123). An OR
       without the read condition loads the old ``STEP_LIMIT`` there, and the
       equivalence checks fail only after the layout is done.
     - minor
     - The OR term is the read value ANDed with ``access_start &&
       !access_write && !window_read``, the condition of the register read
       branch, which implies the idle state.
     - sign-off ``equiv`` and ``rtl`` on the ECO's netlist, ``make
       equivalence``
   * - R45
     - Synthesis renames, joins or complements a register. A base register
       missing from the patched netlist stops the stage, as planned, but two
       cases pass it. A new register that is renamed or joined to another
       leaves fewer than 28 added registers and ``except`` names that match
       nothing. A register held as its complement in one netlist and not the
       other keeps its name (release 1.1 holds every register that resets to
       1 that way, with Q on an unnamed net, as ``u_regs.delay_max[0]``),
       so a copied cone reads the layout's Q with the wrong sense, and only
       the equivalence checks after routing find it.
     - minor
     - Before it edits, the stage checks that the added registers are
       exactly the 28 of the ECO chapter and that each matched register has
       the same cell function, reset value and output sense in both
       netlists, and stops otherwise. A stop is mended in the synthesis
       settings, which already keep registers under their names and
       polarity, not by an edit by hand.
     - open: the stage run on a patched netlist with one new register
       renamed and one matched register complemented, each of which must stop
       it
   * - R46
     - The 12 copies of ``STEP_LIMIT`` join ``u_settings_gate``, whose 52
       sinks hang on 10 leaf buffers of 4 to 6 sinks each. Placed beside
       their fan-out, all 12 can land on one leaf and triple its load, which
       moves that leaf's existing sinks too. The plan bounds where a new flop
       lies, not how many join a leaf.
     - minor
     - At most two new sinks join one leaf, the new flops are spread over
       the leaves nearest their fan-in and fan-out, and the stage prints each
       leaf's sink count before and after. In the end the copies stay on the
       ungated ``clk_q`` tree with an enable (ECO chapter, Changed logic),
       and the 28 new sinks share 23 leaves, at most two on one.
     - ``clock_report_slow``, ``clock_report_fast`` on the ECO's layout, the
       stage's leaf lines
   * - R47
     - A write of 0x1000 to ``STEP_LIMIT`` is above 0xFEF as a 16-bit word,
       but the RTL clamps bits [11:0] alone, so the limit becomes 0 and every
       later step is zero (the unit simulation read 0x000 after it, and 0x005
       after 0xF005). The register map does not say that bits [15:12] of a
       written word are ignored, here or for ``DELAY_SET``, ``DELAY_MIN`` and
       ``DELAY_MAX``.
     - minor
     - The register map says that a write takes bits [11:0] and that a value
       of them above 0xFEF sets 0xFEF, as the RTL and the testbench's write
       masks already do. No RTL change.
     - Interface chapter (Register map, 0x0D). From release 2.0, ``regs``
       writes 0x1000 and 0xF005 to 0x0D and reads 0x000 and 0x005
       (Verification, Release 2.0)
   * - R48
     - A ``STEP_LIMIT`` write that lands in the ``clk_q`` cycle of the
       capture request. The copy is latched on the same edge as the write, so
       that frame keeps the old limit, one frame longer than after a write a
       cycle earlier. The table of requests that meet gives a write during
       the steps and in the cycle of the update, but not this cycle, for
       ``STEP_LIMIT`` or the other latched settings. No bench case writes in
       the update's cycle either.
     - minor
     - A row: a settings write in the cycle of the capture request leaves
       the frame with the value from before the write, and the written value
       applies from the next capture.
     - Interface chapter (Requests that meet). From release 2.0, ``regs``
       frames 1 to 5 move a ``STEP_LIMIT`` write over five ``clk_cfg``
       offsets around the update and three around the capture request, and
       check each frame's step against the limit in force at its request.
       The ports cannot tell a write in the request's own ``clk_q`` cycle
       from one a cycle later (Verification, Release 2.0)
   * - R49
     - ``STEP_LIMIT`` at 1, D at 0xF00 and ``DELAY_MAX`` written to 0x100.
       The next applied update moves D by 3,584 sixteenths to 0x100, because
       step 3 limits the target after the step, and bit 5 reports the step
       alone. The Steering section can be read as bounding how far D moves in
       one update.
     - minor
     - The section says that the limit bounds the step, and that an update
       also takes a D outside the bounds to the bound in one move, whatever
       the limit.
     - Harmonic analyzer chapter (Steering). From release 2.0, ``regs``
       frame 1 (D 0xF00, ``DELAY_MAX`` 0x100, ``STEP_LIMIT`` 1: D reaches
       0x100 in one update with bit 5 at 0; Verification, Release 2.0)
   * - R50
     - The argument that 0xFEF limits no step uses D at least 0 and
       ``DELAY_MAX`` at most 4,079 for the wrap to E - 4,096. The wrap to
       E + 4,096 needs D at most 4,079 and ``DELAY_MIN`` at least 0, which it
       does not state. Both hold, because every write and every update leaves
       D between 0 and 0xFEF. A simulation of the patched analyzer over every
       E from -2,063 to 2,048 at gain 0, with D at 0, 2,000 and 4,079 and
       random bounds, found no step limited at 0xFEF, and its steps, targets
       and flags matched the three steps on 60,000 random cases.
     - minor
     - The argument states the range of D and where it comes from.
     - Harmonic analyzer chapter (Steering) and ``python3 model/analysis.py
       --check-step-limit`` in the patched copy, which passes over 131,056
       updates and fails at ``--step-limit 0xFEE`` and ``--delay-limit
       0xFFF``. ``far`` and ``step`` at the reset value
   * - R51
     - A ``rst_smp_n`` reset between capture and update clears
       ``STEP_LIMIT``, its copy, the step registers and bit 5, and the
       frame's update is dropped, as the Resets section states. Software that
       sets ``FRAME_EN`` and ``STEER_EN`` again without writing 0x0D steers
       with no limit from the next capture, so the first frames after a
       processing reset are unprotected.
     - minor
     - The Interface chapter tells you to write ``STEP_LIMIT`` with the
       other settings before you set ``STEER_EN`` after ``rst_smp_n``.
     - Interface chapter (Resets). ``resets`` (0x0D reads 0xFEF and bit 5
       reads 0 first after ``rst_smp_n``)
   * - R52
     - CI runs the lock check on the ECO's configuration alone
       (``ci_function``), while the ECO chapter's CI table and R37 give it
       for both. The check also holds each configuration to its own locked
       limits file, so a change of ``signoff/pkda.toml`` would pass CI
       unseen.
     - minor
     - CI adds ``signoff run signoff/pkda.toml --only lock`` with its own
       output folder.
     - ``ci_function`` and ``ci_function_base``, which run the lock check of
       the two configurations
   * - R53
     - The bench's case for ``CLEAR_COUNTS`` in the cycle of a limited
       update read ``ERROR`` at the previous frame's value. The analyzer's
       ``ERROR`` gate had ``!clear_counts`` in its enable, so an update that
       met ``CLEAR_COUNTS`` left ``ERROR`` unchanged, against the Harmonic
       analyzer chapter, which sets it at every update. Release 1.1 has the
       same fault.
     - major
     - The patch drops ``clear_counts`` from the enable, which the ECO
       carries as a new enable of ``u_error_value_gate`` on an existing net.
       Release 1.1 keeps the fault, and the Interface chapter says so.
     - ``regs`` (``ERROR`` after ``CLEAR_COUNTS`` met the update), which fails
       on release 1.1's RTL
   * - R54
     - The ECO's wires changed release 1.1's abstract. The abstract bloats
       every wire by about 5 um, so a new wire near a gap in its obstructions
       widened them (7 to 29 areas on each of Metal2 to Metal5 in a first
       run), and a rerouted net left small areas of them with no wire.
     - major
     - The stage keeps new pins and wires 5 um inside the obstructions of
       release 1.1's abstract and keeps the areas that a rerouted net left
       with routing blockages (ECO chapter, ECO stage).
     - ``abstract_equal`` on the hand-off views, and the stage's own
       comparison
   * - N1
     - A spare flop with its clock tied and its output open is on no chain,
       so the floorplan check fails; the equivalence job refuses unread
       registers; the clock report counts its clock pin as unclocked; and
       the power table finds registers that reach no clock root.
     - serious
     - The spares step writes a spare list. The floorplan check, the clock
       report, the power table and the equivalence job skip exactly the
       listed spares and fail on a listed spare that has a clock, a loaded
       output or a driven input other than a tie of the list. The
       equivalence job passes with the spares in the netlist (the checker
       refuses its setting for unread registers on this netlist, as the
       tools' README says), and it checks that the netlist's storage cells
       named as spares are exactly the listed spare flops and that no port
       shows them.
     - ``flow_check``, ``clock_report_slow``, ``clock_report_fast``,
       ``power_table``, ``equivalence`` on the 2.0 layout;
       ``bad_flow_check_spare``, ``bad_clock_report_spare``,
       ``bad_power_table_spare``, ``bad_equivalence_spare``
   * - N2
     - At 1 to 2% of the cells, with two flops a cluster and one tie for each
       pin, the spares add 1.4 to 2.2 points and take the block to 53.3 to
       54.1%, over the floorplan check's ceiling of 53.5%.
     - serious
     - At most one point of utilization for spares and their ties, one flop a
       cluster, ties shared by eight loads, insertion after the tie repair,
       and one band of 52% +- 1.5 points (Floorplan, Spare cells).
     - The spares step's area check, ``utilization``, ``flow_check``
   * - N3
     - The bank channels are all halo, so a cell in the upper bank channel at
       (1209, 931) um is 368 um from the nearest allowed cluster site, and a
       regular 150 um grid lands in neither bank channel's 72 um window.
     - serious
     - Lines of clusters along the macro channels, and clusters elsewhere
       placed on a candidate grid of half of 147 um until every functional
       cell is within 146 um of a cluster's centre, measured as Manhattan
       distance.
     - ``spare_distance``, ``flow_check`` (150 um)
   * - N4
     - The detailed placement calls of placement, clock tree and routing move
       spares placed as PLACED, so the check that each spare is unchanged
       fails.
     - minor
     - Spares are FIRM (FIXED in the DEF).
     - The finishing step's spare check
   * - N5
     - The tie repair leaves held loads on their original tie, about 17 pins
       on one tie against the fanout limit of 8.
     - minor
     - Each cluster has its own ties with at most eight loads, held against
       removal.
     - ``flow_check`` (tie rule), sign-off's electrical check (fanout)
   * - N6
     - "Every functional register on a chain" read literally takes in the
       synchronizer and divider flops, which must stay plain.
     - minor
     - They are named as the exception (Floorplan, Scan chains).
     - ``flow_check`` (chain rules)
   * - N7
     - "Every drawn shape inside its obstruction" fails on every pin, which
       must stay outside the cover to be reached.
     - minor
     - Pins are left out of that rule, and each pin has the layer's minimum
       spacing clear round it out to the outline edge.
     - ``views_check``, ``bad_views_pin``, ``bad_views_metal3_gap``,
       ``bad_views_keepout``
   * - N8
     - The utilization script allows 2.0 points and the floorplan check 1.5.
     - minor
     - One band, 52% +- 1.5 points, in both scripts and every document.
     - ``utilization``, ``flow_check``
   * - N9
     - The spare mix has no latch, so a metal-only splice of a ``clk_q``
       spare between flops of another tree has no lockup latch.
     - minor
     - A used spare flop is spliced into a chain only between flops of its
       own clock tree (Floorplan, Spare cells).
     - Floorplan chapter, Spare cells. No run uses a spare.
   * - N10
     - Scan stitching removes every buffer and tie cell whose output drives
       nothing, so it destroys every spare buffer, or stops on a spare held
       with dont_touch (ODB-0362).
     - serious
     - Scan stitching leaves the listed spares out of that removal.
     - The flow through scan stitching, the finishing step's spare check
   * - N11
     - Scan stitching takes the scan-enable pin of every scan flop into the
       scan-enable tree, the spare flops' included, which then break the rule
       that a spare's inputs come from its ties.
     - serious
     - Scan stitching leaves the listed spares off the chains and out of the
       scan-enable tree.
     - ``flow_check`` (tie rule)
   * - N12
     - With its clock pin tied, a spare flop is an unclocked register pin for
       the timer's setup check, and sign-off's constraint check requires that
       check to be clean.
     - serious
     - None needed. Sign-off's constraint check passed with the 59 spare flops
       of the 2.0 layout, in the early run on the placed design and in the full
       run.
     - Sign-off's ``constrained`` check
   * - N13
     - The floorplan step placed the pins again from each netlist, and 46 of
       the 110 pins moved on the 2.0 netlist (``adc_km_data[0]`` from y 324.24
       to 330.12 um), which the views check could not see.
     - serious
     - The floorplan step places every pin from a table of release 1.2's pins
       and fails where the table and the ports differ.
     - The floorplan step, and the comparison of the 2.0 pins with release
       1.2's (110 of 110 equal, run record of release 2.0)
   * - N14
     - 107 of 110 pins have a wire of their own net on the pin's layer within
       the clearance round the pin, so the rules "every drawn shape other than
       a pin is covered" and "the clearance is free" cannot both hold.
     - minor
     - A shape of the pin's own net that touches the pin may lie in the
       clearance. Any other opening of the cover fails.
     - ``views_check``, ``bad_views_metal3_gap``
   * - N15
     - The rows beside the keep-out started on its east edge, and their
       cells' N-well reaches 0.24 um into it, where a monitor cell that abuts
       the edge breaks the kit's N-well spacing.
     - serious
     - Those rows start one site east of the edge, and the integration notes
       give the monitor's margin from the edge.
     - ``layout_rules`` (device layers in the keep-out; it fails on release
       1.2's GDS with 30 N-well shapes)
   * - N16
     - A chip floorplan that cuts rows round the block's bounding box removes
       every row in the keep-out.
     - minor
     - The integration notes tell the chip to make its rows in the keep-out
       after cutting, or to place the monitor as a fixed macro.
     - Integration chapter (Outline, keep-out and obstructions). No chip run.
   * - N17
     - A full grid of 147 um pitch with every point moved to the nearest
       legal row needs about 89 clusters, 1.35 points of utilization, over the
       one-point budget.
     - minor
     - The count comes from coverage: a cluster goes on the cell farthest
       from every cluster until all are within reach.
     - The spares step's area check (59 clusters, 10,384 of 11,321 um2)
   * - N18
     - A spare used by a metal-only ECO has a clock and a loaded output, so
       every spare rule fails on it afterwards.
     - minor
     - Such an ECO takes its used spares off the spare list and names them
       under its configuration's frozen exceptions.
     - Floorplan chapter, Spare cells. No run uses a spare.
   * - M1
     - The budget of the path from ``CONTROL`` bit 3 to ``dac_data[15]``
       counted the launch clock's 2.7 ns arrival inside the 4.119 ns that the
       period leaves after uncertainty and output delay. That left 1.42 ns
       for about 1,650 um of wire and gates that need about 2.6 ns, and moved
       the format gate before the output register, where the pins read
       0x0000 in reset.
     - serious
     - The output delay counts from the mean ``clk_smp`` arrival, so the
       path has about 3.85 ns after its own clock edge, with the derate on
       both clock paths taken off. The gate stays after the output register
       and ahead of the port buffer (Real-time path, Output format).
     - Sign-off's slack on ``dac_data[15]`` and the worst paths through the
       new logic in the release 2.1 run
   * - M2
     - The change asked for an exact count of ``clk_smp`` cycles from
       ``cfg_ack`` to the first word in the new format. The bit loads on a ``clk_q``
       edge, and ``cfg_ack`` rises 114.7 to 154.7 ns later as the phase of
       ``clk_cfg`` falls, so no such count exists.
     - serious
     - The Interface chapter counts from the ``clk_q`` edge that writes
       ``CONTROL`` and gives the window before ``cfg_ack`` (DAC output
       format).
     - The bench's window case at several ``clk_cfg`` phases
   * - M3
     - A bit that resets to 1 for offset binary cannot show two's complement
       in reset or in the zero hold, and every routine ``CONTROL`` write of
       release 2.0 (0x0002, 0x0003) clears it and steps a running kicker by
       half of full scale.
     - serious
     - Bit 3 at 0, its reset value, selects offset binary, and 1 selects two's
       complement.
     - The bench's writes of 0x0002, 0x0003, 0x0008 and 0x000A
   * - M4
     - The floorplan check on the ECO's routed layout reads 55.5%
       utilization against the band of 50.5 to 53.5%, and its cluster rule
       fails on every cluster that gave a cell.
     - serious
     - ``utilization`` and ``flow_check`` stay on the placed design of
       release 2.0, and ``[frozen]`` shows that the ECO moved nothing.
     - ``flow_check``, ``[frozen]`` ``placement`` and ``base_layers``
   * - M5
     - Nearly every leaf of the ``scan_en`` and reset trees drives eight
       loads, so a driver near the register file may have no room for the
       spare flop's scan enable and reset, and a direct wire from a far one
       that has room breaks the antenna limit.
     - serious
     - The ECO takes the nearest net of each tree whose driver has room, and
       a spare buffer would take over one load of the nearest full leaf only
       where none has. At the register's cluster two have room within 35 um
       (``net4274`` of ``rst_q_n`` and ``scan_en_0_205``, seven loads each),
       so each now drives eight and no buffer or moved pin is needed.
     - Sign-off's electrical and antenna checks, and the ECO stage's trace of
       each net to its tree's root
   * - M6
     - A spare buffer placed beside a gate at the end of a 300 um span takes
       the same span on its own smaller input and breaks the antenna rule
       further (a ratio of 281 against 200).
     - serious
     - Each span is kept within the antenna length of the input at its end
       and routed on the lower layers (Floorplan, Spare cells, Scan and
       metal-only fixes).
     - Sign-off's antenna check
   * - M7
     - With the specification changed only in the patch, the committed
       documents would describe release 2.0's code for release 2.1.
     - minor
     - The Interface, Real-time path and Integration chapters carry the
       change and say which releases have it.
     - ``make docs``
   * - M8
     - The hand-off timing models change, since ``dac_data[15]`` gains a
       path from a ``clk_q`` register.
     - minor
     - The Integration chapter says so (Release 2.1).
     - ``views_check`` and the Integration chapter
   * - M9
     - The record check of the ``--release`` run needs the rows of the ECO's
       configuration in ``runs/signoff.csv``.
     - minor
     - ``make signoff`` runs the sign-off command with ``--record``.
     - The ``--release`` run of release 2.1
   * - M10
     - The list of frozen masks named five layers and the ``[frozen]`` table
       six.
     - minor
     - One list of six: Metal5, Via4, TopVia1, TopMetal1, TopVia2 and
       TopMetal2.
     - ``[frozen]`` ``layers`` of the ECO's configuration, and the
       layer-by-layer comparison of the GDS of releases 2.0 and 2.1
   * - E1
     - The planned repeaters ran from the register's cluster east along
       y = 518 um and down x = 1582 um to the format gate. The last span
       crosses the harmonic store's memory (x 1245 to 1662 um, y 223 to
       342 um), whose view blocks Metal1 to Metal4, and with Metal5 frozen
       the way round is about 917 um, twice the 434 um antenna length of the
       ``xnor2`` input.
     - serious
     - The repeaters pass west of and below the memory: a ``buf_2`` at the
       register, ``inv_2`` of clusters 34 and 49, and the ``xnor2`` of
       cluster 57, with pin spans of 277, 386 and 268 um against 484, 484 and
       434 um.
     - The ECO stage's wire length of each net against its loads' antenna
       length, and sign-off's antenna check
   * - E2
     - The ``xnor2`` output to the port buffer of ``dac_data[15]`` is about
       116 um, over the 109 um that 200 times the buffer's 0.1092 um2 gate
       allows a wire without diffusion, and no ``xnor2`` spare lies nearer.
     - minor
     - The net passes by the technology LEF's rule for wire that the
       driver's diffusion joins (a cumulative ratio of 3,200 and more), so
       the rule is stated as the LEF gives it and the router's antenna check
       judges each net.
     - The ECO stage's antenna check and sign-off's antenna check
   * - E3
     - Some ``scan_en_*`` nets of the scan enable tree carry the inverted
       enable: the nearest one with room to the register, ``scan_en_0_219``,
       comes through three inverters.
     - minor
     - The ECO stage traces each chosen reset and scan enable net through
       buffers and inverters to its root and stops on the wrong root or an
       odd count. ``scan_en_0_205`` passes ten inverters.
     - The ECO stage's trace, sign-off's ``equiv`` with ``scan_en`` held at
       0, and the scan shift run on the ECO's netlist
   * - E4
     - The spares and their tie nets are dont_touch, so the first edit of the
       plan stops with ODB-0372.
     - minor
     - The stage clears dont_touch on the used spares and the tie nets that
       lose pins, sets it again on the remaining spares and their ties, and
       checks that every input of a remaining spare is still tied.
     - The ECO stage's log
   * - E5
     - Row M5 described a spare buffer that the ECO does not need.
     - minor
     - Row M5 gives what the ECO does.
     - Row M5
   * - E6
     - The plan gave cluster origins as the places of the used gates.
     - minor
     - The used-spare table takes each place from the spare list, and the
       stage checks each used spare against it on the final layout.
     - The ECO stage's comparison with the base
   * - P1
     - With one staging register the window at c = 0 lacks the even sample.
       In ``realtime_latency`` the impulse x[40] is written with x[41] in
       word 20 at edge 42, a read of word 20 returns it at edge 44 at the
       earliest, and the window needs it at edge 43. The outputs after
       edges 51 and 53 would read 4 x[40] and 4 x[42] instead of 4 x[38] and
       4 x[40].
     - serious
     - A second staging register keeps x[2k] one edge longer, at the read
       register's stage, and is the window's only staging source
       (Real-time path, Delay memory).
     - The locked ``realtime_latency`` vector, the bench's falling case to
       c = 0, and the same-word assertion with its failing copy
   * - P2
     - Staging is never needed at c = 1, where the read one edge after the
       write and the carry register serve every sample. The even sample of
       a pair is written at edge 2 of the stage table, not 1.
     - minor
     - The stage table has rows for the even and the odd sample, and only
       c = 0 uses staging (Real-time path, Pipeline).
     - The bench's falling case to c = 1 and the locked vectors
   * - P3
     - A falling case from 0xFEF tests no boundary unless it crosses the wrap
       of the word address, since at c = 254 the read stays far from the
       write. The clamp's old reason, a read meeting the write address, no
       longer holds.
     - minor
     - The clamp at 0xFEF stays because the register interface does not
       change, and the old reason is gone (Real-time path, Delay format).
     - The regenerated ``realtime_range`` vector and the bench's 0xFEF case
       across the wrap
   * - P4
     - The requirements name a two-port 256x16 delay memory, and R1 kept it.
     - minor
     - The derivative reverses R1 on purpose, and the specification states
       the departure (Specification, Memories).
     - Row R1 and the README
   * - P5
     - The plan's figures were off. Read and written at every edge, the
       256x32 draws 6.85 mW. The unchanged outline would be at 53.4%
       utilization without the spares and 54.3% with them. The macro's
       access time reaches 5.57 ns in the upper entries of the slow Liberty
       table.
     - minor
     - The figures are corrected. Port B reads on demand, the derivative
       takes a new outline, and the read data goes straight into the read
       register.
     - Sign-off's slack on the read path, ``make utilization`` and the power
       table
   * - P6
     - A falling step at c from 1 to 254, both parities of m, followed one
       edge later by a rising step. If tap 1 stays a tap-line register that
       the delay line overrides only in the window with two new samples, the
       held window shows x[m - 2] at tap 1 instead of x[m - 1] (at c = 1,
       m = 57, window 61 read 57, 55, 55 instead of 57, 56, 55), and one to six
       outputs are wrong. Taps 2 to 7 shifted among themselves instead of
       from the formed window load x[m - 2] twice after every such window.
     - serious
     - The tap line's registers load from the window as it was formed, taps
       0 and 1 included, at a hold as at a shift (Real-time path, Coarse
       steps).
     - The falling-step case of the unit testbench
       ``tests/realtime/realtime_tb.sv`` (check ``realtime_unit``): falling
       steps to c = 0 to 7, 15, 16, 63, 64, 127, 128, 200 and 253 at both
       parities of m, each followed one edge later by a rising step, on
       random input, with every output checked against the formula. The
       slew passes phases 1 to 4 and 15 around each step, whose sets weight
       all eight taps
   * - P7
     - A rising slew from 0 to 0x40 and D held at 0x35. A read rule that
       compares the needed word with the read register's contents reads
       every word twice at c of 1 or more, because the read for the previous
       window is still on its way. At a rising step with m even the second
       read reloads the carry, tap 1 becomes x[m + 1], and six outputs are
       wrong. Port B reads at 0.995 of the edges instead of 0.5, about
       4.9 mW instead of 3.4 mW.
     - serious
     - The rule compares with the read address register, which counts a
       read on its way, and the carry loads only when a read returns
       (Real-time path, Read schedule).
     - The unit testbench of P6 (``realtime_unit``), with rising steps at m
       even and odd in its falling-step case and in a rising slew from 0 to
       0x40, and port B's reads counted at the macro's clock edges over 2,048
       edges at D = 0x035 and at D = 0x006. They must be 0.5 of the edges
       within 0.01. A copy of the RTL whose rule compares with the word in
       the read register reads at every edge at D = 0x035 and fails
       (``bad_realtime_read_rule``). It fails on the read count alone,
       because the copy keeps the fix's carry rule. The delay memory's share
       of the power table on the workload
   * - P8
     - The first edges after reset. If the register of the last word read
       resets to the first word that the window needs, that read is taken
       as already made and the sample comes from undefined macro outputs. It
       reaches the first output after the hold through tap 7 when the phase
       is not 0 (``delay_target`` 0x006 from the first edge gives set 6,
       whose tap 7 is -121).
     - minor
     - The read address register resets to a word other than the first one
       read (Real-time path, Start after reset).
     - The start case of the unit testbench of P6 (``realtime_unit``), with
       ``delay_target`` 0x006 from the first edge after reset and
       ``dac_data`` checked in four states from the first edge after the
       hold, from an unknown start and again after a reset in mid-traffic.
       A copy of the RTL whose read address register resets to word 0
       (``bad_realtime_start``) gives wrong words at edges 17 and 18 after
       each start, unknown after the first and from old samples after the
       second. The RTL with the fix (commit 3b91899) gives none. At the
       block's ports no input shows it, because ``delay_now`` first moves
       40 edges after a reset (hand-drawn mutant 15, run record of the delay
       line mutants)
   * - P9
     - The sample before the first one captured must read 0, the input
       register's reset value, and the plan stored it only through a write
       during reset, which also kept port A enabled at every edge in reset.
     - minor
     - The input register's reset value counts as x[0], an even sample, so
       no write is enabled in reset and word 0 is written at edge 2 (Real-time
       path, Start after reset).
     - The unit testbench of P6 (``realtime_unit``), in which x[0] weighs
       on the output of edge 17 through tap 7, and which checks at every
       clock edge of the macro that neither port is enabled in reset and
       that port A writes word k at edge 2k + 2. A copy of the RTL whose
       sample count resets to -1, so that port A writes in reset, fails
       these checks and gives a wrong word at edge 17 after each start
       (``bad_realtime_reset_write``). The locked real-time vectors, which
       start at reset
   * - P10
     - The plan's carry rule implies a load enable on the read register,
       which puts a multiplexer between the macro's outputs and the register
       against the rule of no logic in between. The read path has 8.68 -
       0.261 - 5.567 = 2.85 ns, about 2.4 ns after setup and derate.
     - minor
     - The read register loads at every edge, since the macro holds its
       outputs from one read to the next. Only the carry has an enable.
     - Sign-off's slack on the paths from the macro's outputs to the read
       register at the slow corner
   * - P11
     - Taps 0 and 1 pass three-way multiplexers before the partial
       products, a stage among the worst clk_smp paths of the first
       synthesis, and a word's samples spread over about 630 um of the
       macro's pin edge instead of about 420 um.
     - minor
     - The multiplexer selects come from registers, one edge ahead of the
       window, and the latency of 13 edges stays.
     - The worst clk_smp paths into ``u_interp.partial_*`` of the first
       placement of release 3.0
   * - P12
     - At c = 254 the read does not trail the write by 127 to 128 words.
       Port B reads at even edges, at which port A writes word k + 127 while
       port B reads word k.
     - minor
     - The text gives 127 words behind the word written at the same edge
       (Real-time path, Same-word rule).
     - The review's slew over the whole range
   * - P13
     - No case of the plan can trip the same-word assertion, and on idle
       edges port B's address holds its last value, so the assertion must
       be qualified by both enables.
     - minor
     - The assertion is qualified by both ports' enables, and a copy of the
       RTL that reads the even sample at c = 0 from the memory instead of the
       second staging register makes it fail.
     - The assertion's failing copy (Verification, Release 3.0)
   * - P14
     - The plan did not list the texts and cases that change: the whole-range
       slew of 4,079 edges both ways, the top-level departure at 11 edges in
       every case, the three vectors with falling steps, sets 16 and 17, the
       error bound and its option, and the 5-bit select. The top-level falling
       case never reaches c = 0 and does not set the parity of m.
     - minor
     - The documents, the model and the coefficient table carry the changes,
       and the three vectors are written again from the model.
     - The run record of the real-time vectors of release 3.0, and the
       falling-step case of the unit testbench of P6 (``realtime_unit``),
       with falling steps to c = 1 and to c = 0 at both parities
   * - S1
     - The delay memory's ``A_MEN`` and ``A_WEN`` share the write enable,
       high at half the edges, so the analysis weights the write condition
       by 0.5 x 0.5 = 0.25, and the read port likewise. 0.25 x 59.46 pJ x
       115.2 MHz = 1.71 mW, with 0.02 mW for states that never occur and
       about 0.12 mW of other pins and leakage, gives the 1.853 mW reported,
       where the accesses that occur cost 3.43 mW.
     - serious
     - Every memory port's accesses are counted at its own clock, the
       corrected total is held to 23.0 mW, and power is recovered (Clocks
       and resets, Macro access and recovery).
     - ``make macro_access`` with its bad inputs in ``make check_fail``, and
       the per-macro table of the release 3.1 run (analysis, formula,
       count). On release 3.0's build the formula gives 1.735 mW of the
       delay memory's 1.853 mW and the count 3.424 mW
   * - Q1
     - Each snapshot buffer's port B reads 8,192 times in 66,000
       ``clk_half`` edges a frame, a duty of 0.124 that the analysis squares
       (about +0.12 mW a buffer), and each bank's gated clock runs 18,176
       edges a frame with 2,560 reads, whose chance at a gated edge (0.141)
       is not the enable's duty over the run (0.040), about +0.065 mW a
       bank. The block is about 23.8 mW, and register gating alone (about
       0.77 mW at most) falls short.
     - serious
     - The recovery starts from 23.8 mW and is sized at 0.9 mW or more. Each
       candidate is estimated first, the clock trees and the DFT's bank
       reads included.
     - ``make macro_access`` (23.764 mW on release 3.0's build, +0.239 mW
       for the buffers and +0.238 mW for the banks) and the power table of
       the release 3.1 run
   * - Q2
     - The snapshot buffers write on ``clk_smp`` and read on ``clk_half``.
       Counted at ``A_CLK``, a read enable stands over two edges, and 8,192
       reads become 16,384 (+0.28 mW for the pair). Counted at ``B_CLK``,
       512 writes show as 256. The delay memory can write and read at one
       edge.
     - serious
     - Each port's enable states are counted at its own clock pin's rising
       edges, and both ports are added.
     - ``bad_macro_access_clock``, in which the small case's read port is
       clocked by the write clock, so that its read enable stands over two
       edges and 3 reads count as 6, and fails. The per-port rows of
       ``make macro_access``
   * - Q3
     - A macro key adds one figure to every instance of the macro, so a key
       with the sum of a macro type counts the four banks' difference four
       times (about +0.78 mW too much).
     - minor
     - The key holds the difference of one instance, only where the
       instances of the macro agree within 1%, and only ever adds.
     - The key rule of ``make macro_access_keys``. On release 3.0's build
       the four banks differ by +0.0596 mW each and the snapshot buffers by
       +0.1193 and +0.1197 mW
   * - Q4
     - A constant key goes stale when the activity changes. Halving the
       DFT's reads would leave it 0.11 mW high.
     - minor
     - The keys are printed from the count of the same run, and ``make
       macro_access`` fails in every ``make signoff`` where a configured key
       differs from the count by more than 0.5% (at least 0.002 mW).
     - ``bad_macro_access_key``, a delay memory key 0.016 mW high in a
       report made with it, fails
   * - Q5
     - The one-port macros' ``A_REN`` follows the inverse of the write
       strobe, so an idle edge is not all enables low (about 0.02 mW).
     - minor
     - ``A_REN`` follows the enable and the inverse of the write.
     - The idle states of ``make macro_access``. The counted accesses of the
       banks and the harmonic store fell from 0.348 mW in the release 3.0
       run to 0.326 mW in the release 3.1 run
   * - Q6
     - The 127-harmonic estimate leaves out about 0.77 mW of bank reads.
     - minor
     - The Integration chapter carries them, scaled from the count of the
       DFT's reads: about 0.77 mW at one pass a frame, about 23.7 mW for
       the block at 127 harmonics.
     - The 127-harmonic estimate of the Integration chapter (Power)
   * - V1
     - Each gate of the RTL gets a feed buffer and a root chain delayed to
       its clock's insertion delay, about 55 uW a gate at 115.2 MHz, and a
       load gate on ``clk_smp`` would add a shared load feed of about
       58 uW. The estimates left these out. A gate on the delay memory's
       read register saves 0.055 to 0.075 mW in its 28 registers, which
       load new data at every second edge, and costs about as much, so its
       net is -0.04 to +0.01 mW.
     - serious
     - The read register's gate is dropped, and the register keeps its bare
       D input and loads at every edge (row P10). The coefficient gate's
       estimate counts its own feed and root chain. On ``clk_smp`` it hangs
       on the trunk buffer through a feed of its own, with no shared load
       feed.
     - The rows per gate and behind the gates by clock of ``make
       power_table`` in the release 3.1 run, where the gate with its feed
       and root chain drew 0.056 mW and its registers 0.002 mW, against
       0.611 mW in release 3.0
   * - V2
     - The tree change's -29% (6.06 to 4.29 mW) came from an estimator with
       an input activity of 0.1 and every gated subtree clocked, while
       1.6 mW of ``clk_half`` and ``clk_q`` subtrees are shut for 74% to
       100% of the workload. On the trial's routed netlist with the
       workload's gate duties the trees fell from 4.548 to 3.568 mW, by
       0.98 mW, so the upper end of the planned 1.0 to 1.3 mW does not
       hold.
     - minor
     - The estimate is about 1.0 mW, and the saving is taken from sign-off's
       power table.
     - Sign-off's clock power and the trees by clock: 3.608 mW in the
       release 3.1 run against 4.606 mW in release 3.0
   * - V3
     - With ``buf_2`` on every level the gated trees came out late, and the
       trim step only adds delay. The banks' sinks of ``clk_half`` landed
       at 3.008 to 3.140 ns against the 3.2 ns limit (2.820 to 2.885 ns in
       release 3.0), and the skew within ``clk_half`` grew from 0.247 to
       0.48 ns against 0.6 ns. A new gate on ``clk_smp`` as late as the DFT
       result gate's tree (2.855 ns) would break the window of 2.6 to
       2.8 ns.
     - serious
     - The tree change and the RTL change were placed and routed together
       before the RTL landed. The levels above the leaves use ``buf_4`` and
       larger, the gates of ``clk_smp`` hang on the trunk buffer through a
       feed of their own, and global placement keeps room beside the
       ``clk_smp`` pin for the root chains.
     - ``make clock_report_slow`` and ``clock_report_fast`` and sign-off's
       clocks check at both corners in the release 3.1 run, where every
       rule held. The layout trial of the combined change gave the same
       layout
   * - V4
     - The coefficient gate's 0.65 mW was high. It counted five new select
       registers that cost and do not save, about 0.06 mW of the registers'
       0.611 mW is their scan data pins, the leaf share of a sink falls from
       12.4 to 9.2 fJ after the tree change, and the gate's tree costs about
       0.11 mW. The net is about 0.45 to 0.55 mW.
     - minor
     - The gate is estimated at about 0.5 mW net, and the taken candidates
       at about 1.5 mW against 0.8 to 0.9 mW needed. The enable is one
       register (V5), so no select copy is added.
     - The power of the coefficient registers, the gate and its tree in the
       release 3.1 run against release 3.0, as in V1
   * - V5
     - The count sees only memory ports and cannot show a gate stuck open.
       With the planned enable, a compare of ``tap_select`` with a 4-bit
       copy, bits 3 to 1 never decide, because every change of the phase
       flips bit 0. Mutants there are equivalent through a deep invariant
       and likely survivors of the sign-off draw. A read register gate stuck
       open cannot be shown at all, since the proof cuts the memory out.
     - minor
     - The enable is one register, ``tap_change``, carried with the phase
       from the move of the delay, so that any slew shows it. The read
       register's gate is dropped (V1). A gate stuck open changes only
       power, and the run record of the enable mutants argues it.
     - The hand-drawn mutants of the enable (run record of the enable
       mutants). A gate stuck shut leaves the set at its reset value of 0,
       so ``dac_data`` stays 0 after the hold, and ``realtime`` and
       ``realtime_unit`` fail. The sign-off draw on the new RTL
   * - V6
     - ``pkda_realtime``, ``pkda_delay_line`` and ``pkda_interp`` have no
       ``scan_en``, and the unit testbench's instance names none. In a
       four-state run the gate's test enable floats, the set and
       ``dac_data`` go unknown, and the unit testbench and its failing
       copies fail for the wrong reason. The chains gain the new registers.
     - minor
     - ``scan_en`` passes through ``pkda.sv`` and ``pkda_realtime`` to the
       gate's test enable, the unit testbench ties it low, and the run record
       of release 3.1 states the chain lengths.
     - ``realtime_unit`` and its three failing copies on the new RTL, ``make
       scan_shift`` and the chain lengths of ``make flow_check``
   * - V7
     - The documents contradict the change. The Clock gating section says
       the real-time path has no gate, so does row R26, the reason for no
       inferred gate on ``clk_smp`` reads as a rule against every gate
       there, and the gate tables have no ``clk_smp`` load gate. P10's text
       would be wrong with a read register gate.
     - minor
     - The Clock gating section, its load gate table, the Real-time path
       chapter (Coefficient register) and row R26 describe the gate. P10's
       text stays, since the read register stays without a gate.
     - ``make docs`` and this table
   * - V8
     - ``A_REN`` from the enable and the inverse of the write puts a new
       gate on a memory input that needs about 0.9 ns of hold at the slow
       corner. The saving is as planned: in the 64x64's typical Liberty an
       idle edge with ``A_REN`` high costs 0.2514 pJ and with every enable
       low nothing, about 3.4 uW a bank and 7.2 uW in the harmonic store.
     - minor
     - None beyond hold cells on the new net.
     - ``make macro_access`` before and after, and sign-off's hold slack at
       the fast corner
   * - K1
     - The testbench holds the register port's format window as 13.15 to
       17.85 ``clk_smp`` periods before ``cfg_ack``, the 115.2 MHz figures.
       At 6.944 ns a ``CONTROL`` change lands 17.97 and 20.27 periods ahead,
       and ``realtime``, ``regs`` and ``realtime +seed=2`` fail.
     - serious
     - The specification gives the window as a formula in the clock periods
       with its values at both grades, and the testbench computes it from
       its run's periods.
     - ``regs``, ``realtime`` and ``realtime +seed=2`` at both periods
       (``make bench_grade`` at 6.944 ns), and in ``make check_fail``
       ``bad_bench_grade_format_late`` and ``_format_early`` at both
       periods
   * - K2
     - ``regs`` aims ``DELAY_SET`` and ``CLEAR_COUNTS`` writes at the loop's
       update cycle by stepping whole ``clk_cfg`` periods from frame to
       frame, which holds only because a frame is exactly 28,644 ``clk_cfg``
       cycles at 115.2 MHz. At 144 MHz a frame is 22,915.2 cycles, the phase
       slips 8 ns a frame, a 40 ns step jumps over the update's cycle, and
       three checks of a write in a limited update's cycle fail.
     - serious
     - Aimed writes search the ``clk_cfg`` offset and the frame phase, and
       the run fails when an aimed write misses the update's own cycle. The
       specification states the frame in ``clk_cfg`` periods at both grades.
     - ``regs`` at both periods, with every aimed write in its cycle, and
       ``bad_bench_grade_update_late`` at both periods in ``make
       check_fail``
   * - K3
     - The configuration's crossing entries for the resets and the scan
       outputs name ``func`` only, so the crossings check would find none in
       a ``func_144`` mode.
     - minor
     - The trial configuration ``signoff/pkda_grade_144.toml`` names
       ``func_144`` in both entries. The grade's own configuration does the
       same.
     - ``signoff run signoff/pkda_grade_144.toml --only crossings`` on
       release 3.1's layout (11 of 11 items, ``other/*#2`` is the
       ``func_144`` entry), and the crossings check of the release 4.0 run
       (runs/release_4_0.rst), 9 of 9 items with ``clocked/func_144`` and
       ``unlisted/func_144``
   * - K4
     - The plan moved the lockup latch to ``SCD`` path in ``func`` to 144 MHz
       as a whole period, about -0.07 ns. The latch opens on the falling
       ``clk_smp`` edge, so the path has half a period and keeps about
       +0.90 ns.
     - minor
     - None needed. The trial measures the class.
     - runs/grade_144_trial.rst: +1.241 ns on release 3.1's layout, +1.174 ns
       built for 144 MHz (slow corner)
   * - K5
     - One configuration has one power analysis and one set of access keys,
       so a second functional mode cannot be judged for power at its own
       clock.
     - minor
     - Power stays judged in ``func`` at 115.2 MHz against 23.0 mW counted.
       The 144 MHz figure is derived from that run (1.25 times everything
       but leakage and the ``clk_cfg`` domain) and bounded by the base
       goal's energy per sample, 28.75 mW at 144 MHz.
     - runs/grade_144_trial.rst (27.72 mW derived for release 3.1, 27.97 mW
       for the layout built at 6.944 ns), and the release 4.0 run
       (runs/release_4_0.rst): 22.332 mW at 115.2 MHz, 27.89 mW derived at
       144 MHz, and 27.317 mW analysed at 144 MHz with the 115.2 MHz access
       keys, 27.879 mW with their missing quarter
   * - K6
     - The specification derives ``rst_smp_n``'s minimum length from one
       inequality, 20 ``clk_smp`` cycles (174 ns) against four ``clk_cfg``
       cycles (160 ns), which fails alone at 144 MHz (138.9 ns).
     - minor
     - The derivation gives both terms. The ``clk_q`` side first samples a
       request at least 10 ``clk_smp`` cycles after the release, so the
       request is cleared in time at both grades.
     - Clocks and resets chapter, Minimum reset lengths, and ``resets`` at
       both periods (``make bench_grade``)
   * - K7
     - The plan moved the port margins to 144 MHz as the 115.2 MHz slack
       unchanged. On release 3.1's layout the DAC outputs miss the 4.3 ns
       budget by 0.082 ns at 144 MHz, and the ADC inputs keep 1.71 ns, not
       about 2.8 ns.
     - minor
     - A layout built at 6.944 ns keeps +0.313 ns on the DAC outputs. The
       integration notes state the budgets at 144 MHz unchanged.
     - runs/grade_144_trial.rst, and the release 4.0 run
       (runs/release_4_0.rst): at the slow corner in ``func_144`` the DAC
       outputs keep +0.273 ns and the ADC inputs +1.673 ns (``make
       class_paths``)
   * - K8
     - The Interface chapter said that ``cfg_ack`` follows a transfer whose
       access the ``clk_q`` side had carried out before ``rst_smp_n`` fell.
       The reset also clears the acknowledge level that the access raised,
       so when it falls within one ``clk_q`` period plus one ``clk_cfg``
       period of the access, the port side repeats the request after the
       reset and the access runs twice. In a simulation of the clock, bridge
       and register units alone, with 20-cycle resets at random points of a
       transfer, 57 of 300 accesses ran twice at 115.2 MHz and 71 of 299 at
       144 MHz.
     - minor
     - No change of the RTL. The Interface chapter, Requests that meet, now
       states the window, from the access edge to the ``clk_cfg`` edge that
       takes the acknowledge, and that a ``COMMAND`` write then acts twice.
     - ``regs_unit`` at 8.68 and 6.944 ns, with ``rst_smp_n`` at every
       ``clk_smp`` edge from C0 to past ``cfg_ack`` of four accesses (110 and
       113 ran twice as stated), and ``bad_regs_unit`` in ``make
       check_fail`` (Verification, Register port unit testbench)
   * - K9
     - The plan let the fit take any harmonic range and took the
       interpolator's delay as f/16 sample at every harmonic. Over harmonics
       126 and 127 the coefficient sets depart from it by up to 105
       sixteenths, and from about harmonic 90 one sixteenth more of D can
       lower E, so an update can move D away from the target. ``harmonics``
       fails with ``+seed=3`` at 8.68 ns (E -8, expected 2 within 8), and
       with seeds 2 and 11 at 8.68 ns and 7 and 12 at 6.944 ns, on its second
       update at 126 and 127, with or without a random start.
     - minor
     - No change of the RTL, which computes E as specified. The Harmonic
       analyzer chapter, Harmonic range for steering, gives the departure
       and the ranges that steer. The testbench's loop check expects an
       ideal delay. Its change is given in runs/harmonics_top_range.rst and
       is not applied, since release 4.0 keeps release 3.1's testbench.
     - runs/harmonics_top_range.rst: the analysis model on each frame's own
       snapshot gives the RTL's E bit for bit, and a copy of the testbench
       with the change passes ``harmonics`` at seeds 1 to 12 with a random
       start at both periods. The failing runs stay open (README).
