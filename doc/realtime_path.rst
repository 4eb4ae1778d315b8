Real-time path
==============

The real-time path takes the pickup stream from the ADC pins, delays it by
the programmed delay D and drives the kicker DAC. D is given in sixteenths of
a sample. Its whole samples come from a delay memory, and its fraction from an
8-tap, 16-phase polyphase interpolator. The path also carries the
sample-in-turn counter, which the snapshot unit uses to start its captures.
Everything runs on clk_smp.

The delay memory is a two-port 256x32 whose words hold pairs of samples. The
requirements name a two-port 256x16 for this memory. Release 3.0 departs from
it on purpose, so that a falling coarse step of the delay is exact, and
releases up to 2.1 keep the 256x16 (Releases up to 2.1).

The unit is ``pkda_realtime``. It contains ``pkda_input`` (input registers and
turn counter), ``pkda_delay_line`` (slew, memory addressing and the memory
``u_delay_mem``) and ``pkda_interp`` (tap line, coefficient table
``pkda_coef_table``, multipliers, adder tree, rounding and output stages).
The reference model ``model/realtime.py`` reproduces every port of the unit
bit for bit, and the rules below are the ones that it implements.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_smp``
     - in
     - 1
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - clk_smp reset, asserted asynchronously, released synchronously
   * - ``adc_pu_data``, ``adc_km_data``
     - in
     - 14 each
     - pickup and kicker monitor samples, two's complement
   * - ``adc_turn``
     - in
     - 1
     - turn marker, high with the first sample of a turn
   * - ``dac_data``
     - out
     - 16
     - kicker DAC sample, two's complement, from a register
   * - ``delay_target``
     - in
     - 12
     - target delay in 1/16 sample, from a clk_q register
   * - ``delay_now``
     - out
     - 12
     - delay in force, which selects the window's samples and phase
   * - ``slew_done``
     - out
     - 1
     - the delay equals the clamped target
   * - ``pu_sample``, ``km_sample``
     - out
     - 14 each
     - the input registers
   * - ``turn_position``
     - out
     - 8
     - position of ``pu_sample`` and ``km_sample`` in the turn
   * - ``marker_errors``
     - out
     - 16
     - count of markers that disagreed with the counter, wrapping
   * - ``clear_counts``
     - in
     - 1
     - clears ``marker_errors`` while high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, the test enable of the coefficient register's
       clock gate, low in functional use

Output
------

Number the clk_smp edges so that edge 1 is the first one after ``rst_n``
rises, and let x[n] be the sample on ``adc_pu_data`` captured at edge n, so
that ``pu_sample`` holds x[n] after edge n. The input register's reset value,
0, counts as x[0]. Let D = 16c + f be the value of ``delay_now`` after edge
e - 10. From edge 17 on (Start after reset), the value on ``dac_data`` after
every edge e is

    dac_data(e) = sat((sum over k = 0..7 of h_f[k] x[e - 10 - c - k] + 2048) >> 12)

where h_f is coefficient set f of the table below and sat() limits the result
to -32768..32767. The formula holds at every edge, through rising and falling
coarse steps alike. Tap 0 holds the newest sample and tap 3 the centre. Set 0
has only tap 3, so at f = 0 the output is exactly 4 x[e - 13 - c].

Delay format
------------

D[11:4] is the coarse delay c in whole samples and D[3:0] is the phase f. A
target above 0xFEF is clamped to 0xFEF when it is registered, which limits c
to 254. The delay memory would allow a longer delay, since at c = 254 port B
reads 127 words behind the word that port A writes at the same edge. The
clamp stays because the register interface does not change (Interface,
Register map).

Delay memory
------------

The delay memory ``u_delay_mem`` is a ``RM_IHPSG13_2P_256x32_c2_bm_bist``
behind the wrapper ``pkda_ram_2p_256x32``. Word k, modulo 256, holds the pair
x[2k] and x[2k + 1], so the memory keeps the last 512 samples, about twice
what the longest delay reads. Port A writes and port B reads. The Floorplan
chapter gives the assignment of the two samples to the macro's data bits,
which follows from its pin positions.

Port A writes word k at edge 2k + 2, the edge after the odd sample x[2k + 1]
is registered. Four registers beside the macro hold samples on their way into
and out of the memory.

