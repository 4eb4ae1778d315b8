Delay line mutants
==================

Release 3.0 keeps the pickup stream in the delay memory as sample pairs.
Four registers beside the macro hold samples on their way in and out: the
staging register, the second staging register, the read register and the
carry register. Taps 0 and 1 of each window are selected from them by
selects that are registered two edges ahead of the window, and the tap line
in ``pkda_interp`` holds at a rising coarse step and shifts by two at a
falling one (Real-time path, Delay memory and Coarse steps). The mutants of
this record are drawn by hand over that logic: the new lines of
``rtl/pkda_delay_line.sv``, the tap line of ``rtl/pkda_interp.sv`` and the
port enables of ``rtl/pkda_ram_2p_256x32.sv``. Each one takes a tap from the
wrong register or half, sticks an enable or a select, moves a load by one
edge, changes a reset value or an address, or drops a register. There are
25, and mutant 0 is the copy unchanged.

The testbench catches 17 of them. The other 8 change nothing at the ports of
the block, and each has its reason below. None of them is a mutant that the
Output formula of the Real-time path chapter would expose, so neither the
testbench nor the RTL was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mutants drawn
     - 25
   * - caught, by ``workload`` and by ``realtime``
     - 17 (3 and 14)
   * - no input at the ports can show them
     - 8 (4, 12, 13, 14, 15, 22, 23 and 24)
   * - survivors that a better test would catch
     - 0
   * - mutant 0
     - every run passes
   * - all 26 copies, four at a time, wall time
     - 14 min 42 s
   * - the twelve runs of mutant 0, compiled at -O0
     - 177 s
   * - the twelve runs in the bench check, compiled at -O1
     - 32.3 s (``rtl_simulation_s``), check 62.5 s

The bench check of the same commit passed with the figures of the release
3.0 bench record:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 62 s
   figures: bench_adc_to_dac_cycles=13 bench_lag_macs=8 bench_snapshot_cycles=8192 bench_update_cycles=33000
            bench_fall_slew_edges=4079 bench_dac_format_cycles=1

Same-word assertion
-------------------

Mutant 6 removes the second staging register from tap 0 at c = 0, so that an
even newest sample x[2k] is taken from the even half of the read register.
Port B then reads word k at edge 2k + 2, the edge at which port A writes it.
The wrapper's assertion ``a_one_word`` fails at the first such edge of the
``workload`` run, 829 ns after the start of the simulation, and the run stops
there:

.. code-block:: text

   [829000] %Error: pkda_ram_2p_256x32.sv:78: Assertion failed in pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.a_one_word: 'assert' failed.
   %Error: $OUT/mutants/6/rtl/pkda_ram_2p_256x32.sv:78: Verilog $stop

This is the assertion's failure on a bad input, which it had not shown
before. On the unchanged copy it holds through all twelve runs.

The 25 mutants
--------------

Line numbers are those of ``rtl/`` at commit 258f4b7. The run is the first of
the twelve, in the order of ``design.json``, that fails.

