Real-time path
==============

The real-time path takes the pickup stream from the ADC pins, delays it by
the programmed delay D and drives the kicker DAC. D is given in sixteenths of
a sample. Its whole samples come from a delay memory (a two-port 256x16
macro), and its fraction from an 8-tap, 16-phase polyphase interpolator. The
path also carries the sample-in-turn counter, which the snapshot unit uses to
start its captures. Everything runs on clk_smp.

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
     - delay in force at the read address
   * - ``slew_done``
     - out
     - 1
     - the delay equals the clamped target and no step is in progress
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

Pipeline
--------

The table gives the clk_smp edge at which each stage is loaded, counted from
the edge that captures a sample into the input register, at D = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge at D = 0
   * - input register (``pu_sample``)
     - 0
   * - delay memory write, port A
     - 1
   * - delay memory read, port B
     - 2
   * - read data register, tap 0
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
specification's limit of 16. Each further sixteenth of delay adds 1/16 sample.
The memory's read data goes into the tap 0 register with no logic in between,
because the macro's access time at the slow corner uses most of the period.

Delay format and memory addressing
----------------------------------

D[11:4] is the coarse delay c in whole samples and D[3:0] is the phase f.
The write address advances by one every cycle. The read address is the write
address less one less the coarse delay, so at c = 0 the memory returns the
sample written one edge earlier. The macro has no conflict handling, so a read
must never meet the write address. This limits c to 254 and D to 0xFEF. A
target above 0xFEF is clamped to 0xFEF when it is registered.

Output in normal operation
--------------------------

Let x[n] be the sample on ``adc_pu_data`` at edge n, and let D = 16c + f be
the value of ``delay_now`` after edge e - 10. Outside a falling step, the value
on ``dac_data`` after edge e is

    dac_data(e) = sat((sum over k = 0..7 of h_f[k] x[e - 10 - c - k] + 2048) >> 12)

where h_f is coefficient set f of the table below and sat() limits the result
to -32768..32767. Tap 0 holds the newest sample and tap 3 the centre. Set 0
has only tap 3, so at f = 0 the output is exactly 4 x[e - 13 - c].

Slew
----

The delay line moves ``delay_now`` toward the clamped target by one sixteenth
at every edge, so a coarse change is always one sample and comes with a wrap
of the phase. A change of ``delay_target`` is registered at the next edge, and
``delay_now`` moves and ``slew_done`` falls one edge later. ``slew_done``
rises with the edge that makes ``delay_now`` equal to the clamped target,
unless a falling step is still in progress. Because every change reaches
``slew_done`` within two clk_smp edges, a clk_q reader sees the new state at
its next edge.

A slew over the whole range takes 4,079 edges upward and 5,857 edges
downward, since each of the 254 falling coarse steps adds seven edges.

Rising coarse step
------------------

When D goes from 16c + 15 to 16(c + 1), the read address stays where it was,
so the memory returns the previous sample again. Taps 1 to 7 hold for that
edge instead of shifting the repeat in, and tap 0 reloads the same sample.
The window therefore stays a run of consecutive samples, and the formula
above holds unchanged through the step. A rising step is exact.

Falling coarse step
-------------------

A falling slew needs 17 input samples for 16 outputs, and port B reads only
one sample per edge, so each falling coarse step skips one sample. The step
is taken only at phase 0, where the output uses the centre tap alone. When
``delay_now`` is 16c with c of at least 1 and the target is lower, the read
address advances by two at the next edge and ``delay_now`` stays at 16c for
seven more edges while the skipped sample travels through the window. The
eighth edge sets ``delay_now`` to 16c - 1, and the slew goes on. A step that
has begun always completes in this way, even if the target changes meanwhile.

Let a be the last edge after which ``delay_now`` is 16c with no step in
progress, and let m = e - 13 - c be the sample that a delay of 16c puts on the
output at edge e. The missing sample is s = a + 1 - c, the one that the first
read of the step skips. The outputs around the step are formed as follows.

.. list-table::
   :header-rows: 1

   * - Output edge e
     - ``delay_now`` after e - 10
     - Set
     - Output
   * - a + 10
     - 16c
     - 0
     - 4 x[m], tap 3
   * - a + 11 to a + 13
     - 16c, step in progress
     - 0
     - 4 x[m], tap 3 (the gap lies between newer taps)
   * - a + 14
     - 16c, step in progress
     - 17
     - estimate of x[m] = x[s] from x[s + 4] .. x[s + 1] in taps 0 to 3
       and x[s - 1] .. x[s - 4] in taps 4 to 7
   * - a + 15 to a + 17
     - 16c, step in progress
     - 16
     - 4 x[m], tap 4 (the gap lies between older taps)
   * - a + 18 on
     - 16c - 1 and lower
     - f
     - normal formula with coarse delay c - 1

Six of the seven outputs during the step are exact. The output at a + 14 is
the only one that differs from an ideal delay, by the error bound given
below. The delay seen at the DAC never jumps. It stays at 16c for eight
outputs and then moves on by one sixteenth per output.

Coefficient table
-----------------

Coefficients are signed 16-bit numbers with 14 fraction bits, so 16384 stands
for 1.0. Sets 1 to 15 are a Kaiser-windowed sinc,

    h_f[k] = sinc(t) w(t), with t = 3 + f/16 - k

where sinc(t) = sin(pi t)/(pi t) and w(t) = I0(5 sqrt(1 - (t/4)^2)) / I0(5).
Each set is divided by its sum, rounded to the nearest integer, and its
largest coefficient (both centre taps in a symmetric set) takes up the
residue, so that every set sums to exactly 16384 and passes DC with unit
gain. Set 0 is the pure centre tap and set 16 the pure tap 4.

