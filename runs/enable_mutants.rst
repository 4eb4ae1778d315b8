Enable mutants
==============

Release 3.1 (commit 150f2b2) adds two kinds of enable. The interpolator's 128
coefficient registers (``coef``) are clocked through a load gate,
``u_realtime.u_interp.u_coef_gate``, whose enable is ``tap_change``. The
delay line carries that bit with the phase, from ``moving`` (the delay moves
at this edge) through ``change_issue`` to ``tap_change``, and sets it in
reset so that the first edge after reset loads (Real-time path, Coefficient
register). The one-port memory wrappers drive ``A_REN`` from
``enable & ~write`` instead of ``~write``, so that an idle edge has every
enable low. The mutants of this record are drawn by hand over these enables:
each one sticks an enable, changes its reset value, moves it by one edge or
takes it from the wrong signal. There are 23, and mutant 0 is the copy
unchanged.

A mutant that shuts the gate at an edge that must load, or stops a memory's
reads, changes ``dac_data`` or the results, and the bench catches each of
them. A mutant that
opens the gate too often loads the set that the register already holds, so it
changes only power. Those mutants and the stuck test enable first survived
both the bench and the unit testbench. The unit testbench now has a case that
counts the coefficient clock's edges, and it catches all of them. Five mutants
survive: one is equivalent to the design, and four change only the access
energy of the one-port memories. The access count shows all four, and its
key check fails on two of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mutants drawn
     - 23
   * - caught by the bench
     - 12 (1, 5, 7, 8, 10, 12 to 16, 20 and 23)
   * - caught by the unit testbench
     - 16 (1 to 16)
   * - caught by the unit testbench's new case alone
     - 6 (2, 3, 4, 6, 9 and 11)
   * - survivors, equivalent to the design
     - 1 (17)
   * - survivors, power of the one-port memories only
     - 4 (18, 19, 21 and 22)
   * - mutant 0
     - every run passes
   * - all 24 copies, four at a time, wall time
     - 27 min 12 s
   * - the twelve bench runs of one copy, compiled at -O0
     - 174 to 205 s (191 s for mutant 0)
   * - the unit testbench on one copy
     - 2 to 5 s

The bench check of the same RTL passed before the mutants were drawn:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 66 s
   figures: bench_adc_to_dac_cycles=13 bench_lag_macs=8 bench_snapshot_cycles=8192 bench_update_cycles=33000
            bench_fall_slew_edges=4079 bench_dac_format_cycles=1

The 23 mutants
--------------

Line numbers are those of ``rtl/`` at commit 150f2b2. The bench column gives
the number of the twelve runs that fail and the first of them in the order of
``design.json``. The unit testbench column is that of the testbench with the
new case.

