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
on.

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
       256x16 memory.
     - ``realtime`` (bit-exact against the model over rising and falling steps)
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
       coarse or inferred.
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
