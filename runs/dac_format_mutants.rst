DAC format mutants
==================

Release 2.1 adds bit 3 of ``CONTROL`` (``DAC_TWOS``) to the register file. The
bit is a ``clk_q`` register (``dac_twos``), which a ``clk_smp`` register
(``dac_twos_smp``) takes over before the format gate between the output
register and ``dac_data``. The testbench has to catch the mutants of that
logic. The sign-off command's draw put one mutant into the new lines (24,
``dac_twos_smp`` stuck at 1 at the gate, caught by ``realtime``), so the rest
are drawn by hand over the lines that the patch adds to ``rtl/``: the reset,
write and read of the bit in ``rtl/pkda_regs.sv``, and the ``clk_smp``
register and the gate in ``rtl/pkda.sv``. Each mutant inverts or sticks a
bit, changes a reset, the write enable or write data, the read-back or the
bit of the word that is formatted, or moves the gate or the bit in time.
Mutant 15 puts the gate before the output register, which resets to 0, so the
port reads 0x0000 in reset. Mutant 16 bypasses the ``clk_smp`` register, and
mutant 17 adds one ``clk_q`` cycle before it. There are 23 in all, and mutant
0 is the copy unchanged.

The testbench times every format change against ``cfg_ack``. It takes the
first ``dac_data`` word in the new format from the model that follows the
port or, where the input holds still, from bit 15 alone. Each such word must
come a fixed count of ``clk_smp`` cycles after a ``clk_q`` edge (R + 2 + 4k)
that falls 13.2 to 17.8 periods before ``cfg_ack`` rises, taken with the
rounding of those figures (13.15 to 17.85). In the ``regs`` run, 11 writes
with ``cfg_ack`` in each quarter of the ``clk_q`` cycle, and 7 more format
changes, leave exactly one count that fits every change, and the run checks
that it is 1. The word that the output register launches one ``clk_smp`` edge
after the writing ``clk_q`` edge is therefore the first in the new format,
counted as the 13-cycle latency from the ADC is counted. The writing edge fell
13.27 to 17.77 periods before ``cfg_ack`` in that run. Mutants 15, 16 and 17
leave the counts 2, 0 and 5.

Cause
-----

The first draw was made on an earlier form of the patch, in which the gate
took ``dac_twos`` directly and the count was 0. There 17 of its 18 mutants
were caught. Mutant 11, which writes the bit from bit 3 of the limited delay
value, survived. It differs from the design only for a write whose bits
[11:0] lie between 0xFF0 and 0xFFF, because the limit turns those into 0xFEF,
and only between 0xFF0 and 0xFF7 is bit 3 of the written word 0. No
``CONTROL`` write of the bench had such a word. The read-back check writes
0xFFFC, 0x0000, 0x5554, 0xAAA8 and one random word.

Fix
---

The format case of the ``regs`` run writes 0xFFF3 after 0x0007 and expects
``CONTROL`` to read 0x0003, with ``dac_data`` at 0x8000 on every edge of the
writes. The RTL was not changed for any mutant, and no check was removed or
relaxed. The ``regs`` run now catches mutant 11:

.. code-block:: text

   mutant 11  403.864 us  FAIL CONTROL after a write of 0xFFF3: register 0x02 reads 0x000b, expected 0x0003
                          (mask 0xffff)

Mutants 19 to 23 were drawn after the first draw, 20 to 23 for the
``clk_smp`` register.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier form, first bench
     - Final form, final bench
   * - hand-drawn mutants caught
     - 17 of 18
     - 21 of 23
   * - survivors
     - 1
     - 0
   * - no input can show them
     - 
     - 2
   * - count from the writing ``clk_q`` edge
     - 0
     - 1
   * - all twelve runs, CPU time
     - 
     - 32.2 s (release 2.0 bench 32.0 s, one run after the other on the
       same machine)
   * - RTL lines covered
     - 1,391 of 1,415 (98.30%)
     - 1,396 of 1,420 (98.31%)
   * - RTL branches covered
     - 647 of 665 (97.29%)
     - 649 of 667 (97.30%)
   * - sign-off draw, all modules
     - 27 of 30 caught, 1 proved equivalent
     - 27 of 30 caught, 1 proved equivalent
   * - sign-off draw, control logic
     - 15 of 20 caught, 2 proved equivalent
     - 15 of 20 caught, 2 proved equivalent

The sign-off draw's eight survivors are 14, 16, 29, 90, 94, 97, 104 and 111,
none of them in the new lines. The final run gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 172 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 751 s
   figures: bench_adc_to_dac_cycles=13 bench_lag_macs=8 bench_snapshot_cycles=8192 bench_update_cycles=33000
   bench_dac_format_cycles=1

Two mutants cannot be shown at the ports.

Mutant 19 writes the bit in every cycle in which the bridge holds the access
request, instead of in the first cycle of the access alone. The request
stands only in the bridge's access state, which lasts from the cycle that
carries out the access to the cycle that answers it. The address, direction
and write data are held unchanged while the request level stands, so the bit
is loaded in the second cycle with the value that it took in the first. The
register file is idle whenever the bridge enters the access state, because a
transfer starts only after the previous one has been acknowledged and the
minimum length of ``rst_cfg_n`` covers the cancel of a waiting memory-window
read. No sequence at the ports makes the two loads differ, or the first fall
earlier.