.. list-table::
   :header-rows: 1
   :widths: 5 22 37 20 16

   * - Mutant
     - Place
     - Change
     - Bench
     - Unit testbench
   * - 1
     - ``pkda_interp.sv``:84
     - gate enable stuck low (gate shut)
     - 9 runs, ``workload``
     - caught
   * - 2
     - ``pkda_interp.sv``:84
     - gate enable stuck high (gate open)
     - passes
     - caught, new case
   * - 3
     - ``pkda_interp.sv``:85
     - gate test enable stuck low
     - passes
     - caught, new case
   * - 4
     - ``pkda_interp.sv``:85
     - gate test enable stuck high
     - passes
     - caught, new case
   * - 5
     - ``pkda_delay_line.sv``:207
     - ``tap_change`` stuck low after reset
     - 6 runs, ``workload``
     - caught
   * - 6
     - ``pkda_delay_line.sv``:207
     - ``tap_change`` stuck high
     - passes
     - caught, new case
   * - 7
     - ``pkda_delay_line.sv``:197
     - ``tap_change`` resets to 0
     - 9 runs, ``workload``
     - caught, new case
   * - 8
     - ``pkda_delay_line.sv``:96
     - ``moving`` stuck low
     - 6 runs, ``workload``
     - caught
   * - 9
     - ``pkda_delay_line.sv``:96
     - ``moving`` stuck high
     - passes
     - caught, new case
   * - 10
     - ``pkda_delay_line.sv``:179
     - ``change_issue`` stuck low
     - 6 runs, ``workload``
     - caught
   * - 11
     - ``pkda_delay_line.sv``:179
     - ``change_issue`` stuck high
     - passes
     - caught, new case
   * - 12
     - ``pkda_delay_line.sv``:96
     - ``moving`` from ``delay_next`` in place of ``delay_now``
     - 7 runs, ``realtime``
     - caught
   * - 13
     - ``pkda_delay_line.sv``:207
     - ``tap_change`` one edge early (loaded from ``moving``)
     - 7 runs, ``realtime``
     - caught
   * - 14
     - ``pkda_delay_line.sv``:49, 169, 179
     - ``tap_change`` one edge late (one more register after ``moving``)
     - 4 runs, ``realtime``
     - caught
   * - 15
     - ``pkda_interp.sv``:84
     - gate open only at coarse steps (``tap_hold | tap_skip``)
     - 9 runs, ``workload``
     - caught
   * - 16
     - ``pkda_delay_line.sv``:207
     - ``tap_change`` from a change of phase bit 1 only
     - 5 runs, ``realtime``
     - caught
   * - 17
     - ``pkda_delay_line.sv``:207
     - ``tap_change`` from a change of phase bit 0 only
     - passes
     - passes
   * - 18
     - ``pkda_ram_1p_64x64.sv``:19
     - bank ``A_REN`` = ``~write`` (release 3.0)
     - passes
     - passes
   * - 19
     - ``pkda_ram_1p_64x64.sv``:19
     - bank ``A_REN`` = ``enable``, high at writes too
     - passes
     - passes
   * - 20
     - ``pkda_ram_1p_64x64.sv``:19
     - bank ``A_REN`` stuck low
     - 10 runs, ``workload``
     - passes
   * - 21
     - ``pkda_ram_1p_256x32.sv``:19
     - harmonic store ``A_REN`` = ``~write`` (release 3.0)
     - passes
     - passes
   * - 22
     - ``pkda_ram_1p_256x32.sv``:19
     - harmonic store ``A_REN`` = ``enable``, high at writes too
     - passes
     - passes
   * - 23
     - ``pkda_ram_1p_256x32.sv``:19
     - harmonic store ``A_REN`` stuck low
     - 1 run, ``memwin``
     - passes

The unit testbench covers ``pkda_realtime`` only, so it cannot see mutants 18
to 23. The first failing line of each caught mutant in the bench, and the
first line of the unit testbench where the bench passes:

.. code-block:: text

   mutant  1  workload      2.480 us  FAIL the impulse never reached dac_data
   mutant  2  unit          MISS first edges at D = 0x000: coefficient clock at 300 edges, expected 1
   mutant  3  unit          MISS shift enable high at D = 0x013: coefficient clock at 0 edges, expected 64
   mutant  4  unit          MISS first edges at D = 0x000: coefficient clock at 300 edges, expected 1
   mutant  5  workload   2061.464 us  FAIL measured error 41, expected 48 within 4
   mutant  6  unit          MISS first edges at D = 0x000: coefficient clock at 300 edges, expected 1
   mutant  7  workload      2.480 us  FAIL the impulse never reached dac_data
   mutant  8  workload   2061.464 us  FAIL measured error 41, expected 48 within 4
   mutant  9  unit          MISS first edges at D = 0x000: coefficient clock at 298 edges, expected 1
   mutant 10  workload   2061.464 us  FAIL measured error 41, expected 48 within 4
   mutant 11  unit          MISS first edges at D = 0x000: coefficient clock at 299 edges, expected 1
   mutant 12  realtime      7.132 us  FAIL tests/cases/realtime_top_rise.txt: dac_data leaves the steady stream after write 1
   mutant 13  realtime      7.132 us  FAIL tests/cases/realtime_top_rise.txt: dac_data leaves the steady stream after write 1
   mutant 14  realtime      7.132 us  FAIL tests/cases/realtime_top_rise.txt: write 1, block word 0: dac_data 0xfa06, expected 0xfb3b
   mutant 15  workload      2.480 us  FAIL the impulse never reached dac_data
   mutant 16  realtime      7.132 us  FAIL tests/cases/realtime_top_rise.txt: write 1, block word 0: dac_data 0xfa06, expected 0xfb3b
   mutant 20  workload   2061.464 us  FAIL measured error -7, expected 48 within 4
   mutant 23  memwin     3413.224 us  FAIL harmonic 3: store holds 0000 0000 0000 0000, expected ffff fffe ffb7 0003

Mutant 7 leaves ``coef`` at its reset value of 0 until the delay first moves.
The bench starts at D = 0, so its output stays 0. Each reset of the unit
testbench before the new case set a target of 0x006, which moves the delay
in the first edges and so loads a set before edge 17, the first output that
is not held at 0. Mutant 14 misses the load at the first edge of each slew
and gives one wrong output there, which the ``workload``, ``far`` and
``step`` runs do not catch.

