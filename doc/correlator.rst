Correlator
==========

The correlator measures the cross-correlation of the pickup and kicker
streams and its spectrum at the revolution harmonics. It takes a snapshot of
512 samples of each stream, correlates them at 256 lags in an array of
``LAG_MACS`` multiply-accumulators, sums the correlation into four
accumulator banks, and transforms the banks' contents at a range of
harmonics for the analyzer. The unit top is ``pkda_correlator``. It contains
the snapshot unit (``pkda_snapshot``), the MAC array (``pkda_lag_mac``), the
banks with their read-modify-write engine and memory window
(``pkda_banks``) and the DFT engine (``pkda_dft``).

The snapshot buffers are written on clk_smp and read on clk_half. Everything
else runs on clk_half. The requests from the analyzer and the register file
are clk_q levels or pulses, which the correlator samples on clk_smp or
clk_half without synchronizers, because the three clocks are synchronous and
timed together.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_smp``, ``clk_half``
     - in
     - 1 each
     - 
     - sample clock and half-rate clock
   * - ``rst_smp_n``, ``rst_half_n``
     - in
     - 1 each
     - 
     - synchronized resets of the two domains, active low
   * - ``pu_sample``, ``km_sample``
     - in
     - 14 each
     - clk_smp
     - registered pickup and kicker samples, two's complement
   * - ``turn_position``
     - in
     - 8
     - clk_smp
     - sample-in-turn count belonging to the samples
   * - ``capture_start``
     - in
     - 1
     - clk_q
     - pulse of one clk_q cycle that requests a snapshot
   * - ``bank_overwrite``
     - in
     - 1
     - clk_q
     - level, 1 when the next pass overwrites the banks, 0 when it adds
   * - ``capture_busy``
     - out
     - 1
     - clk_smp
     - a snapshot is requested or being written
   * - ``mac_busy``
     - out
     - 1
     - clk_half
     - a pass is waiting, running or writing back
   * - ``mac_done``
     - out
     - 1
     - clk_half
     - the last pass has finished its write-back
   * - ``mac_cycles``
     - out
     - 16
     - clk_half
     - half-rate cycles from the first to the last MAC step of the last pass
   * - ``dft_start``
     - in
     - 1
     - clk_q
     - pulse of one clk_q cycle that requests a DFT
   * - ``harm_first``, ``harm_last``
     - in
     - 7 each
     - clk_q
     - first and last harmonic, held while the DFT runs
   * - ``target_whole``
     - in
     - 8
     - clk_q
     - whole samples of the target lag T, held while the DFT runs
   * - ``window_shift``
     - in
     - 6
     - clk_q
     - lowest bit of the 32-bit window, held while the DFT runs
   * - ``dft_busy``
     - out
     - 1
     - clk_half
     - a DFT is waiting or running
   * - ``dft_valid``
     - out
     - 1
     - clk_half
     - high for two clk_half cycles when a harmonic's result is ready
   * - ``dft_harmonic``
     - out
     - 7
     - clk_half
     - harmonic of the result
   * - ``dft_re``, ``dft_im``
     - out
     - 32 each
     - clk_half
     - real and imaginary part, two's complement
   * - ``window_saturated``
     - out
     - 1
     - clk_half
     - high with ``dft_valid`` when a sum of that harmonic was saturated
   * - ``mem_req``
     - in
     - 1
     - clk_q
     - memory window request, four-phase with ``mem_ack``
   * - ``mem_select``
     - in
     - 3
     - clk_q
     - 0 pickup buffer, 1 kicker buffer, 2 to 5 bank 0 to 3
   * - ``mem_addr``
     - in
     - 10
     - clk_q
     - address of a 16-bit piece
   * - ``mem_cancel``
     - in
     - 1
     - clk_q
     - withdraws a waiting request
   * - ``mem_ack``
     - out
     - 1
     - clk_half
     - ``mem_rdata`` is valid
   * - ``mem_rdata``
     - out
     - 16
     - clk_half
     - the piece read

Snapshot
--------

The snapshot unit registers the rising edge of ``capture_start`` at the
first clk_smp edge at which the pulse is high, and raises ``capture_busy``
at that edge. It then waits for the first sample after that edge whose
``turn_position`` is 0. That sample is sample 0. Samples 0 to 511 of both
streams are written on consecutive clk_smp cycles through port A of the
buffers ``u_pu_buf`` and ``u_km_buf``, sample n at address n, sign-extended
from 14 to 16 bits. The wait is at most one turn, since the counter runs
whether turn markers arrive or not.

``capture_busy`` falls at the clk_smp edge that writes sample 511, so the
capture ends 512 clk_smp cycles after sample 0 was presented. While the
samples 0 to ``LAG_MACS`` - 1 of the kicker stream pass to the buffer, their
upper eight bits are also kept in a register, which is the MAC array's
first window.