.. list-table::
   :header-rows: 1

   * - Register
     - RTL name
     - Loads
     - Holds
   * - staging register
     - ``stage_even``
     - at edge 2k + 1
     - x[2k], for the write of word k
   * - second staging register
     - ``stage_held``
     - at edge 2k + 3, from the staging register
     - x[2k], for tap 0 at c = 0
   * - read register
     - ``word_even``, ``word_odd``
     - at every edge, from the macro's outputs
     - both samples of the word last read (28 bits)
   * - carry register
     - ``carry``
     - at the edge after each read of port B
     - the odd half of the word that the read replaces

The read data goes into the read register with no logic in between, because
the macro's access time at the slow corner reaches 5.57 ns in the upper
entries of its Liberty table. The register therefore has no load enable. It
loads at every edge, and the macro holds its outputs from one read to the
next. The carry and second staging registers sit at the read register's
stage, and taps 0 and 1 are selected from these three registers (Coarse
steps). The selects come from registers, since they are known one edge
before the window. The phase ``tap_select`` and its change bit ``tap_change``
travel with them (Coefficient register).

The second staging register serves c = 0 only. There the window needs x[2k]
after edge 2k + 3, one edge before a read of word k could bring it (written at
edge 2k + 2, read at 2k + 3, in the read register at 2k + 4). At c = 1 and
above, every sample comes from a read at least one edge after its word's
write.

Port A is enabled only at its write edges, one edge in two, and port B reads
only on demand, in steady state also one edge in two (Read schedule). From the
kit's typical Liberty, 26.0 pJ a read and 33.4 pJ a write, the macro then
draws about 3.4 mW, against 6.85 mW if both ports ran at every edge. Both
figures are estimates.

Read schedule
-------------

Let w be the edge that forms a window, and let m = w - 3 - c be its newest
sample, with c the coarse delay after edge w - 3. Port B reads word m >> 1 at
edge w - 1, and the word enters the read register at edge w. No read is made
when that word is the last one read, as the read address register holds it,
so that a read still on its way counts. No read is made either when c = 0 and
m is even, because tap 0 then comes from the second staging register.

Port B therefore reads at most one word an edge. At a constant delay it reads
at every second edge, and around a coarse step the spacing of two reads
changes by one edge. A port's enables are low at every edge at which it makes
no access: ``A_MEN`` and ``A_WEN`` follow the write, and ``B_MEN`` and
``B_REN`` the read. ``A_REN`` and ``B_WEN`` are tied low. While ``rst_n`` is
low neither port is enabled (Start after reset).

Same-word rule
--------------

The macro has no conflict handling, so the two ports must never address one
word at one edge. Every word is read at least one edge after its write. At
c of 1 or more, word k is read no earlier than edge 2k + c + 2. At c = 0 it is
read for its odd sample at edge 2k + 3, one edge after its write, and never at
its write edge 2k + 2, because the even sample then comes from the second
staging register. At c = 254 port B reads word k at the edge at which port
A writes word k + 127.

The wrapper holds an assertion, ``a_one_word``, that fails at any edge at
which port A writes and port B reads the same word, with both ports enabled.
Every simulation of the RTL checks it at every edge.

Pipeline
--------

The table gives the clk_smp edge at which each stage is loaded, counted from
the edge that captures a sample into the input register, at D = 0. The two
samples of a pair take different routes to tap 0, so the stages of the delay
memory have a row for each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge at D = 0
   * - input register (``pu_sample``), even and odd sample
     - 0
   * - staging register, even sample
     - 1
   * - delay memory write, port A, odd sample
     - 1
   * - delay memory write, port A, even sample
     - 2
   * - delay memory read, port B, odd sample
     - 2
   * - second staging register, even sample, tap 0
     - 3
   * - read register, odd sample, tap 0
     - 3
   * - centre tap, tap 3
     - 6
   * - partial products, two 14x8 per tap
     - 7
   * - products
     - 8
   * - four pair sums
     - 9
   * - total
     - 10
   * - round and saturate
     - 11
   * - transport toward the east edge
     - 12
   * - DAC output register (``dac_data``)
     - 13

At D = 0 a sample captured at edge n appears on ``dac_data`` after edge
n + 13, so the DAC pins change 13 cycles after the capture edge against the
specification's limit of 16. Each further sixteenth of delay adds 1/16
sample. At D = 0 the odd sample reaches tap 0 through the memory, read one
edge after its word's write, and the even sample through the two staging
registers.

