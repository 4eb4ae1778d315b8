Testbench at both clock grades
==============================

Release 3.1's testbench held two figures of the 115.2 MHz grade: the
register port's format window as 13.15 to 17.85 ``clk_smp`` periods before
``cfg_ack``, and writes aimed at the loop's update cycle by whole ``clk_cfg``
steps from frame to frame, which holds only while a frame is a whole number
of ``clk_cfg`` periods. Run at 6.944 ns by the grade check's script on
commit 7292226, the last one before the change, three of the twelve runs
failed:

.. code-block:: text

   bench_grade: test=realtime: first failure: 227.304 us  FAIL CONTROL write of 0x0008:
     first word in the new format 17.97 periods before cfg_ack, which puts no clk_q edge
     in the window at a count of 1
   bench_grade: test=regs: first failure: 103.984 us  FAIL CONTROL write of 0xfffc:
     first word in the new format 20.27 periods before cfg_ack, ...
   (regs)   4423.304 us  writes in the update's own cycle: 0 of 4
   (regs)  11755.504 us  FAIL DELAY_SET written in the cycle of a limited update:
     register 0x04 reads 0x0914, expected 0x0900 (mask 0xffff)
   (regs)  11757.224 us  FAIL a discarded update moved UPDATE_STAMP to 422000
   bench_grade: FAIL, 3 of 12 runs failed at 6.944 ns: test=realtime, test=regs,
     test=realtime,seed=2,verilator+rand+reset+2

The cause and the fix are those of review rows K1 and K2. The window, derived
from the RTL, is more than T_q + 2 T_cfg and at most T_q + 3 T_cfg before
``cfg_ack`` (Interface, Port timing), 114.72 to 154.72 ns at 115.2 MHz and
107.78 to 147.78 ns at 144 MHz. The testbench now computes it and every other
figure that counts one clock in periods of another from the periods of its
run, and aims writes through the port timing and each frame's own phase
against ``clk_cfg``, failing on a write that lands outside its cycle. The
lock no longer holds the testbench for this change.

Changed checks
--------------

No check was weakened. At 8.68 ns every changed bound is as tight as before
or tighter, and each check that had a failing input still fails on it. The
Verification chapter (Testbench at both clock grades, Changed checks) gives
each change with its reason. In short:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - format window of a ``CONTROL`` change
     - 13.15 to 17.85 periods
     - T_q + 2 T_cfg to T_q + 3 T_cfg, within 1 ps
   * - ``DELAY_SET`` against the update
     - offsets moved by the outcome, no failure when none met it
     - aimed at U, U - 1, U and U + 1, each outcome required
   * - ``CLEAR_COUNTS`` against a limited update
     - either outcome accepted
     - aimed at U, count and ``FLAGS`` bit 5 at 0 required
   * - ``STEP_LIMIT`` around the update and the capture request
     - ``clk_cfg`` offsets, failing only on contradicting outcomes
     - aimed ``clk_q`` cycles, each frame's limit required
   * - port timing of an aimed write
     - none
     - ``cfg_ack`` on the predicted ``clk_cfg`` edge
   * - flag polls, window-read time-out, watchdogs, end of a pass
     - counts of transfers and microseconds
     - frames and ``clk_q`` cycles, at most the old time at 8.68 ns
   * - ``rst_smp_n`` offsets across a transfer and a ``CLEAR_COUNTS`` write
     - 0 to 30 ns into the offset's ``clk_q`` cycle
     - 0 to T_q, and 0 to T_q - 4 ns
   * - first lead of a tracked ``DELAY_SET`` write
     - 24 edges
     - ceil(T_cfg / T_smp) + 19 edges

Results
-------

On release 3.1's build (final DEF sha256 10ff0d07...), with the new
testbench, the function group of the sign-off command ran with an output
folder of its own (11 min 27 s):

.. code-block:: text

   signoff run signoff/pkda.toml --only bench,gatesim,coverage,mutants -j 8 --out OUT
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  bench        16 of 16 items passed, 245 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 686 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1's testbench
     - Testbench at both grades
   * - line coverage
     - 98.457%, 1,468 of 1,491
     - 98.457%, 1,468 of 1,491
   * - branch coverage
     - 97.504%, 664 of 681
     - 97.504%, 664 of 681
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 16 of 20, 2 proved equivalent
     - 16 of 20, 2 proved equivalent
   * - survivors
     - 15, 29, 90, 94, 97, 104
     - the same six
   * - bench time in the sign-off command (``rtl_simulation_s``)
     - 33.0 s (release run)
     - 43.7 s (this run), 36.0 s in a run of the bench check alone

The draw is the same, mutant by mutant, and only the run that caught some of
them changed. The bench time of this run was taken while a timing check ran
beside it. Measured alone, the twelve runs took 30.4 s of CPU time at 8.68 ns
and 30.8 s at 6.944 ns, against 29.2 s for release 3.1's testbench
(Verification chapter). The sign-off command's guide of 40 s is not a limit
of the check, but the margin to it is small.

``make check_fail`` passed all 36 cases, among them the six new ones
(8 min 52 s). Each new case must fail first on the line that its fault is
meant for, or it ends in ERROR:

.. code-block:: text

   check_fail: bad_bench_grade_format_late_144 failed as it must
   check_fail: bad_bench_grade_format_early_144 failed as it must
   check_fail: bad_bench_grade_update_late_144 failed as it must
   check_fail: bad_bench_grade_update_late_115 failed as it must (bad_bench_grade_update_late_115:
     FAIL (bench_grade: FAIL, 1 of 1 runs failed at 8.68 ns: test=regs))
   check_fail: 36 passed, 0 failed

In a fresh clone of commit 8006dc8 with an empty build folder, ``make
signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` rebuilt release 3.1's final
DEF (sha256 10ff0d07...) and ended in SIGNOFF PASS, 29 checks, with every own
check passing (31 min 37 s). Its bench check passed at 8.68 ns, and the grade
check at 6.944 ns:

.. code-block:: text

   bench_grade: runs took 36.6 s of CPU time, 13.1 s in all
   bench_grade: PASS (bench_grade: PASS, 12 of 12 runs at 6.944 ns)
   signoff: SIGNOFF PASS pkda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``.ci/run`` on a fresh clone of 6b88dac with an empty home folder passed
``ci: 9 passed, 0 failed`` in 6 min 58 s, with ``ci_bench_grade`` built in
63 s.

Not checked here: the window's ends are met only at the phases that the
testbench's ``clk_cfg`` meets (115.2 to 154.2 ns at 8.68 ns, 109.7 to
147.7 ns at 6.944 ns in ``regs``), and the ``harmonics`` run fails with
``+seed=3`` and a random start with either testbench, a seed that is not one
of the twelve runs.