.. list-table::
   :header-rows: 1
   :widths: 5 22 43 30

   * - No.
     - Place
     - Change
     - Verdict
   * - 1
     - ``pkda_delay_line.sv``:246
     - tap 0 from the wrong half of the read register (odd and even swapped)
     - caught, ``workload``
   * - 2
     - ``pkda_delay_line.sv``:256
     - tap 1 from the odd half at a falling step with x[m] odd, in place of
       the even half
     - caught, ``realtime``
   * - 3
     - ``pkda_delay_line.sv``:220
     - carry never loaded (load enable stuck low)
     - caught, ``realtime``
   * - 4
     - ``pkda_delay_line.sv``:39, 219
     - carry loaded one edge after the read register changes, from the new
       word
     - no input can show it
   * - 5
     - ``pkda_delay_line.sv``:220
     - carry loaded from the even half of the read register
     - caught, ``realtime``
   * - 6
     - ``pkda_delay_line.sv``:127
     - no second staging register at c = 0: word k read at its write edge,
       tap 0 from its even half
     - caught, ``workload`` (``a_one_word``)
   * - 7
     - ``pkda_delay_line.sv``:128
     - read skipped for the first window after a falling step
     - caught, ``realtime``
   * - 8
     - ``pkda_delay_line.sv``:137
     - read of the word before the one needed (address off by one)
     - caught, ``workload``
   * - 9
     - ``pkda_interp.sv``:48
     - one sample in place of two at a falling step (``tap_skip`` stuck low
       at the tap line)
     - caught, ``realtime``
   * - 10
     - ``pkda_interp.sv``:65
     - tap 1 from the tap line in the window of a falling step (``tap_pair``
       stuck low)
     - caught, ``realtime``
   * - 11
     - ``pkda_interp.sv``:44
     - rising step does not hold the tap line (``tap_hold`` stuck low)
     - caught, ``realtime``
   * - 12
     - ``pkda_delay_line.sv``:119
     - port A writes at every edge (``write_en`` stuck high)
     - no input can show it
   * - 13
     - ``pkda_ram_2p_256x32.sv``:58, 60
     - port B enabled at every edge (``B_MEN`` and ``B_REN`` stuck high)
     - no input can show it
   * - 14
     - ``pkda_delay_line.sv``:101
     - sample count resets to 1
     - no input can show it
   * - 15
     - ``pkda_delay_line.sv``:133
     - read address resets to word 0
     - no input can show it
   * - 16
     - ``pkda_delay_line.sv``:176
     - tap 1 from the even half at a falling step to c = 0 with x[m] even
     - caught, ``realtime``
   * - 17
     - ``pkda_delay_line.sv``:175
     - tap 1 from the carry also at a falling step to c = 0 with x[m] even
     - caught, ``realtime``
   * - 18
     - ``pkda_delay_line.sv``:220
     - carry loaded one edge early, at the read
     - caught, ``realtime``
   * - 19
     - ``pkda_interp.sv``:46
     - rising step holds taps 1 to 7 from the tap line, not from the window
     - caught, ``realtime``
   * - 20
     - ``pkda_interp.sv``:52
     - taps 3 to 7 shift by one at a falling step
     - caught, ``realtime``
   * - 21
     - ``pkda_interp.sv``:50
     - tap 2 loaded from tap 1 of the window at a falling step
     - caught, ``realtime``
   * - 22
     - ``pkda_interp.sv``:49
     - tap line register 1 loaded from tap 1 of the window at a falling step
     - no input can show it
   * - 23
     - ``pkda_delay_line.sv``:128
     - word read again while the read register holds it (read address
       compare removed)
     - no input can show it
   * - 24
     - ``pkda_delay_line.sv``:112
     - second staging register loaded at every edge
     - no input can show it
   * - 25
     - ``pkda_delay_line.sv``:91
     - falling step flagged at phase 15 in place of phase 0
     - caught, ``realtime``

The first failing line of each caught mutant:

.. code-block:: text

   mutant  1  workload    2.480 us  FAIL impulse at D = 0 gives 2 nonzero outputs, expected 1
   mutant  2  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 16: dac_data 0x0f00, expected 0x0efe
   mutant  3  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc865, expected 0xc849
   mutant  5  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc848, expected 0xc849
   mutant  6  workload  [829000] %Error: pkda_ram_2p_256x32.sv:78: Assertion failed in ... a_one_word
   mutant  7  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc82c, expected 0xc849
   mutant  8  workload 2061.464 us  FAIL measured error 80, expected 48 within 4
   mutant  9  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xe238, expected 0xc849
   mutant 10  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc848, expected 0xc849
   mutant 11  realtime    7.132 us  FAIL tests/cases/realtime_top_rise.txt: write 1, block word 15: dac_data 0xf7c0, expected 0xc534
   mutant 16  realtime   37.078 us  FAIL edge 4272: dac_data 0x19cc matches no landing of the model (model gives 0x19ea, delay 0x00f)
   mutant 17  realtime   37.078 us  FAIL edge 4272: dac_data 0x19ee matches no landing of the model (model gives 0x19ea, delay 0x00f)
   mutant 18  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc82c, expected 0xc849
   mutant 19  realtime  192.762 us  FAIL edge 22208: dac_data 0xae95 matches no landing of the model (model gives 0xaed1, delay 0x051)
   mutant 20  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xe1d6, expected 0xc849
   mutant 21  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xc8ab, expected 0xc849
   mutant 25  realtime   15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xe237, expected 0xc849

