Step-limit mutants
==================

Release 2.0 has the step limit in the block's RTL, so the testbench of the
block has to catch the mutants of the step limit itself. The sign-off
command's draw puts none into those lines, as in release 1.2, so they are
drawn by hand. Release 1.2 ran 45 such mutants on its patched copy and kept
no list of them. This run draws 45 again over the same lines, the lines that
the step-limit patch adds to ``rtl/`` (``git diff 451cdef 44dda5c -- rtl/``):
11 in the register file and 34 in the analyzer. Each one inverts or sticks
one bit of an operator, condition, constant or register, swaps one operand
or operator, or drops one reset, and the draw includes the seven survivors
and the three mutants that no input can show from the record of release 1.2
(Verification, Release 1.2).

Cause
-----

On release 1.2's patched bench the new draw gives release 1.2's figures:
35 caught, 7 survivors and 3 that no input can show. Each survivor needs one
update that the bench did not have: a step exactly at the limit, with and
without a wrap, a positive direct step above a limit other than 0, a limit
between the direct and the wrapped step on the wrap-plus update, and a
limited update discarded by a ``DELAY_SET`` write in its cycle. One more
update on the feedback loop of ``far`` or ``step`` costs a frame plus the
frames that bring the loop to the needed state.

Fix
---

The ``regs`` run already steers a beam whose kicker input is the pickup
stream 60 samples late, so every frame measures the error that
``TARGET_LAG`` gives, whatever D is. Seven frames on that beam, added at the
end of the run, start each update from a state written through the port (D,
``DELAY_MAX``, ``STEP_LIMIT``, ``LOOP_GAIN`` and ``TARGET_LAG``) and check
the count, stamp, error, target and ``FLAGS`` bit 5. They also move
``STEP_LIMIT`` writes over the cycles around the updates and capture
requests (review row R48), take D above the bounds at ``STEP_LIMIT`` 1 (R49),
and write 0x1000 and 0xF005 to 0x0D (R47). The Release 2.0 section of the
Verification chapter describes the frames. The diff of ``tb/`` against
release 1.2's patched bench (commit 44dda5c) adds 215 lines to
``tb/pkda_tb.sv`` and removes none. No check was removed or relaxed, and the
RTL was not changed.

The ``regs`` run catches each former survivor at the frame built for it:

.. code-block:: text

   mutant 37  8957.144 us  FAIL direct step at the limit: FLAGS reads 0x0022, bit 5 expected 0
   mutant 39  7811.304 us  FAIL D above DELAY_MAX at STEP_LIMIT 1: FLAGS reads 0x0020, bit 5 expected 0
   mutant 19 10102.424 us  FAIL STEP_LIMIT written at offset 1 from the capture request: DELAY_SET 0x80b
                           after error 320 from 0x800, limit 7 gives 0x7f9 and limit 11 0x7f5
   mutant 28 10102.904 us  FAIL STEP_LIMIT written at offset 1 from the capture request: FLAGS reads 0x0002,
                           bit 5 expected 1
   mutant 22 13539.624 us  FAIL wrapped step above STEP_LIMIT 100: DELAY_SET 0xfef after error -320 from 0xfa0,
                           limit 100 gives 0xf3c and limit 100 0xf3c
   mutant 41 13540.184 us  FAIL wrapped step above STEP_LIMIT 100: FLAGS reads 0x0002, bit 5 expected 1
   mutant 45 14687.224 us  FAIL FLAGS bit 5 after a discarded limited update: register 0x19 reads 0x0022,
                           expected 0x0000 (mask 0x0020)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 bench
     - Release 2.0 bench
   * - hand-drawn mutants caught
     - 35 of 45
     - 42 of 45
   * - survivors
     - 7
     - 0
   * - no input can show them
     - 3
     - 3
   * - ``regs`` run, simulated time and CPU time
     - 6.67 ms, 2.49 s
     - 14.69 ms, 5.60 s
   * - all twelve runs, CPU time
     - 25.1 s
     - 27.8 s
   * - RTL lines covered
     - 1,389 of 1,413
     - 1,389 of 1,413 (98.30%)
   * - RTL branches covered
     - 646 of 665
     - 647 of 665 (97.29%)
   * - sign-off draw, all modules
     - 
     - 27 of 30 caught, 1 proved equivalent
   * - sign-off draw, control logic
     - 
     - 15 of 20 caught, 2 proved equivalent

The branch that only the new bench reaches is the positive limit of a
limited direct step (``rtl/pkda_analyzer.sv``, line 501). The three mutants
that no input can show are the reset value of the latched limit (12), the
reset value of a limited-step bit (25) and the limited-step bits' enable
stuck at 1 (26). The Release 2.0 section of the Verification chapter gives
the argument for each.