A request that arrives while ``capture_busy`` is high is ignored. While
``mac_busy`` is high the unit does not start writing, and the capture
begins at the first wrap at which no pass is in progress, so a pass never
reads a buffer that is being rewritten.

Correlation pass
----------------

The MAC array computes, for the lags l from 0 to 255,

   R(l) = sum over n from 0 to 255 of p(n) k(n + l)

where p(n) and k(n) are bits 13 to 6 of pickup and kicker sample n, taken as
8-bit two's complement numbers. Each product fits 16 bits and each R(l) of
one pass fits 24 bits. The lags are taken in 256 / ``LAG_MACS`` blocks.
Block b covers the lags b ``LAG_MACS`` to b ``LAG_MACS`` + ``LAG_MACS`` - 1,
and MAC j of the array sums the lag b ``LAG_MACS`` + j.

Within a block the array makes one step per clk_half cycle, for n from 0 to
255. p(n) is read from pickup address n and broadcast to every MAC. The
kicker window holds k(n + b ``LAG_MACS`` + j) for MAC j and shifts by one
sample per step. The new sample for step n, with n of 1 or more, is read
from kicker address b ``LAG_MACS`` + ``LAG_MACS`` - 1 + n. At step
``LAG_MACS`` the window holds the next block's starting window, which is
copied to a shadow register and loaded at the block change. The first
block's window comes from the register that the capture filled. Kicker
addresses 0 to 510 are used, and address 511 is written but never read.

The pass starts at the first clk_half edge after ``capture_busy`` falls.
``mac_busy`` rises at that edge and ``bank_overwrite`` is sampled one cycle
later, when the reads begin. If the DFT is reading the banks at that time,
the pass waits with ``mac_busy`` high until the DFT has finished, and
``bank_overwrite`` is sampled when the reads begin. The first MAC step follows six cycles after
that, and the steps then run without a gap from block to block. The pass
takes 65,536 / ``LAG_MACS`` clk_half cycles from its first to its last MAC
step, counted with both ends included, which is 8,192 at ``LAG_MACS`` = 8.
``mac_cycles`` reports this count for the last pass.

.. list-table::
   :header-rows: 1

   * - ``LAG_MACS``
     - MAC steps
     - write-back after the last step
     - ``mac_busy`` high
   * - 4
     - 16,384
     - 10
     - 16,400
   * - 8
     - 8,192
     - 15
     - 8,213
   * - 16
     - 4,096
     - 25
     - 4,127

All figures are clk_half cycles. ``mac_busy`` stays high for
65,536 / ``LAG_MACS`` + 5 ``LAG_MACS`` / 4 + 11 cycles. It falls at the
clk_half edge at which the last write reaches the banks, and ``mac_done``
rises at the same edge. ``mac_done`` stays high until the next
``capture_start``.

Accumulator banks
-----------------

The four banks ``gen_bank[i].u_bank`` are 64x64 single-port memories. Lag l
is held in bank l mod 4 at address l / 4 as a 64-bit two's complement sum.

At the last step of each block the block's 24-bit sums move to holding
registers, and the read-modify-write engine updates the block's lags in
order. When ``bank_overwrite`` was 1 at the start of the pass, each lag is
written with its sum sign-extended to 64 bits. When it was 0, the sum is
sign-extended and added to the word held, modulo 2^64. The first pass after
power-up must overwrite, because the banks then hold no defined value.

The engine reads a lag, adds its sum in two 32-bit halves on the following
cycles, and writes the result four cycles after the read. It reads the lags
of a block in groups of four, one bank each, then leaves one cycle free, so
that no bank is read and written in the same cycle. Its write-back of a
block therefore ends 5 ``LAG_MACS`` / 4 + 5 cycles after the block's last
step, long before the next block ends.

DFT
---

The DFT engine registers the rising edge of ``dft_start`` and raises
``dft_busy``. If a pass is in progress, it waits until ``mac_busy`` falls.
It then reads R(l) for each harmonic h from ``harm_first`` to ``harm_last``
and for l from 0 to 255 in that order, one lag per clk_half cycle, with no
gap between harmonics. If ``harm_last`` is below ``harm_first``, only
``harm_first`` is computed. A request that arrives while ``dft_busy`` is
high is ignored.

Each 64-bit sum is first reduced to a 32-bit window w(l). The sum is shifted
right arithmetically by ``window_shift`` bits, which rounds toward minus
infinity. If the result lies between -2^31 and 2^31 - 1 it is taken as it
is. Otherwise it is replaced by the nearer of these two limits, and the
harmonic is marked saturated.

The phase index of lag l at harmonic h is

   k = h ((l - T) mod 256) mod 256