Slew
----

The delay line moves ``delay_now`` toward the clamped target by one sixteenth
at every edge, in both directions, so a coarse change is always one sample and
comes with a wrap of the phase. A slew over the whole range, from 0 to 0xFEF
or back, takes 4,079 edges either way. A ``DELAY_SET`` write reaches
``delay_target`` on the ``clk_q`` edge after the write's access edge, and an
update's target on the edge after the one that starts frame cycle U. A
change of ``delay_target`` is registered at the next edge, and ``delay_now``
moves and ``slew_done`` falls one edge later, so ``delay_now`` first moves
6 clk_smp edges after a write's access edge. ``slew_done`` rises with the edge that makes ``delay_now``
equal to the clamped target. Because every change reaches ``slew_done``
within two clk_smp edges, a clk_q reader sees the new state at its next edge.

Coarse steps
------------

Within one coarse delay the newest sample advances by one at every edge, and
the tap line shifts by one sample. At a coarse step the tap line loads no
sample or two instead, so that every window stays a run of eight consecutive
samples, the formula of the Output section holds unchanged through the step,
and both kinds of step are exact.

- Rising step, D from 16c + 15 to 16(c + 1). The newest sample stays the
  same. Taps 1 to 7 hold for that edge and tap 0 reloads the same sample.
- Falling step, D from 16c to 16c - 1. The newest sample advances by two.
  Tap 0 takes the new newest sample x[m] and tap 1 the sample x[m - 1] behind
  it, both from the delay line, and taps 2 to 7 shift by two.

The tap line's registers always load from the window as it was formed, taps
0 and 1 included. A rising step that follows a falling step at the next edge
therefore holds the x[m - 1] that the delay line gave to tap 1, and the shift
after a falling step moves it on to tap 2.

In the rules below, c is the coarse delay after the step. Tap 0 comes from
the second staging register at c = 0 when m is even, and otherwise from the
even or odd half of the read register. At a falling step tap 1 comes from
the even half of the read register when m is odd, because both samples share
a word. When m is even and c is 1 or more, the read of word m >> 1 replaces
the word that held x[m - 1], and tap 1 comes from the carry register. When m
is even and c = 0, no read is made, and tap 1 comes from the odd half of the
read register, which still holds the previous word.

Falling steps at each alignment
-------------------------------

The table follows a falling step through the delay line at both alignments
of the pair, to a coarse delay of 0 and of 1. ``delay_now`` takes its new
value at edge t, and the first window with two new samples is formed at edge
t + 3. Its output leaves on ``dac_data`` after edge t + 10. Word 49 holds
x[98] and x[99] and is written at edge 100, and word 50 holds x[100] and
x[101] and is written at edge 102.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - ``delay_now`` at edge t
     - m
     - Read of port B at edge t + 2
     - Tap 0
     - Tap 1
   * - 0x010 to 0x00F at edge 100
     - 100, even
     - none
     - x[100], second staging register
     - x[99], odd half of the read register, which holds word 49 from edge
       102
   * - 0x010 to 0x00F at edge 101
     - 101, odd
     - word 50 at edge 103, one edge after its write
     - x[101], odd half of the read register
     - x[100], even half of the read register
   * - 0x020 to 0x01F at edge 101
     - 100, even
     - word 50 at edge 103, one edge after its write
     - x[100], even half of the read register
     - x[99], carry register
   * - 0x020 to 0x01F at edge 100
     - 99, odd
     - word 49 at edge 102
     - x[99], odd half of the read register
     - x[98], even half of the read register

At a coarse delay of 2 or more the sources are those of a coarse delay of 1,
and the read comes later after the write. In the third row, for example, the
output after edge 111 is the first formed with D = 0x01F, from set 15 over
x[100] down to x[93].

Coefficient table
-----------------

Coefficients are signed 16-bit numbers with 14 fraction bits, so 16384 stands
for 1.0. Sets 1 to 15 are a Kaiser-windowed sinc,

    h_f[k] = sinc(t) w(t), with t = 3 + f/16 - k