Mutant 8 delays every sample by one word, two samples, so the latency at
D = 0 becomes 15 edges. That is still within the specification's 16, and the
``workload`` run first fails when its loop measures the two extra samples as
a delay error. Mutant 19 is caught only by the reversal that lands on the
edge of a falling step, which gives a rising step one edge after it.

Mutants that the ports cannot show
----------------------------------

Mutant 4 loads the carry one edge after a new word enters the read register,
from that word. The carry is used only in the window of a falling step with
x[m] even and c of 1 or more, for tap 1 = x[m - 1]. The read of word m >> 1
brings that word into the read register at the window's own edge, and the
window before took tap 0 = x[m - 2] from the read register, so word
(m >> 1) - 1 entered it at least one edge earlier. The design loads the carry
from that word as it leaves, and the mutant loaded it from the same word one
edge after it arrived. Both hold x[m - 1] at the window. They differ only on
edges at which no window reads the carry.

Mutant 12 enables port A at every edge. At the odd edge 2k + 1 it also writes
word k, with x[2k - 2] from the staging register and x[2k] from the input
register, and edge 2k + 2 writes the right pair over it. Port B reads word k
at edge 2k + 3 at the earliest, and at edge 2k + 1 it reads word k - 1 or an
older one, so no read sees the extra write and the two ports never meet on
one word. The old contents of word k are 512 samples back, further than any
read reaches. The mutant shows only in power. From the kit's typical Liberty
a write costs 33.45 pJ, so the extra writes at 57.6 MHz add 1.93 mW, and
3.85 mW more while ``rst_smp_n`` holds the path in reset.

Mutant 13 enables port B at every edge. On an edge without a read of its own
the macro reads the word in the read address register again. That word was
read at least one edge after its write, its next write is 512 edges later,
and the read address moves on at least every third edge, so the repeated read
returns the word already in the read register and never meets port A's word.
The carry loads on the design's read flag and is not affected. At a constant
delay port B reads at every edge instead of every second one, which adds
0.5 x 115.2 MHz x 26.01 pJ = 1.50 mW. The wrapper's assertion watches the
wrapper's read enable and so does not see these reads.

Mutant 14 resets the sample count to 1. The count only names the samples, so
the copy pairs x[2k - 1] with x[2k] in word k, and the staging, read,
same-word and carry rules hold for those pairs as they hold for the design's.
Word 0 holds x[0] and the staging register's reset value, both 0, and is
written at edge 1. The only change is that port A is enabled while ``rst_n``
is low, where it writes zeros to word 0 at every edge, against the rule that
neither port is enabled in reset (Real-time path, Read schedule). That shows
at the macro's pins and in power while in reset, 3.85 mW, and nowhere else.