The sign-off command's draw on the release 2.0 RTL put no mutant into the
step-limit lines. Its eight survivors are those of release 1.1 (14, 16, 28,
90, 94, 97, 104 and 111), which the Mutants section of the Verification
chapter argues. The bench check gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 45 s
   figures: bench_adc_to_dac_cycles=13 bench_lag_macs=8 bench_snapshot_cycles=8192 bench_update_cycles=33000

and the coverage and mutant checks:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 50 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 802 s

The 45 mutants
--------------

The run that catches a mutant is the first of the twelve runs, in the order
of ``design.json``, that fails.

.. list-table::
   :header-rows: 1
   :widths: 5 22 41 16 16

   * - No.
     - Place
     - Change
     - Release 2.0 bench
     - Release 1.2 bench
   * - 1
     - ``rtl/pkda_regs.sv``:134
     - reset value of ``step_limit`` 0xFEF turned to 0xFEE
     - caught, ``far``
     - caught, ``far``
   * - 2
     - ``rtl/pkda_regs.sv``:134
     - ``step_limit`` without reset
     - caught, ``workload``
     - caught, ``workload``
   * - 3
     - ``rtl/pkda_regs.sv``:167
     - write decode 0x0D turned to 0x0C
     - caught, ``far``
     - caught, ``far``
   * - 4
     - ``rtl/pkda_regs.sv``:167
     - write decode 0x0D turned to 0x1D
     - caught, ``far``
     - caught, ``far``
   * - 5
     - ``rtl/pkda_regs.sv``:167
     - bit 0 of the written value stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 6
     - ``rtl/pkda_regs.sv``:350
     - read decode 0x0D turned to 0x0F
     - caught, ``far``
     - caught, ``far``
   * - 7
     - ``rtl/pkda_regs.sv``:351
     - read decode 0x19 turned to 0x18
     - caught, ``far``
     - caught, ``far``
   * - 8
     - ``rtl/pkda_regs.sv``:351
     - bit 0 of the ``FLAGS`` term stuck at 1
     - caught, ``workload``
     - caught, ``workload``
   * - 9
     - ``rtl/pkda_regs.sv``:351
     - ``step_limited_flag`` inverted at the read
     - caught, ``far``
     - caught, ``far``
   * - 10
     - ``rtl/pkda_regs.sv``:352
     - bit 0 of the default term stuck at 1
     - caught, ``workload``
     - caught, ``workload``
   * - 11
     - ``rtl/pkda_regs.sv``:382
     - ``|`` turned to ``&`` in the read data
     - caught, ``workload``
     - caught, ``workload``
   * - 12
     - ``rtl/pkda_analyzer.sv``:438
     - reset value of ``step_limit_latched`` 0xFEF turned to 0xFEE
     - no input can show it
     - no input can show it
   * - 13
     - ``rtl/pkda_analyzer.sv``:439
     - latch enable ``capture_request`` stuck at 1
     - caught, ``far``
     - caught, ``far``
   * - 14
     - ``rtl/pkda_analyzer.sv``:439
     - latch enable inverted
     - caught, ``far``
     - caught, ``far``
   * - 15
     - ``rtl/pkda_analyzer.sv``:439
     - latch enable stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 16
     - ``rtl/pkda_analyzer.sv``:440
     - bit 0 of the latched value stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 17
     - ``rtl/pkda_analyzer.sv``:500
     - ``direct_over_limit`` stuck at 0 as the condition
     - caught, ``regs``
     - caught, ``regs``
   * - 18
     - ``rtl/pkda_analyzer.sv``:500
     - ``direct_over_limit`` stuck at 1 as the condition
     - caught, ``workload``
     - caught, ``workload``
   * - 19
     - ``rtl/pkda_analyzer.sv``:501
     - sign select ``fitted_error[13]`` of the limited direct step stuck at 1
     - caught, ``regs``
     - survives
   * - 20
     - ``rtl/pkda_analyzer.sv``:501
     - sign select ``fitted_error[13]`` of the limited direct step stuck at 0
     - caught, ``regs``
     - caught, ``regs``
   * - 21
     - ``rtl/pkda_analyzer.sv``:505
     - ``plus_over_limit`` stuck at 0 as the select
     - caught, ``far``
     - caught, ``far``
   * - 22
     - ``rtl/pkda_analyzer.sv``:505
     - ``limit_negative`` in place of ``limit_positive`` in ``step_plus``
     - caught, ``regs``
     - survives
   * - 23
     - ``rtl/pkda_analyzer.sv``:506
     - ``minus_over_limit`` stuck at 0 as the select
     - caught, ``far``
     - caught, ``far``
   * - 24
     - ``rtl/pkda_analyzer.sv``:506
     - ``limit_positive`` in place of ``limit_negative`` in ``step_minus``
     - caught, ``far``
     - caught, ``far``
   * - 25
     - ``rtl/pkda_analyzer.sv``:520
     - reset value of ``step_direct_limited`` turned to 1
     - no input can show it
     - no input can show it
   * - 26
     - ``rtl/pkda_analyzer.sv``:523
     - enable ``sequence_state == SEQ_STEER`` stuck at 1
     - no input can show it
     - no input can show it
   * - 27
     - ``rtl/pkda_analyzer.sv``:523
     - enable ``sequence_state == SEQ_STEER`` stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 28
     - ``rtl/pkda_analyzer.sv``:524
     - input of ``step_direct_limited`` stuck at 0
     - caught, ``regs``
     - survives
   * - 29
     - ``rtl/pkda_analyzer.sv``:525
     - input of ``step_plus_limited`` stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 30
     - ``rtl/pkda_analyzer.sv``:526
     - input of ``step_minus_limited`` stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 31
     - ``rtl/pkda_analyzer.sv``:533
     - select of ``direct_whole`` inverted
     - caught, ``workload``
     - caught, ``workload``
   * - 32
     - ``rtl/pkda_analyzer.sv``:533
     - ``-`` turned to ``+`` in ``direct_whole``
     - caught, ``far``
     - caught, ``far``
   * - 33
     - ``rtl/pkda_analyzer.sv``:534
     - bit 13 of ``plus_whole`` stuck at 1
     - caught, ``far``
     - caught, ``far``
   * - 34
     - ``rtl/pkda_analyzer.sv``:535
     - ``-`` turned to ``+`` in ``minus_whole``
     - caught, ``far``
     - caught, ``far``
   * - 35
     - ``rtl/pkda_analyzer.sv``:536
     - bit 12 of ``limit_positive`` stuck at 1
     - caught, ``far``
     - caught, ``far``
   * - 36
     - ``rtl/pkda_analyzer.sv``:537
     - ``-`` turned to ``+`` in ``limit_negative``
     - caught, ``far``
     - caught, ``far``
   * - 37
     - ``rtl/pkda_analyzer.sv``:538
     - ``>`` turned to ``>=`` in ``direct_over_limit``
     - caught, ``regs``
     - survives
   * - 38
     - ``rtl/pkda_analyzer.sv``:538
     - ``>`` turned to ``<`` in ``direct_over_limit``
     - caught, ``workload``
     - caught, ``workload``
   * - 39
     - ``rtl/pkda_analyzer.sv``:539
     - ``>`` turned to ``>=`` in ``plus_over_limit``
     - caught, ``regs``
     - survives
   * - 40
     - ``rtl/pkda_analyzer.sv``:540
     - ``>`` turned to ``>=`` in ``minus_over_limit``
     - caught, ``far``
     - caught, ``far``
   * - 41
     - ``rtl/pkda_analyzer.sv``:734
     - wrap-plus ``selected_limited`` taken from ``step_direct_limited``
     - caught, ``regs``
     - survives
   * - 42
     - ``rtl/pkda_analyzer.sv``:737
     - direct ``selected_limited`` taken from ``step_plus_limited``
     - caught, ``far``
     - caught, ``far``
   * - 43
     - ``rtl/pkda_analyzer.sv``:813
     - ``step_limited_flag`` without reset
     - caught, ``far``
     - caught, ``far``
   * - 44
     - ``rtl/pkda_analyzer.sv``:814
     - ``clear_counts`` term of ``step_limited_flag`` stuck at 0
     - caught, ``far``
     - caught, ``far``
   * - 45
     - ``rtl/pkda_analyzer.sv``:816
     - ``!delay_write`` term of ``update_applied`` stuck at 1 in the set of ``step_limited_flag``
     - caught, ``regs``
     - survives