where sinc(t) = sin(pi t)/(pi t) and w(t) = I0(5 sqrt(1 - (t/4)^2)) / I0(5).
Each set is divided by its sum, rounded to the nearest integer, and its
largest coefficient (both centre taps in a symmetric set) takes up the
residue, so that every set sums to exactly 16384 and passes DC with unit
gain. Set 0 is the pure centre tap.

.. list-table::
   :header-rows: 1

   * - Set
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
     - Tap 4
     - Tap 5
     - Tap 6
     - Tap 7
   * - 0
     - 0
     - 0
     - 0
     - 16384
     - 0
     - 0
     - 0
     - 0
   * - 1
     - -71
     - 262
     - -816
     - 16277
     - 959
     - -302
     - 86
     - -11
   * - 2
     - -126
     - 479
     - -1483
     - 15943
     - 2049
     - -635
     - 184
     - -27
   * - 3
     - -166
     - 646
     - -1998
     - 15392
     - 3252
     - -989
     - 293
     - -46
   * - 4
     - -190
     - 764
     - -2363
     - 14638
     - 4547
     - -1349
     - 406
     - -69
   * - 5
     - -200
     - 834
     - -2585
     - 13701
     - 5908
     - -1700
     - 520
     - -94
   * - 6
     - -199
     - 860
     - -2675
     - 12611
     - 7305
     - -2024
     - 627
     - -121
   * - 7
     - -188
     - 845
     - -2646
     - 11392
     - 8707
     - -2302
     - 722
     - -146
   * - 8
     - -170
     - 797
     - -2516
     - 10081
     - 10081
     - -2516
     - 797
     - -170
   * - 9
     - -146
     - 722
     - -2302
     - 8707
     - 11392
     - -2646
     - 845
     - -188
   * - 10
     - -121
     - 627
     - -2024
     - 7305
     - 12611
     - -2675
     - 860
     - -199
   * - 11
     - -94
     - 520
     - -1700
     - 5908
     - 13701
     - -2585
     - 834
     - -200
   * - 12
     - -69
     - 406
     - -1349
     - 4547
     - 14638
     - -2363
     - 764
     - -190
   * - 13
     - -46
     - 293
     - -989
     - 3252
     - 15392
     - -1998
     - 646
     - -166
   * - 14
     - -27
     - 184
     - -635
     - 2049
     - 15943
     - -1483
     - 479
     - -126
   * - 15
     - -11
     - 86
     - -302
     - 959
     - 16277
     - -816
     - 262
     - -71

``rtl/pkda_coef_table.sv`` is generated from the model with
``python3 model/realtime.py --rom rtl/pkda_coef_table.sv``, and
``python3 model/realtime.py --table`` prints the table.

Coefficient register
--------------------

The interpolator holds the set of the window in a 128-bit register,
``coef``, which takes the set that ``tap_select`` names in
``pkda_coef_table``. ``tap_select`` is the phase of ``delay_now``, moved on
through the delay line's issue and read stages with the window's other
selects, so the set that the register takes at edge w is that of the phase
after edge w - 3, the same edge whose coarse delay sets the window's samples
(Read schedule). At D = 0 the register loads at edge 6 of the Pipeline
table, with the window.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Holds after the edge
   * - w - 3
     - ``delay_now``, ``moving``
     - the delay, and whether it moved at this edge
   * - w - 2
     - ``phase_issue``, ``change_issue``
     - the phase and the move bit, one stage on
   * - w - 1
     - ``tap_select``, ``tap_change``
     - the phase and the move bit at the read stage
   * - w
     - ``coef``, behind the gate
     - the set of the phase in ``tap_select``

From release 3.1 the register is clocked through a load gate,
``u_coef_gate``, an instance of ``pkda_clock_gate`` whose enable is
``tap_change``. The delay changes by exactly one sixteenth whenever it
changes, so every change moves the phase, and ``tap_change`` is high after
exactly those edges at which ``tap_select`` took a new value. The gate then
passes the next edge, which loads the new set. At every edge that the gate
stops, ``tap_select`` has not changed since the last load, so the set held
already belongs to ``tap_select`` and the edge would have loaded the same
set. The output is therefore that of a register clocked at every edge,
through slews and through rising and falling coarse steps alike. During a
slew the phase changes at every edge, and the gate passes every edge. At a
constant delay it stays shut.