Mutant 15 resets the read address to word 0, so the read of word 0 at edge 3
is taken as already made. x[1] then comes from whatever the macro's outputs
hold, which is undefined after power-up and the last word read before a
reset. x[1] is tap 0 of the window formed at edge 4 and tap 7 of the window
formed at edge 11. Those windows give the outputs after edges 11 to 18.
Outputs 11 to 16 are held at 0, and outputs 17 and 18 have x[1] on taps 6
and 7, with D after edges 7 and 8. D is 0 there, and set 0 has only tap 3,
so x[1] never reaches ``dac_data``. D cannot be other than 0 that early,
because ``delay_target`` comes from ``clk_q`` registers that ``rst_smp_n``
resets, and a ``DELAY_SET`` write waiting through the reset is carried out
only after it. A simulation of the block with a write of 0x008 held through
the reset moved ``delay_now`` first at edge 40 in the functional mode, and in
test mode, where every clock is ``clk_smp`` and no reset synchronizer is
used, at edge 10 (the delay line's target register loads at edge 9). At the
unit, with ``delay_target`` driven directly and set in the first edges after
a reset, the mutant does show, at outputs 17 and 18 (below). The unit cases
of the reference model start at D = 0 and have no such target, and the
testbench plays them at the top level through ``DELAY_SET``.

Mutant 22 loads tap line register 1 from tap 1 of the window, instead of tap
0, at the edge that shifts the tap line by two. The next window is the one
that loads two samples, and its tap 1 comes from the delay line
(``tap_pair``). The edge after that loads the tap line from that window,
whether it shifts or holds. The value loaded into register 1 at the shift
edge is therefore never read.

Mutant 23 removes the comparison with the read address, so that every window
not served by the second staging register reads its word, also when the read
register holds it already. The repeated read returns the same data, because
the word is not written again in between, and it comes at least one edge
after the word's write. The carry then loads after every read, but the
window that uses it is formed at the edge at which a new word arrives, and
the read register held the word before it on the edge before, as in the
design. At c = 0 nothing changes, and at c of 1 or more port B reads at
every edge, which adds 1.50 mW as in mutant 13.

Mutant 24 loads the second staging register at every edge. It then holds
x[2k] after edges 2k + 2 and 2k + 3, and x[2k + 2] after edge 2k + 4. The
register is read only by the window formed at edge 2k + 3 with c = 0 and
m = 2k, and there both hold x[2k].

The power figures are per access from the typical Liberty of the macro
(1.20 V, 25 C): 33.45 pJ with ``A_MEN`` and ``A_WEN`` high, 26.01 pJ with
``B_MEN`` and ``B_REN`` high, and none with both enables low. They are
estimates, and no power run was made with these mutants.

Comparison at the unit
----------------------

The arguments above were also checked in a simulation of the real-time unit
(``pkda_realtime``) against each mutant's copy of it, both driven from the
same random pickup samples, with ``delay_target`` driven directly: random
targets over the whole range, slews of a few sixteenths, reversals after a
few edges, targets next to every coarse boundary, and about 250 resets with
a target of 1 to 40 set in the first edges after them. Over 5,000,000 edges,
with about 55,000 falling and 58,000 rising coarse steps, the ports of
mutants 4, 12, 13, 14, 22, 23 and 24 never differed from the design's, from
the 17th edge after each reset on. Mutant 15 differed at 235 edges, all of
them edge 17 or 18 after a reset, and mutant 2, run as a check of the
comparison, at 11,522 of 300,000 edges. That simulation is not kept in the
repository.

Commands
--------

``$OUT`` stands for a folder outside the checkout. The runs were made from
the root of a copy of the checkout at commit 258f4b7, whose ``rtl/``,
``tb/`` and ``design.json`` are those of the release 3.0 bench record::

   signoff run signoff/pkda.toml --only bench --out $OUT/bench_run -j 4
   JOBS=4 MAKE_JOBS=2 bash scripts/delay_line_mutants.sh $OUT/bench_run/bench . $OUT/mutants design.json

``scripts/delay_line_mutants.sh`` holds the changes as a table of exact
texts. It copies ``rtl/`` for each mutant into a folder of its own, and a
text that does not occur exactly once in its file leaves the mutant not
drawn. It builds the bench with the Verilator and make command lines that the
bench check writes beside its logs (``bench/build.log.cmd`` and
``bench/compile.log.cmd``), with the copy in place of ``rtl/``, and repeats
the lines of ``bench/run.*.log.cmd`` from the copy's root in the order of
the design file, stopping at the first run that fails. A run that fails,
crashes or runs past 300 s catches the mutant. The mutants are compiled at
-O0, because the bench check splits the testbench's long process out of the
file that it compiles at -O1, which its command lines do not repeat, and
that file alone takes about eleven minutes at -O1. The runs are then about
five times slower.

The script prints each mutant's place, each run as it starts, and each
verdict, and writes the verdicts to ``results.tsv`` in its work folder. It
exits with an error when a mutant is not drawn, not built or not run, or when
mutant 0 fails a run. Each of these was seen once on a broken copy: a text
with no match (``mutant 2: 0 matches in pkda_delay_line.sv``), a syntax
error in ``rtl/`` (``mutant 0: not built``), and a copy whose delay line
carried mutant 2 (``mutant 0: unchanged copy fails: test=realtime``).
To repeat one mutant, give its number after the design file.

Not checked
-----------

- The netlist runs of the bench (sign-off's ``gatesim``), coverage and the
  sign-off command's own draw of mutants were not run with these copies.
- Each mutant runs only the bench's own seeds. The comparison at the unit
  covers the arguments for the mutants that no input can show, but it is a
  random simulation and not a proof.
- The power of mutants 12, 13, 14 and 23 is estimated from the Liberty and
  was not measured.
