Harmonic analyzer
=================

The analyzer measures the lag between the pickup and kicker monitor streams
once per frame and steers the delay target D toward the target lag T. It runs
on ``clk_q`` in ``pkda_analyzer``, with a serial CORDIC (``pkda_cordic``), a
serial restoring divider (``pkda_divider``) and the harmonic store
(``u_harm_store``, a 256x32 single-port SRAM). It drives the capture, the MAC
pass and the DFT in the correlator and reads their results.

Frame
-----

A free-running counter divides time into frames of exactly 33,000 ``clk_q``
cycles. The frame cycle and the ``clk_q`` cycle count are 0 in reset and count
every ``clk_q`` edge from the first one after ``rst_q_n`` is released
(``clk_smp`` edge 11), so the n-th such edge starts frame cycle n mod 33,000,
and an update applied in that cycle stamps n (26,000 + 33,000 f for frame f).
A write in cycle c means a write whose access edge starts cycle c. The new
delay target is applied at the fixed frame cycle U = 26,000, so two applied
updates are always a whole number of frames apart.

The analyzer arms a frame's capture on the edge that starts its cycle 0 if
``FRAME_EN`` is set. It requests the capture (``capture_start``) in the first
cycle in which all of these hold, so at the earliest on the edge that starts
cycle 1, which latches the frame's settings:

* the capture is armed and ``FRAME_EN`` is still set (clearing ``FRAME_EN``
  disarms the frame's capture until the next frame),
* the steps of the previous capture have ended,
* the delay line reports the slew done, and has done so for ``SETTLE``
  cycles, counted from at least eight cycles after the target's value last
  changed,
* the frame cycle is at most the last capture cycle, U less the steps'
  worst case at the package's ``LAG_MACS`` (see the table below).

The steps then run in order. The correlator captures 512 samples of both
streams from the next wrap of the sample-in-turn counter, and runs the MAC
pass. When ``mac_done`` rises the analyzer pulses ``dft_start``. For each
harmonic that the DFT delivers, the analyzer stores the cross-spectrum, takes
its phase and magnitude by CORDIC while the DFT runs the next harmonic,
unwraps the phase and adds it to the fit sums. After the last harmonic one
serial division gives the error, and the steering step is prepared. The
result waits for frame cycle U.

The frame end never interrupts a step, and the next capture is never requested
before the steps have ended, so the MAC pass and the DFT always finish.

Step budget
-----------

The table gives the ``clk_q`` cycles of each step when the capture is
requested at the start of the frame. The DFT delivers one harmonic every 256
``clk_half`` cycles, which is 128 ``clk_q`` cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - ``LAG_MACS`` = 4
     - 8
     - 16
   * - wait for the counter's wrap (at most 64), capture 512 samples (128),
       crossings and write-back
     - at most 250
     - at most 250
     - at most 250
   * - lag-MAC pass
     - 8,192
     - 4,096
     - 2,048
   * - DFT, 127 harmonics, with its pipeline
     - 16,266
     - 16,266
     - 16,266
   * - phase, unwrap and sums of the last harmonic
     - 30
     - 30
     - 30
   * - division (38 cycles) and steering preparation
     - 45
     - 45
     - 45
   * - worst-case end of the steps
     - 24,783
     - 20,687
     - 18,639
   * - end measured in simulation, frame cycle
     - 24,704
     - 20,608
     - 18,561
   * - last frame cycle for a capture request
     - 1,040
     - 5,136
     - 7,184

U = 26,000 lies about 1,200 cycles after the worst-case end at ``LAG_MACS`` = 4.
The 7,000 cycles from U to the end of the frame hold the longest slew of the
delay line, about 1,020 cycles over the full range (4,079 clk_smp edges either
way), and a settling time of up to about 5,400 cycles, so that the next capture
is requested at the start of the next frame. A longer ``SETTLE`` moves the
capture into the frame, up to the last capture cycle, and beyond it the frame
skips its update.

The last capture cycle is U less 32,768 / ``LAG_MACS`` + 16,768, which is the
worst case above with a margin of about 180 cycles. A capture that starts by
then always ends before U.

Settings of a frame
-------------------

When the capture is requested, the analyzer latches ``HARM_RANGE``,
``TARGET_LAG``, ``WINDOW_SHIFT``, ``LOOP_GAIN``, ``STEP_LIMIT`` and
``MAG_THRESHOLD`` for the whole frame. A write to these registers during the
steps takes effect at the next capture. ``DELAY_MIN``, ``DELAY_MAX``, ``STEER_EN`` and the target itself
are read at frame cycle U.

Phase and magnitude
-------------------

For each harmonic h the DFT delivers ``dft_re`` and ``dft_im``, 32-bit two's
complement, equal to the sum over l of R(l) cos(2 pi h (l - T[11:4]) / 256)
and minus the same sum with the sine, scaled by the correlator. The CORDIC runs
in vectoring mode, one iteration per cycle.

1. If ``dft_re`` is negative, both parts are negated and the angle starts at
   half a turn, otherwise at 0. The parts are held in 34 bits.
2. For i from 0 to 17, if y is negative, x decreases by y shifted right by i,
   y increases by x shifted right by i and the angle decreases by atan(2^-i).
   Otherwise the signs are reversed. Shifts are arithmetic, and both updates
   use the values from before the step.
3. The angle is kept in units of 2^-20 turn, with atan(2^-i) rounded to that
   unit (0x20000, 0x12E40, 0x09FB4, 0x05111, 0x028B1, 0x0145D, 0x00A2F,
   0x00518, 0x0028C, 0x00146, 0x000A3, 0x00051, 0x00029, 0x00014, 0x0000A,
   0x00005, 0x00003, 0x00001). The phase is the angle plus 8, shifted right
   by 4 and taken modulo 2^16, in units of 2^-16 turn.
4. The magnitude is the final x shifted right by 8, a 25-bit value. It includes
   the CORDIC gain, the product of sqrt(1 + 2^-2i) over the 18 iterations,
   which is about 1.6468. The gain is not divided out.

The phases are unwrapped in harmonic order. The first harmonic's unwrapped
phase is its phase, sign-extended to 24 bits. Each later harmonic adds the
difference between its phase and the previous harmonic's phase, taken modulo
2^16 as a signed 16-bit number. A difference of exactly half a turn is read as
minus half a turn.

Harmonic store
--------------

The store holds two 32-bit words for each harmonic h, at word addresses 2h and
2h + 1. Only harmonics inside the frame's range are written, and the others
keep their earlier contents. When the first harmonic is above the last, the
analyzer does not start the DFT and writes no word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits [15:0] (half 0)
     - Bits [31:16] (half 1)
   * - 2h
     - ``dft_re`` bits [23:8], saturated to 16 bits
     - ``dft_im`` bits [23:8], saturated to 16 bits
   * - 2h + 1
     - unwrapped phase bits [23:8], in 1/256 turn
     - magnitude, saturated to 0xFFFF

Word 2h is written in the cycle after ``dft_valid`` is seen, and word 2h + 1
about 21 cycles later. The register port reads the store between these
writes, as the Interface chapter describes.

Fit
---

With N harmonics from the first to the last of the range and j counting them
from 0, each unwrapped phase u(j) gets the weight c(j) = 2j - (N - 1). The
analyzer accumulates A, the sum of c(j) u(j), in 38 bits, and B, the sum of
c(j) squared, in 21 bits, by a shift-and-add of up to seven cycles per harmonic.
The least-squares slope of phase against harmonic is 2A / B in 2^-16 turn per
harmonic. Because the DFT is de-rotated by the whole part of T, the slope
measures the lag error e - T[11:4] directly, and in 1/16 sample it is -A / (8B).

One division gives it. The divider takes the dividend ``|A| + 4B`` and the
divisor ``8B``, and returns the 38-bit quotient q, one bit per cycle from the
most significant, by restoring subtraction (NEORV32 CPU co-processor, integer
multiplier/divider unit, divider core). q is ``|A| / (8B)`` rounded half up. The
fitted error is

    E = (q if A is negative, else -q) - T[3:0]

in 1/16 sample, which is the error e - T. Because each unwrapped step is at most
half a turn, E lies between -2,063 and 2,048, and only the low 14 bits of q
are used. The magnitude sum is the sum of the harmonics' 25-bit magnitudes,
taken before the store limits them to 16 bits, in 32 bits.

Steering
--------

At frame cycle U the analyzer forms the new target from the target D in force
in that cycle.

1. If D - E is below ``DELAY_MIN`` and D - E + 4,096 is at most ``DELAY_MAX``,
   the error becomes E - 4,096. If D - E is above ``DELAY_MAX`` and
   D - E - 4,096 is at least ``DELAY_MIN``, the error becomes E + 4,096.
   Otherwise the error stays E. 4,096 is 256 samples, one whole turn of lag.
2. The step is the error's magnitude shifted right by ``LOOP_GAIN``, then
   limited to ``STEP_LIMIT``, with the error's sign. Small errors therefore
   round toward zero and leave D in place.
3. The new target is D less the step, limited to ``DELAY_MAX`` and then to
   ``DELAY_MIN``. If ``DELAY_MIN`` is above ``DELAY_MAX``, the result is
   ``DELAY_MIN``.

A positive error means the kicker monitor lags the target, so the step lowers
D. The new target is applied if ``STEER_EN`` is set and no register port write
of ``DELAY_SET`` falls in the same cycle. A port write in that cycle takes
effect, and the loop's update of that frame is discarded without being
counted. Each applied update increments ``UPDATE_COUNT`` and copies the
free-running ``clk_q`` cycle count into ``UPDATE_STAMP``, whether or not D
changed.

Step 1 decides the wrap on the whole error E, and the limit of step 2 acts on
the step alone. A step is limited where the shifted magnitude is above
``STEP_LIMIT``, and an applied update with a limited step sets ``FLAGS`` bit
5. With ``STEP_LIMIT`` at 0 every update applies a zero step, and it is still
counted and stamped. An update or a ``DELAY_SET`` write that leaves the
target's value as it is starts no slew and no settling time, so the next
capture is requested as if it had not happened.

The limit bounds what one bad frame can do to the kicker. With ``LOOP_GAIN``
at 0, a frame whose fit passes ``MAG_THRESHOLD`` on a disturbed snapshot (a
beam loss, a turn-marker slip, an injection transient) can move the target
by up to 4,079 sixteenths, across the whole range of D, and the kicker runs
at that lag for at least a whole frame (33,000 ``clk_q`` cycles) until the
next update can bring it back. ``DELAY_MIN`` and ``DELAY_MAX`` bound where
the target can go but not how far one update moves it. A step within the
limit is taken whole, so the loop settles from small errors as it would
without the limit.

Note that the limit applies to the step, not to the move of the target.
Step 3 still takes a target that lies outside ``DELAY_MIN`` and
``DELAY_MAX`` to the bound in one update, whatever the limit. For example,
with ``STEP_LIMIT`` at 1, D at 0xF00 and ``DELAY_MAX`` lowered to 0x100, the
next applied update sets D to 0x100, a move of 3,584 sixteenths, and bit 5
shows only whether the step was limited.

At the reset value, 0xFEF (4,079), no step is limited. E lies between -2,063
and 2,048, and D lies between 0 and 0xFEF. D resets to 0, a ``DELAY_SET``
write above 0xFEF sets 0xFEF, and step 3 leaves D between ``DELAY_MIN`` and
``DELAY_MAX``, whose writes saturate at 0xFEF in the same way. The wrap to
E - 4,096 needs D - E + 4,096 to be at most ``DELAY_MAX``, which is at most
4,079. Since D is at least 0, E is then at least 17 and E - 4,096 at least
-4,079. The wrap to E + 4,096 needs D - E - 4,096 to be at least
``DELAY_MIN``, which is at least 0. Since D is at most 4,079, E is then at
most -17 and E + 4,096 at most 4,079. Every shifted magnitude is therefore at
most 4,079, the whole shifted magnitude is taken as the step, and bit 5 stays
0.

The reference model checks this over every error from -2,063 to 2,048, each
wrap that some target and pair of limits gives it, and every ``LOOP_GAIN``.
``python3 model/analysis.py --check-step-limit`` compares 131,056 updates
(8,191 errors and wraps at 16 gains) with the step and target that the whole
shifted magnitude gives, and prints a PASS line. The same check fails with 2
counterexamples at ``--step-limit 0xFEE``, and with 32 when targets and limits
may reach 0xFFF (``--delay-limit 0xFFF``). The reset value is therefore the
smallest limit that never cuts a step, and the argument needs the range of D.

Harmonic range for steering
---------------------------

The fit measures the phase slope of the whole path, the interpolator
included, so E carries the departure of each coefficient set from an ideal
delay of f/16 sample (Real-time path, Coefficient table). The sets with f = 0
and f = 8 are symmetric and exact. The others depart from f/16 sample toward
the top of the band, and the departure depends on the range that the fit
covers. ``python3 model/steer_range.py`` fits each set's phase as the analyzer
does and gives these figures.

.. list-table::
   :header-rows: 1

   * - Harmonics fitted
     - Largest departure, 1/16 sample
     - Change of E for one sixteenth more of D
   * - 1 to 80
     - 0.01
     - 0.99 to 1.00
   * - 1 to 127 (reset value)
     - 2.58
     - 0.35 to 3.06
   * - 60 and 61
     - 0.18
     - 0.93 to 1.08
   * - 80 and 81
     - 1.28
     - 0.52 to 1.50
   * - 90 and 91
     - 3.55
     - -0.27 to 2.47
   * - 126 and 127
     - 104.66
     - -50.84 to 105.66

The loop settles where E is 0 within the step's rounding, which is off the
ideal D by the departure at that point. While the change of E per sixteenth
of D stays above 0 and below 2 shifted left by ``LOOP_GAIN``, each update
moves D toward that point. From about harmonic 90 the change turns negative
at some fine phases, and there an update can move D away from the target.
Steer with a range whose last harmonic is 80 or below, or with one that starts
at a low harmonic, as the reset value does, which settles within about three
sixteenths of the ideal D at its ``LOOP_GAIN`` of 1. A frame's E over a range
at the top of the band still measures the path, with the departure above at
the frame's fine phase.

Skipped updates
---------------

At frame cycle U each frame whose capture is still armed, or was requested,
falls into exactly one of these cases, checked in this order. A frame
disarmed by clearing ``FRAME_EN`` is counted in none of them.

.. list-table::
   :header-rows: 1

   * - Case
     - Counted in
     - ``ERROR``
   * - the steps have not ended, or the capture was never requested
     - ``SKIP_LATE``
     - unchanged
   * - the fit's denominator B is 0 (one harmonic, or a first harmonic above
       the last)
     - ``SKIP_DENOM``
     - unchanged
   * - the magnitude sum is below ``MAG_THRESHOLD``
     - ``SKIP_MAG``
     - set to E
   * - otherwise
     - ``UPDATE_COUNT`` if ``STEER_EN`` is set
     - set to E