``coef`` resets to 0, which is no set of the table, so the first edge after
reset must load. ``tap_change`` is therefore set in reset, the gate's latch
holds 1 from the first low phase of ``clk_smp`` in reset, and edge 1 loads
set 0 for the reset value of ``tap_select``. From the next edge on ``tap_change``
follows the delay, and a reset in mid-traffic starts again in the same way.
``tap_change`` comes from a register with no logic after it, so the gate's
enable path is short.

The gate's test enable is the block's ``scan_en``, which ``pkda.sv`` passes
through ``pkda_realtime`` to ``pkda_interp``. The gate is open while the
chains shift and follows ``tap_change`` in capture, like every gate of the
block (Clocks and resets, Clock gating). The unit testbench holds ``scan_en``
low, except in its coefficient gate case, which raises it to see the gate
open at every edge.

Multiply, add and round
-----------------------

Each coefficient is split into its unsigned low byte and its signed high
byte, and the first multiplier stage forms the two 14x8 partial products. The
second stage joins them into a 28-bit product. The adder tree forms four
29-bit pair sums (taps 0 and 1, 2 and 3, 4 and 5, 6 and 7) and then their
30-bit total. No stage can overflow with this table, because the largest sum
of coefficient magnitudes (set 8, 27,128) times 8192 stays below 2^29.

The round stage adds 2048 and shifts right by 12 bits, which rounds to the
nearest value with ties toward plus infinity. The gain is 4 at every phase,
so 14-bit full scale maps to 16-bit full scale (8191 gives 32764 and -8192
gives -32768). A result outside -32768..32767 saturates to the nearer limit.
Saturation can occur at fractional phases for full-scale inputs with strong
high-frequency content, because the interpolator's overshoot exceeds full
scale.

Start after reset
-----------------

``dac_data`` is held at 0 for the first 16 edges after ``rst_n`` rises, edges
1 to 16, and follows the formula of the Output section from edge 17 on. The
pins show the zero code of the format in force (Output format). After reset
``delay_now`` is 0, the target register is 0 and ``slew_done`` is 1.

The memory holds no defined data after reset, and the macro's outputs are
undefined until its first read. The delay line's sample count starts at
x[0], the input register's reset value, which is an even sample, so no write
is enabled while ``rst_n`` is low. Word 0, x[0] and x[1], is written at edge 2 with x[0] from
the staging register. The window formed at edge 4 needs x[1], so port B reads
word 0 at edge 3. The read address register resets to a word other than 0,
because a read of the word that it holds is taken as already made. Since the
slew starts from 0, every read fetches a word written since reset.

Output format
-------------

The output register holds the rounded and saturated word in two's complement,
and the unit's ``dac_data`` is that register in every release. Up to release
2.0 the word reaches the ``dac_data`` pins unchanged through their port
buffers. From release 2.1 the block's top level puts one gate on bit 15,
after the output register and ahead of the port buffer of ``dac_data[15]``.
The gate takes ``CONTROL`` bit 3 (``DAC_TWOS``, a ``clk_q`` register) through a
``clk_smp`` register of its own, ``dac_twos_smp``, which the processing reset
clears. With ``dac_word`` for the output register,

    dac_data[15] = dac_word[15] XNOR dac_twos_smp

and bits 14 to 0 pass unchanged. At ``DAC_TWOS`` = 0, the bit's reset value,
the pins carry offset binary, and the zero code is 0x8000. The Interface
chapter (DAC output format) gives the bit and the cycle at which a write of it
reaches the pins.

The gate follows the output register, which resets to 0, so at
``DAC_TWOS`` = 0 the pins read 0x8000 in reset and in the zero hold above. It
precedes the port buffer, which every port keeps. The word path gains no
register, so the latency of 13 cycles is unchanged.

Every path to the ``dac_data`` pins starts at a ``clk_smp`` register, because
the hand-off timing model of the block leaves out paths that the divided
clocks launch to an output: with the gate fed from the ``clk_q`` register
itself, the model gave ``dac_data[15]`` 0.064 ns early at the fast corner.
The copy takes one ``clk_smp`` period from the ``clk_q`` register, and its
path to the pin has another. The 4.3 ns output delay counts from the mean
``clk_smp`` arrival, which leaves T_smp less the setup uncertainty and
4.3 ns after that arrival for the copy's clock-to-output, about 650 um of
wire through two repeaters and the gate. That is 8.68 - 0.261 - 4.3 =
4.119 ns at 115.2 MHz and 6.944 - 0.209 - 4.3 = 2.435 ns at 144 MHz, and
about 0.27 ns less after the 5% derate on both clock paths (about 3.85 and
2.17 ns). In release 2.1, which added the gate as a metal-only ECO, that path
kept +1.977 ns at the slow corner at 115.2 MHz. At 144 MHz release 3.1's
layout misses it by 0.082 ns (runs/grade_144_trial.rst), and release 4.0's
layout, built for 144 MHz, keeps +0.273 ns (runs/release_4_0.rst). In the
release 4.1 run every DAC output keeps at least +0.413 ns at 144 MHz.