Mutant 22 resets ``dac_twos_smp`` with ``rst_q_n`` instead of
``rst_smp_n_sync``. Both are asserted at once when ``rst_smp_n`` falls.
``rst_smp_n_sync`` is released first, and until ``rst_q_n`` is released
``dac_twos`` is held at 0, so the register loads 0 in every cycle between
the two releases, which is the value that the mutant holds. In test mode both
resets follow the pin. The two differ only before the first reset that falls
as an edge, from a random start, where no output is judged.

The 23 mutants
--------------

The run that catches a mutant is the first of the twelve runs, in the order
of the design file, that fails. Line numbers are those of the patched
``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 40 30

   * - No.
     - Place
     - Change
     - Final bench
   * - 1
     - ``rtl/pkda.sv``:257
     - format bit inverted at the gate
     - caught, ``workload``
   * - 2
     - ``rtl/pkda.sv``:257
     - format bit stuck at 0 at the gate
     - caught, ``realtime``
   * - 3
     - ``rtl/pkda.sv``:257
     - format bit stuck at 1 at the gate
     - caught, ``workload``
   * - 4
     - ``rtl/pkda.sv``:257
     - format on bit 14 in place of bit 15
     - caught, ``workload``
   * - 5
     - ``rtl/pkda_regs.sv``:127
     - reset value of ``dac_twos`` turned to 1
     - caught, ``workload``
   * - 6
     - ``rtl/pkda_regs.sv``:127
     - ``dac_twos`` without reset
     - caught, ``resets`` (random start)
   * - 7
     - ``rtl/pkda_regs.sv``:151, 155
     - ``dac_twos`` written at 0x03 in place of 0x02
     - caught, ``realtime``
   * - 8
     - ``rtl/pkda_regs.sv``:145, 151
     - ``dac_twos`` written on every write
     - caught, ``realtime``
   * - 9
     - ``rtl/pkda_regs.sv``:151
     - ``dac_twos`` written from bit 2
     - caught, ``workload``
   * - 10
     - ``rtl/pkda_regs.sv``:151
     - ``dac_twos`` set by a write and never cleared
     - caught, ``realtime``
   * - 11
     - ``rtl/pkda_regs.sv``:151
     - ``dac_twos`` written from bit 3 of the limited delay value
     - caught, ``regs``
   * - 12
     - ``rtl/pkda_regs.sv``:216
     - read-back of ``dac_twos`` missing
     - caught, ``resets`` (random start)
   * - 13
     - ``rtl/pkda_regs.sv``:216
     - read-back of ``dac_twos`` on bit 4
     - caught, ``resets`` (random start)
   * - 14
     - ``rtl/pkda_regs.sv``:216
     - read-back of ``dac_twos`` inverted
     - caught, ``resets`` (random start)
   * - 15
     - ``rtl/pkda.sv``:141, 257, ``rtl/pkda_realtime.sv``:9, 55, ``rtl/pkda_interp.sv``:9, 156
     - format gate before the output register, which resets to 0
     - caught, ``realtime``
   * - 16
     - ``rtl/pkda.sv``:257
     - ``clk_smp`` register of the format bit bypassed
     - caught, ``realtime``
   * - 17
     - ``rtl/pkda.sv``:71, 253, 257
     - format bit delayed by one ``clk_q`` cycle before the ``clk_smp`` register
     - caught, ``realtime``
   * - 18
     - ``rtl/pkda.sv``:257
     - format held at offset binary while the port side is in reset
     - caught, ``resets`` (random start)
   * - 19
     - ``rtl/pkda_regs.sv``:145, 151
     - ``dac_twos`` written while the access request stands, in place of the access's first cycle
     - no input can show it
   * - 20
     - ``rtl/pkda.sv``:251
     - reset value of ``dac_twos_smp`` turned to 1
     - caught, ``realtime``
   * - 21
     - ``rtl/pkda.sv``:251
     - ``dac_twos_smp`` without reset
     - caught, ``resets`` (random start)
   * - 22
     - ``rtl/pkda.sv``:249
     - ``dac_twos_smp`` reset by ``rst_q_n`` in place of ``rst_smp_n_sync``
     - no input can show it
   * - 23
     - ``rtl/pkda.sv``:253
     - input of ``dac_twos_smp`` inverted
     - caught, ``workload``

The first failing line of each caught mutant:

.. code-block:: text

   mutant  1  workload  2.480 us  FAIL impulse 0x1000 reaches dac_data as 0x8000, expected 0x4000
   mutant  2  realtime  227.344 us  FAIL CONTROL write of 0x0008: no dac_data word in the new format before the acknowledge
   mutant  3  workload  2.480 us  FAIL impulse 0x1000 reaches dac_data as 0x8000, expected 0x4000
   mutant  4  workload  2.480 us  FAIL impulse 0x1000 reaches dac_data as 0xc000, expected 0x4000
   mutant  5  workload  2.480 us  FAIL impulse 0x1000 reaches dac_data as 0x8000, expected 0x4000
   mutant  6  resets    1.944 us  FAIL power-up from a random state: register 0x02 reads 0x0008, expected 0x0000
   mutant  7  realtime  227.344 us  FAIL CONTROL write of 0x0008: no dac_data word in the new format before the acknowledge
   mutant  8  realtime  7.132 us  FAIL tests/cases/realtime_top_rise.txt: write 1, block word 0: dac_data 0x46a8, expected 0xc9ae
   mutant  9  workload  2061.464 us  FAIL measured error 39, expected 48 within 4
   mutant 10  realtime  399.744 us  FAIL CONTROL write of 0x0000: no dac_data word in the new format before the acknowledge
   mutant 11  regs      403.864 us  FAIL CONTROL after a write of 0xFFF3: register 0x02 reads 0x000b, expected 0x0003
   mutant 12  resets    68.704 us  FAIL first CONTROL read after rst_cfg_n alone: 0x02 reads 0x0002, expected 0x000a
   mutant 13  resets    68.704 us  FAIL first CONTROL read after rst_cfg_n alone: 0x02 reads 0x0012, expected 0x000a
   mutant 14  resets    1.944 us  FAIL power-up from a random state: register 0x02 reads 0x0008, expected 0x0000
   mutant 15  realtime  3.400 us  FAIL tests/cases/realtime_top_rise.txt: dac_data leaves 0x8000 at edge R + 0
   mutant 16  realtime  227.344 us  FAIL CONTROL write of 0x0008: first word in the new format 15.28 periods
                                 before cfg_ack, which puts no clk_q edge in the window at a count of 1
   mutant 17  realtime  227.344 us  FAIL CONTROL write of 0x0008: first word in the new format 10.28 periods
                                 before cfg_ack, which puts no clk_q edge in the window at a count of 1
   mutant 18  resets    68.704 us  FAIL two's complement across rst_cfg_n alone: dac_data 0x6cb8 on edge 7806, expected 0xecb8
   mutant 20  realtime  3.400 us  FAIL tests/cases/realtime_top_rise.txt: dac_data leaves 0x8000 at edge R + 0
   mutant 21  resets    69.984 us  FAIL rst_smp_n alone after a write of 0x000A: dac_data 0x0000 on edge 7982, expected 0x8000
   mutant 23  workload  2.480 us  FAIL impulse 0x1000 reaches dac_data as 0x8000, expected 0x4000

The later runs catch some of them as well. On mutants 6, 20 and 21 the
``resets`` run from a zero start fails at ``rst_smp_n alone after a write of
0x000A: dac_data 0x0000``, in the reset and zero hold after a processing
reset alone with bit 3 at 1, and on mutant 6 also at ``first CONTROL read
after rst_smp_n alone: 0x02 reads 0x0008``. On mutants 15, 16 and 17 the
``regs`` run fails at ``18 format changes leave 1 counts from the writing
clk_q edge (first 2), expected only 1``, with ``(first 0)`` and ``(first 5)``.

Commands
--------

``$OUT`` stands for a folder outside the checkout. The runs were made from
the root of a copy of the checkout in which the patched ``rtl/``, ``tb/``,
``model/`` and ``tests/`` stand in place of release 2.0's, so the base
configuration names the patched files::

   signoff run signoff/pkda.toml --only design,bench,coverage,mutants -j 4 --out $OUT
   JOBS=2 MAKE_JOBS=2 bash scripts/dac_format_mutants.sh $OUT/bench . $OUT/mutants_by_hand design.json

``scripts/dac_format_mutants.sh`` holds the changes as a table of exact texts, and a
text that does not occur exactly once stops the script. It copies ``rtl/``
for each mutant into a folder of its own, builds the bench with the
Verilator and make command lines that the bench check writes beside its logs
(``bench/build.log.cmd`` and ``bench/compile.log.cmd``), with the copy in
place of ``rtl/``, and repeats the lines of ``bench/run.*.log.cmd`` from the
checkout's root in the order of the design file, stopping at the first run
that fails. A run that fails, crashes or runs past 300 s catches the mutant.
The mutants are compiled at ``-O0``, because the bench's long test process
takes over five minutes at the bench check's ``-O1``. Mutant 0 passes every
run in that build. On the release 2.1 checkout the script's defaults are the
patched copy in ``build/pkda/dac_format/source`` and ``eco/design.json``, and
its first argument is the bench folder of a run of
``signoff/pkda_dac_format.toml``.

Not checked
-----------

- The first draw used the earlier form of the patch and the bench before the
  0xFFF3 write. Only the final draw was made on the final form.
- The gate-level runs of the bench (sign-off's ``gatesim``) were not run
  here. They need the synthesized and final netlists of the ECO's layout.
- The bench does not cut a ``CONTROL`` write with ``rst_cfg_n`` or
  ``rst_smp_n``. The Requests that meet table of the Interface chapter gives
  the outcome for every register write.
- The sign-off draw's survivors were not compared one by one with those of
  release 2.0, whose record numbers one of them 28 where this draw has 29.