Coefficient gate held open
--------------------------

Mutants 2, 4, 6, 9 and 11 open the gate at more edges than the design: at
every edge, or at edge 1 and every edge from the third or the fourth on. In
the design ``tap_change`` is high before an edge exactly when ``tap_select``
took a new value at the edge before it, because the clamped delay moves by
one sixteenth at every edge at which it differs from the target, and the
move bit travels two stages behind ``delay_now`` as the phase does. The register therefore holds
the set of the current ``tap_select`` after every edge, whether the gate
passed the edge or not, and an extra edge loads the same set. The ports are
the same edge by edge, and only power changes. Mutant 4 is the same as
mutant 2 in the functional mode.

The cost was estimated from the workload and was not analysed. In the RTL
workload run the gated clock rises at 1,663 of 884,288 ``clk_smp`` edges
(0.19%), and the sign-off run's netlist activity gives the gate's output
432,302 toggles a second against 2.304e8 on ``clk_smp``. In release 3.0's
analysis the 128 registers, clocked at every edge with the same set, drew
0.611 mW. In the sign-off run of release 3.1's layout they draw 0.002 mW,
and the 38 buffers below the gate 0.00065 mW, which at every edge would be
about 0.35 mW. An open gate therefore costs about 0.95 mW.

Mutant 3 ties the gate's test enable low. In the functional mode it is the
design. While the chains shift, the registers behind the gate would take
only the edges that ``tap_change`` opens, so the chains through ``coef``
would not shift. Neither the bench nor the unit testbench raised
``scan_en`` before the new case.

Equivalent mutant
-----------------

Mutant 17 sets ``tap_change`` when bit 0 of the phase changes between
``phase_issue`` and ``tap_select``. Every move of the delay is one sixteenth,
so it changes bit 0, and a delay that does not move leaves the phase as it
is. The bit is therefore the design's ``tap_change`` at every edge, and its
reset value is the design's.

Read enables of the one-port memories
-------------------------------------

Mutants 18 and 21 restore release 3.0's ``A_REN = ~write``, so that
``A_REN`` is high at every idle edge. With ``A_MEN`` low the macro neither
reads nor writes, and its output holds. Mutants 19 and 22 raise ``A_REN`` at
writes too. The macro then writes through, and its output takes the written
word. The bank read register loads the output at every gated edge. The
read-modify-write engine uses it two edges after the bank's read, and the
bank's write comes five edges after that read, with the next read one edge
after the write, so the written word is replaced before any use. Writes come
only during a pass, and the DFT and the memory window read the banks only
while no pass runs. The register file loads a harmonic store word at the
edge after its read, when ``store_read_valid`` is high. An access at that
edge changes the output only after it, a read in the design as a write in
the mutant. The ports are therefore the same, and only the access energy
changes.

The count (``scripts/macro_access.py``) was run on the RTL workload trace of
each copy against the sign-off run of release 3.1's layout, whose
``power_mw`` is 22.196 mW with the ``macro_mw`` keys. The idle and other
columns are edges:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bank, each of 4
     - Harmonic store
     - Corrected total
     - Count
   * - design
     - 99,810 idle, 0 other, 0.0810 mW
     - 220,575 idle, 0 other, 0.0020 mW
     - 22.1960 mW
     - PASS
   * - mutant 18
     - 99,810 idle with ``A_REN`` high, 0.0843 mW (+0.0033)
     - as the design
     - 22.2091 mW (+0.0131)
     - FAIL, 64x64 key 0.0801 against 0.0834 mW
   * - mutant 19
     - 384 other (write with read), 0.0813 mW (+0.0003)
     - as the design
     - 22.1972 mW (+0.0012)
     - PASS
   * - mutant 21
     - as the design
     - 220,575 idle with ``A_REN`` high, 0.0107 mW (+0.0087)
     - 22.2047 mW (+0.0087)
     - FAIL, 256x32 key 0.0020 against 0.0107 mW
   * - mutant 22
     - as the design
     - 468 other (write with read), 0.0023 mW (+0.0003)
     - 22.1962 mW (+0.0002)
     - PASS

The count classes an edge with ``A_MEN`` low as idle whatever ``A_REN`` is,
so mutants 18 and 21 show in the energy, 0.25 pJ an idle edge in the 64x64
from the typical Liberty. The count's key check fails on both, because the
configured keys hold the design's figures within 0.002 mW. Mutants 19 and 22
move each write to the condition with ``A_REN`` high (56.80 against
50.50 pJ in the 64x64), which stays within that tolerance.