Sample-in-turn counter and marker errors
----------------------------------------

``turn_position`` is loaded with ``pu_sample`` and belongs to it. It counts
0 to 255 and wraps freely. When ``adc_turn`` is high with a sample, that
sample's position is 0, so the marker only re-aligns the counter. The counter
is 255 in reset, so the first sample after reset has position 0.

A marker disagrees with the counter when it arrives with a sample whose
position, counted on from the previous sample, would not be 0. The first
marker after reset only aligns the counter and is never counted. Each later
disagreeing marker adds one to ``marker_errors`` one edge after the edge
that captures it, and it also re-aligns the counter. A missing marker is not counted,
and the counter runs on through it. ``marker_errors`` is 16 bits and wraps.
It is cleared at every edge at which ``clear_counts`` is high, and an error
whose count falls on such an edge is lost. ``clear_counts`` may be a level or
a pulse of any length.

Reference model and test cases
------------------------------

``python3 model/realtime.py --write tests/cases`` writes the expected data for
the unit into the files of the table below, and the top-level cases of the
next section into ``tests/cases/realtime_top_*.txt``. Each unit file states in
its first line that it is generated and by which command, in its second what
it covers, and then its columns. The data has one line per clk_smp edge, from
the first edge after ``rst_n`` rises. A line holds the inputs applied before
that edge and the outputs expected after it, as whitespace-separated hex words
that ``$readmemh`` reads into a 16-bit array, ten words per edge.

.. list-table::
   :header-rows: 1

   * - File
     - Edges
     - Covers
   * - ``realtime_latency.txt``
     - 96
     - D = 0, impulses that reach ``dac_data`` 13 edges after capture
   * - ``realtime_slew.txt``
     - 3000
     - rising and falling coarse steps, three reversals of the target during
       a slew, a falling step to a coarse delay of 0, D down to 0
   * - ``realtime_range.txt``
     - 4400
     - a target above 0xFEF, the longest delay, falling steps near the top
   * - ``realtime_marker.txt``
     - 1800
     - markers early, missing and extra, ``clear_counts``
   * - ``realtime_saturate.txt``
     - 400
     - full-scale square waves that saturate at fractional phases

The model checks its own windows as it runs. Every window must be a run of
eight consecutive samples whose newest one is the sample that its delay names.
The model also forms every ``dac_data`` word again from the formula of the
Output section, over its own plain history of ``adc_pu_data`` and
``delay_now``, and stops at the first difference. It holds one sample per
memory address, so it gives the function at the ports and not the pair
organization of the delay memory.

``python3 model/realtime.py --compare-release EARLIER LATER`` compares a case
file with the same case of an earlier release. It fails when the inputs
differ, when a line differs before the first falling coarse step of LATER, or
when a ``dac_data`` word of LATER differs from the formula. The cases without
a falling coarse step (``realtime_latency``, ``realtime_marker``,
``realtime_saturate`` and ``realtime_top_rise``) are the same files as in
release 2.1.

Checking at the top level
-------------------------

At the top level a new target reaches ``delay_target`` from the register
``DELAY_SET``, written through the register port and carried from clk_cfg to
clk_q. A testbench that sees only the block's ports therefore cannot know the
edge at which the delay line takes the target. The top-level cases solve this
with a pickup input that repeats every 23 edges. The output then depends on
that edge only through the residue, modulo 23, of the departure, the first
edge at which ``dac_data`` differs from the steady output before the write.
Each case holds one block of expected output for every residue, so the check
stays exact whatever the latency of the write. The input is five sines at
harmonics 1 to 5 of fs/23, all below a quarter of the sample rate. Because
the period is odd, an address error of a power of two in the delay memory
cannot hide behind the repetition.