Commands
--------

``$OUT`` stands for a folder outside the checkout::

   signoff run signoff/pkda.toml --only lock,design,bench -j 3 --out $OUT/bench
   signoff run signoff/pkda.toml --only coverage -j 3 --out $OUT/cov
   signoff run signoff/pkda.toml --only mutants -j 3 --out $OUT/mutants

Each hand-drawn mutant is a copy of ``rtl/`` with one line changed, in a
folder of its own outside the checkout, together with a copy of ``tb/``. It
was built with the Verilator and make command lines that the bench check
writes beside its logs (``bench/build.log.cmd`` and ``bench/compile.log.cmd``),
with the copies in place of ``rtl/`` and ``tb/``. Its runs repeat the lines
of ``bench/run.*.log.cmd`` from the checkout's root, in the order of
``design.json``, and stop at the first run that fails. At most three mutants
were built and run at a time.

Not checked
-----------

- On release 1.2's bench only the nine mutants that ``regs`` catches were
  run again (with ``regs`` and the two runs after it). The other 33 are
  caught by ``workload`` or ``far``, which run the same code in both
  benches, so their verdict is taken over.
- The ports cannot tell a ``STEP_LIMIT`` write in the capture request's own
  cycle from one a cycle later. The sweep shows the offset at which the
  writes stop setting the frame's limit, but not whether the first write
  that does not set it lands in the request's cycle or the next.
- The gate-level runs of the bench (sign-off's ``gatesim``) were not run
  here. They need the synthesized and final netlists of the release 2.0
  layout.