Unit testbench case
-------------------

The case ``coefficient gate`` was added to ``tests/realtime/realtime_tb.sv``
after the random case. It resets the unit with a target of 0 and counts the
rising edges of ``clk_coef``, the gate's output, over five runs. The design
gives:

.. code-block:: text

   realtime: first edges at D = 0x000: coefficient clock at 1 of 300 edges
   realtime: slew to D = 0x013: coefficient clock at 19 of 40 edges
   realtime: D held at 0x013: coefficient clock at 0 of 300 edges
   realtime: shift enable high at D = 0x013: coefficient clock at 64 of 64 edges
   realtime: shift enable low at D = 0x013: coefficient clock at 0 of 64 edges
   realtime: case coefficient gate: 768 outputs checked, 0 wrong, 0 other checks failed

Any other count is a failed check, and the outputs of the case are checked
as in every case. The process that counts is declared after the initial
block, so that the random case keeps its random seed and targets (the delay
after it is 0x482, as before).

.. list-table::
   :header-rows: 1

   * - Run
     - Before the case
     - With the case
   * - unit testbench on ``rtl/``
     - PASS, 1,010,352 outputs, 4,041,438 other checks
     - PASS, 1,011,120 outputs, 4,044,523 other checks (``make realtime_unit``)
   * - mutants 2, 3, 4, 6, 9 and 11
     - pass
     - fail, one check of the case each
   * - mutant 7
     - passes
     - fails, outputs from edge 17 of the case and its first count

The three bad cases of the unit testbench still fail with the case:
``bad_realtime_start`` with 4 wrong outputs, ``bad_realtime_reset_write``
with 2 wrong outputs and 1,011,144 failed checks, and
``bad_realtime_read_rule`` with one failed check, the read count at
D = 0x035.

Commands
--------

``$OUT`` stands for a folder outside the checkout. The bench's command lines
were written by a run in the checkout at commit 150f2b2, and the mutants were
drawn from its ``rtl/``, which is unchanged at commit 78d31f4::

   signoff run signoff/pkda.toml --only design,bench --out $OUT/bench -j 4
   JOBS=4 MAKE_JOBS=1 UNIT_THREADS=1 bash scripts/enable_mutants.sh $OUT/bench/bench . $OUT/mutants design.json
   make realtime_unit

``scripts/enable_mutants.sh`` draws its mutants as
``scripts/delay_line_mutants.sh`` does, from a table of exact texts that must
occur once each, and builds and runs the bench's twelve runs in the same way,
compiled at -O0. It makes every run, also after one has failed, so that the
table can name each run that catches a mutant. It then runs the unit
testbench on the copy (``tools/realtime.sh`` with the copy as its RTL
folder). The verdicts go to ``results.tsv`` and the first failing lines to
``first_lines`` in each mutant's folder. The script exits with an error when
a mutant is not drawn, built or run, or when mutant 0 fails. It was seen to
fail on a number with no row (``mutant 24: bench not drawn``) and on a
source folder that the bench's command lines do not build.

Each trace of the count was made from a copy of the checkout with the mutant
drawn, and counted in the checkout, whose sources the sign-off report names::

   SOURCE_ROOT=$OUT/trace/mutant/src WORK_DIR=$OUT/trace/mutant/out THREADS=2 bash tools/macro_trace.sh rtl
   python3 scripts/macro_access.py --trace $OUT/trace/mutant/out/macro_trace.vcd \
     --bench-log $OUT/trace/mutant/out/workload.log --liberty LIBERTY ... \
     --instances build/signoff/pkda/power/instances.tsv --activity build/signoff/pkda/activity/activity.tcl \
     --report build/signoff/pkda/report.json --config signoff/pkda.toml \
     --activity-command build/signoff/pkda/activity/run.log.cmd

``LIBERTY ...`` stands for the typical Liberty files of the four macros that
the Makefile names. The edges of ``clk_coef`` were counted in a trace of the
design made in the same way, from a copy whose trace module also dumps
``clk_coef``.

Not checked
-----------

- Mutant 3 was not run in the scan shift simulation, which needs a netlist
  built from the copy. On mutant 3 the new case finds the gate shut with the
  shift enable high.
- The power of mutants 2, 4, 6, 9 and 11 is estimated from the activity and
  the two analyses, and no power analysis was run on them.
- The netlist runs of the bench, coverage and the sign-off command's own draw
  of mutants were not run with these copies.
- The count of mutants 18, 19, 21 and 22 comes from the RTL workload trace.
  Their netlist traces were not made.