with T = ``target_whole``. A quarter-wave table gives
S(i) = round(32767 sin(2 pi i / 256)) for i from 0 to 64, as 16-bit values,
from which the engine forms C(k), about 32767 cos(2 pi k / 256), and
N(k), about -32767 sin(2 pi k / 256). With k = 64 q + o and o below 64:

.. list-table::
   :header-rows: 1

   * - Quadrant q
     - C(k)
     - N(k)
   * - 0
     - S(64 - o)
     - -S(o)
   * - 1
     - -S(o)
     - -S(64 - o)
   * - 2
     - -S(64 - o)
     - S(o)
   * - 3
     - S(o)
     - S(64 - o)

Two 32x16 multipliers form w(l) C(k) and w(l) N(k), and the products are
summed over the 256 lags without loss. The results are

   ``dft_re`` = floor(sum of w(l) C(k) / 2^23)

   ``dft_im`` = floor(sum of w(l) N(k) / 2^23)

which are bits 54 to 23 of the exact sums. Since the magnitude of w(l) is
at most 2^31 and those of C(k) and N(k) at most 32767, the results always
fit 32 bits and are never saturated. The scaling makes ``dft_re`` and ``dft_im`` the mean over the 256
lags of the windowed correlation times the cosine and minus sine, less a
factor of 32767 / 32768. The table file ``rtl/pkda_sine_table.sv`` is
written by ``model/sine_table.py``.

Each harmonic's result appears 8 cycles after its last lag is read.
``dft_re``, ``dft_im``, ``dft_harmonic`` and ``window_saturated`` change at
the edge at which ``dft_valid`` rises. ``dft_valid`` and
``window_saturated`` stay high for two clk_half cycles, so clk_q samples
them once, and the results are held until the next ``dft_valid``.
``dft_busy`` falls with the last harmonic's ``dft_valid``. For H harmonics
``dft_busy`` is high for 256 H + 10 clk_half cycles when no pass delays the
start, which is 32,522 cycles for harmonics 1 to 127.

Memory window
-------------

The register file reads the buffers and banks through a four-phase
handshake. It raises ``mem_req`` with ``mem_select`` and ``mem_addr``
stable, the correlator raises ``mem_ack`` when ``mem_rdata`` is valid, the
register file drops ``mem_req``, and the correlator then drops ``mem_ack``.

.. list-table::
   :header-rows: 1

   * - ``mem_select``
     - Memory
     - ``mem_addr``
     - ``mem_rdata``
   * - 0
     - pickup buffer
     - [8:0] sample n
     - sample n, sign-extended
   * - 1
     - kicker buffer
     - [8:0] sample n
     - sample n, sign-extended
   * - 2 to 5
     - bank 0 to 3
     - [7:2] word, [1:0] quarter
     - bits 16 q + 15 to 16 q of the word, quarter q

A buffer read waits while ``capture_busy`` or ``mac_busy`` is high, so it
never meets a capture. A bank read waits while ``mac_busy`` or ``dft_busy``
is high, so it returns the banks as the pass or the DFT leaves them. Once
the read may proceed, ``mem_ack`` rises four clk_half cycles later.
Selects 6 and 7 are not answered by the correlator.

While a request waits, ``mem_cancel`` or a fall of ``mem_req`` withdraws it
and the window returns to idle without reading. ``mem_cancel`` during the
acknowledge drops ``mem_ack``. A request is not taken while ``mem_cancel``
is high.

Order of requests
-----------------

The analyzer runs capture, pass and DFT in this order. Requests that overlap
are resolved as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - While
     - Outcome
   * - capture
     - a pass waits or runs
     - the capture begins at the first wrap after ``mac_busy`` falls
   * - pass (capture ended)
     - the DFT reads the banks
     - the pass starts when ``dft_busy`` falls
   * - DFT
     - a pass waits, runs or writes back
     - the DFT starts when ``mac_busy`` falls
   * - buffer read
     - capture or pass
     - waits, as above
   * - bank read
     - pass or DFT
     - waits, as above

A pass and a DFT never use the banks together. When the end of a capture
and a DFT request are seen at the same clk_half edge, the pass runs first
and the DFT follows it.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Step
     - clk_q cycles, ``LAG_MACS`` = 8
     - at 4
     - at 16
   * - wait for the wrap and capture 512 samples
     - at most 193
     - 193
     - 193
   * - pass with write-back
     - 4,107
     - 8,200
     - 2,064
   * - DFT of harmonics 1 to 127
     - 16,261
     - 16,261
     - 16,261

Resets
------

``rst_smp_n`` returns the capture to idle and ``rst_half_n`` returns the
pass, the write-back, the DFT and the memory window to idle, with every
status output low and the results at 0. The memories keep their contents.
A pass cut by a reset leaves the banks partly updated, so the next pass
should overwrite them.