``python3 model/realtime.py --write-top tests/cases`` writes only these
cases.

.. list-table::
   :header-rows: 1

   * - File
     - Writes to ``DELAY_SET``
     - Words
     - Covers
   * - ``realtime_top_rise.txt``
     - 0x05A
     - 2121
     - a rising slew from 0 across five coarse steps to phase 10
   * - ``realtime_top_fall.txt``
     - 0x060, then 0x015
     - 3987
     - a rising slew to 0x060, then a falling slew through five falling
       coarse steps

The files hold 16-bit hex words for ``$readmemh``, laid out as follows, with
P the period, W the number of writes and L the block length of a write. The
header lines of each file give the word addresses for that file.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 and 1
     - P (23) and W
   * - 3w - 1 to 3w + 1
     - write w: its ``DELAY_SET`` value, L and the departure offset
   * - from 2 + 3W, P words
     - ``adc_pu_data`` for b mod P = 0 to P - 1, in bits 13:0
   * - then W + 1 times P words
     - steady ``dac_data`` for b mod P = 0 to P - 1, at D = 0 and then at
       each written target
   * - then, for each write, P times L words
     - block r for a departure edge d with d mod P = r, block 0 first

Run a case as follows, counting every rising edge of clk_smp as b from the
first edge of the simulation.

1. Before every edge b, reset included, drive ``adc_pu_data`` with input word
   b mod P, and drive ``adc_km_data`` and ``adc_turn`` with 0. Leave
   ``CONTROL`` at its reset value, so that only your writes move the target.
2. Release ``rst_smp_n`` and let R be the first edge at which it is high.
   ``dac_data`` is 0 after edges R to R + 15, since the path holds it at 0
   for 16 edges after its own reset ends, and that reset follows R through
   the reset synchronizer. ``dac_data`` leaves 0 by edge R + 31, and from
   that edge on, ``dac_data`` after edge b equals word b mod P of the steady
   stream at D = 0. That stream holds no zero, so the first nonzero edge
   marks the start exactly.
3. Write the first target to ``DELAY_SET``. From the edge at which
   ``cfg_req`` rises, watch for the departure d. It must come within 256
   edges. ``dac_data`` after edges d to d + L - 1 must equal the block of
   residue d mod P, word by word.
4. From edge d + L on, ``dac_data`` equals the steady stream at the new
   target. A second write is made only from edge d + L on, and is checked
   by step 3 against that stream.
5. At the end, ``DELAY_SET`` and ``DELAY_NOW`` both read the last target.

The case files hold two's complement words in every release. From release
2.1, with ``CONTROL`` at its reset value, the pins carry offset binary, so the
hold in step 2 reads 0x8000 and every expected word is compared with bit 15
inverted.

Any other difference from the expected stream is a fault, and so is a
departure before the write or none within 256 edges. The model makes the
first word of every block differ from the steady stream, so the departure
is found at exactly the edge where the model puts it. It comes 11 edges
after the edge that loads the new target into the delay line, whether the
slew starts with a phase step or a coarse step.

After writing each case, the model reads it back and checks every steady and
block word against the formula of the Output section, with ``delay_now``
moving one sixteenth per edge from the departure. It then runs the path again
with random reset and write latencies, follows the steps above on the output,
and stops if they fail. It also checks that they fail on four wrong streams:
a wrong word in a block, a wrong word in a steady stream, a wrong target, and
a write that never arrives.

Releases up to 2.1
------------------

Releases up to 2.1 use the two-port 256x16 that the requirements name, with
one sample per word, written and read at every edge. A falling slew needs 17
samples for 16 outputs and that memory reads one sample an edge, so each
falling coarse step skipped one sample. The step was taken at phase 0, and
``delay_now`` then stayed at 16c for seven more edges while the gap passed
through the window. During that pause the outputs used set 0 while the gap
lay among the newer taps, set 16 (the pure tap 4) while it lay among the
older ones, and for one output set 17, an estimate of the skipped sample from
its eight neighbours, so that one output of each falling step came from the
estimate. A slew over the whole range took 4,079 edges upward and 5,857
downward. For a full-scale sine the estimated output lay within 0.89% of
full scale (293 LSB) up to harmonic 64 of the revolution frequency and was
42.7% of full scale off at harmonic 80.