The skip counters count with steering frozen as well, so you can watch the
measurement without moving D. Steps that are still running at U go on to their
end, and their result is discarded. ``FRAME_COUNT`` counts every frame end.
``CLEAR_COUNTS`` returns all of these counters, ``MARKER_ERRORS``, the
saturation flag and the limited-step flag to 0, and wins over an increment
or a setting of a flag in the same cycle.

Bank clearing
-------------

The analyzer tells the correlator, with each capture, whether the MAC pass
overwrites the accumulator banks or adds to them. It overwrites when
``STEER_EN`` is set, when ``INTEGRATE`` is clear, or when ``CLEAR_BANKS`` has
been written since the last capture, and the first capture after reset always
overwrites. So while steering is enabled every pass starts from empty banks,
whether or not the last update moved D, and the banks never sum correlations
taken at different delays. With steering frozen and ``INTEGRATE`` set, each
pass adds to the banks until you write ``CLEAR_BANKS``, which takes effect at
the next capture.

Reference model
---------------

``model/analysis.py`` computes one frame of the analysis chain bit for bit,
from the two snapshots and the settings to the new target or the reason for a
skip. ``python3 model/analysis.py --write tests/cases`` writes its cases
``tests/cases/analysis_*.txt``, and ``make analysis`` runs the
correlator and the analyzer on each case and compares every intermediate
(bank words, windows, DFT results, phases, store words, fit sums, division,
error and target) with the model.