Set 17 is the estimate of the skipped sample. It is symmetric, sums to 16384,
and is designed to give the smallest largest error for sine inputs from DC to
a quarter of the sample rate (harmonic 64).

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
   * - 16
     - 0
     - 0
     - 0
     - 0
     - 16384
     - 0
     - 0
     - 0
   * - 17
     - -966
     - 4019
     - -9088
     - 14227
     - 14227
     - -9088
     - 4019
     - -966

``rtl/pkda_coef_table.sv`` is generated from the model with
``python3 model/realtime.py --rom rtl/pkda_coef_table.sv``, and
``python3 model/realtime.py --table`` prints the table.

Multiply, add and round
-----------------------

Each coefficient is split into its unsigned low byte and its signed high
byte, and the first multiplier stage forms the two 14x8 partial products. The
second stage joins them into a 28-bit product. The adder tree forms four
29-bit pair sums (taps 0 and 1, 2 and 3, 4 and 5, 6 and 7) and then their
30-bit total. No stage can overflow with this table, because the largest sum
of coefficient magnitudes (set 17, 56,600) times 8192 stays below 2^29.

The round stage adds 2048 and shifts right by 12 bits, which rounds to the
nearest value with ties toward plus infinity. The gain is 4 at every phase,
so 14-bit full scale maps to 16-bit full scale (8191 gives 32764 and -8192
gives -32768). A result outside -32768..32767 saturates to the nearer limit.
Saturation can occur at fractional phases for full-scale inputs with strong
high-frequency content, because the interpolator's overshoot exceeds full
scale.

Start after reset
-----------------

The memory holds no defined data after reset, so the first two words that
the read data register takes after ``rst_n`` rises are undefined. ``dac_data`` is
therefore held at 0 for the first 16 edges after ``rst_n`` rises and follows
the formula from the 17th edge on. The pins show the zero code of the format
in force (Output format). After reset ``delay_now`` is 0, the target
register is 0 and ``slew_done`` is 1. Since the slew starts from 0, no later
read reaches an address that has not been written since reset.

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
``clk_smp`` arrival, which leaves 8.68 - 0.261 - 4.3 = 4.119 ns after that
arrival, and about 3.85 ns after the 5% derate on both clock paths, for the
copy's clock-to-output, about 650 um of wire through two repeaters and the
gate. In the release 2.1 run that path keeps +1.977 ns at the slow corner,
in the ECO stage's own timing on its extraction.

Error bound of the falling step
-------------------------------

The bound compares the estimated output with an ideal delay, a full-scale
sine of the same frequency delayed by exactly D/16 + 13 samples and scaled
by 4, with no quantization. The response error is the largest of
abs(G(w) - 1) over the band, where G is the response of set 17 with its
quantized coefficients. The bound adds the input's rounding through set 17
and the output's rounding to the response error times full scale. The model
also runs the bit-exact path with full-scale sines at eight frequencies and
three phases per band through 22 falling steps, and fails if any estimated
output exceeds the bound. Figures are in LSB of the 16-bit output (full scale
32768), and the last column shows the ordinary interpolation error at the
same frequencies for comparison.

.. list-table::
   :header-rows: 1

   * - Band up to
     - Harmonic
     - Set 17 response error
     - Bound (LSB)
     - Measured (LSB)
     - Phases 1 to 15, response error
   * - fs/16
     - 16
     - 0.78%
     - 263
     - 221
     - 0.20%
   * - fs/8
     - 32
     - 0.85%
     - 287
     - 273
     - 0.22%
   * - 3fs/16
     - 48
     - 0.87%
     - 293
     - 287
     - 0.22%
   * - fs/4
     - 64
     - 0.87%
     - 293
     - 273
     - 0.39%
   * - 5fs/16
     - 80
     - 42.7%
     - 13994
     - 13930
     - 1.34%

For input limited to harmonic 64, one output per falling coarse step differs
from the ideal delay by at most 293 LSB (0.89% of full scale) for a
full-scale sine. For a signal made of several sines, the error is at most the
sum of each sine's amplitude times its response error. Above harmonic 64 the
estimate degrades quickly, since eight neighbours cannot fix a missing sample
of a signal near half the Nyquist frequency and beyond. Rising steps and all
other outputs carry no error beyond that of the interpolator itself. This is
a limit of the 256x16 delay memory, which reads one sample per edge.
``python3 model/realtime.py --bound`` recomputes this table.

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
     - rising and falling coarse steps, a target change inside a falling
       step, a falling step just after a rising one, D down to 0
   * - ``realtime_range.txt``
     - 4400
     - a target above 0xFEF, the longest delay, falling steps near the top
   * - ``realtime_marker.txt``
     - 1800
     - markers early, missing and extra, ``clear_counts``
   * - ``realtime_saturate.txt``
     - 400
     - full-scale square waves that saturate at fractional phases

The model checks its own windows as it runs. Every output must be formed from
the samples that its delay names, with the skipped sample of a falling step as
the only gap.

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
     - 4723
     - a rising slew to 0x060, then a falling slew through five falling
       coarse steps, each with its estimated output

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
after the edge that loads the new target into the delay line when the slew
starts by a phase step, and 14 edges when it starts with a falling coarse
step, whose estimated sample is then the first output to change. A fixed
latency between ``DELAY_SET`` and ``delay_target`` cannot be seen at the top,
and the unit's own cases check the timing at ``delay_target``.

After writing each case, the model runs the path again with random reset
and write latencies, follows the steps above on the output, and stops if
they fail. It also checks that they fail on four wrong streams: a wrong
word in a block, a wrong word in a steady stream, a wrong target, and a
write that never arrives.
