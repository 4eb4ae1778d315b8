Harmonics run at the top of the range
=====================================

This record traces the one ``harmonics`` run that was known to fail on
release 3.1's RTL, before the layout of release 4.0 was built. The runs used
the testbench and RTL of commit f2e2406, built in Verilator 5.046 as
``scripts/bench_grade.py`` builds them.

The ``harmonics`` run with ``+seed=3`` and a random start
(``+verilator+rand+reset+2``) fails at 8.68 ns on the second update of the
range 126 to 127::

   3201.384 us  frame outcome update: ERROR -1602 (expected -1600), DELAY_SET 0x942 from 0x300
   4353.024 us  frame outcome update: ERROR -8 (expected 2), DELAY_SET 0x94a from 0x942
   4353.024 us  FAIL measured error -8, expected 2 within 8
   4353.024 us  FAIL range 126 to 127: D 0x94a

The random start plays no part. The same run without it fails on the same
line with the same figures, and so do runs with ``+verilator+seed+`` 2, 5, 11
and 1234. Across seeds 1 to 12, with and without the random start, the
failures are seeds 2, 3 and 11 at 8.68 ns and seeds 7 and 12 at 6.944 ns,
each on the second update at harmonics 126 to 127. The 24 ``workload`` runs
(seeds 1 to 12, random start, both periods) pass. Seed 3 passes at 6.944 ns
only because its first update lands on a whole sample (0x940).

Trace
-----

A copy of the RTL with ``$display`` in ``pkda_snapshot`` and
``pkda_analyzer`` printed each captured sample pair, each harmonic's
``dft_re``, ``dft_im``, CORDIC phase and magnitude, the fit sums, the quotient
and E. At 3438.786 us the capture latched harmonics 126 to 127,
``TARGET_LAG`` 3056 and D = 0x942, and the analyzer gave::

   TRACE harm 3592214000 h 126 re 20979 im -463 phase 65306 mag 134
   TRACE harm 3596658000 h 127 re 16755 im -158 phase 65438 mag 107
   TRACE fit 3598151000 A 132 B 2 q 8 magsum 241
   TRACE error 3598186000 E -8

The analysis reference model, run on the frame's own 512 sample pairs, gives
the same DFT results, phases, magnitudes and E for every frame of the run,
and for the failing frames of seed 2 at 8.68 ns (E = -10) and seed 12 at
6.944 ns (E = -18). The correlator and the analyzer therefore compute what
the Correlator and Harmonic analyzer chapters specify. No state that reset
should clear is read.

Cause
-----

The kicker monitor is the interpolated pickup, and the analyzer measures the
phase slope of the path at the fitted harmonics. Harmonic 127 of a 256-sample
turn lies at 0.496 of the sample rate, where the 8-tap sets of the Real-time
path chapter (Coefficient table) no longer delay by f/16 sample. Fitted over
harmonics 126 and 127, set f delays by this much more than f/16, in 1/16
sample:

.. list-table::
   :header-rows: 1

   * - Fine phase f
     - Departure of the specified set
     - E measured less the testbench's expectation, seeds 1 to 12, both periods
   * - 0
     - 0
     - -2 to +2 (9 runs)
   * - 1
     - -4.4
     - -4 to -6 (6 runs)
   * - 2
     - -9.2
     - -7 to -10 (3 runs)
   * - 3
     - -14.8
     - -13 (1 run)
   * - 4
     - -22.1
     - -22 (1 run)
   * - 15 (f = -1)
     - +4.4
     - +4 to +5 (3 runs)
   * - 14 (f = -2)
     - +9.2
     - +9 (1 run)

Rebuilding the failing frame's kicker from its pickup with set 2 gives E = -9,
and with an ideal band-limited delay E = -1, against -8 from the RTL. The
testbench expects the ideal delay, so every seed whose first update lands two
or more sixteenths off a whole sample fails. The sets with f = 0 and f = 8
are symmetric and exact. Over the fitted range the departure stays within
0.05 sixteenth up to harmonic 80, which covers every other loop run, and it
grows to 3.6 at 80 to 100 and 10.7 at 100 to 110.

The same departure makes the loop step away from the target at the top of the
band. At harmonics 126 and 127 one sixteenth more of D changes the measured lag
by between -51 and +106 sixteenths, depending on f, so with ``LOOP_GAIN`` 0
the loop does not settle at a fine phase other than 0. For a pair of adjacent
harmonics this slope stays between 0.93 and 1.08 at 60 and 61, between 0.52
and 1.50 at 80 and 81, and turns negative from about harmonic 90. The run
passes for most seeds because it checks only two frames. The specification
states the coefficient sets and the fit exactly, but not this limit of the
range that can steer.

Change
------

The testbench is at fault, and no RTL change follows. The loop check takes the
measured error of D = 16c + f as the error of an ideal delay. It should take
the delay of set f fitted over the frame's harmonics, as the analyzer fits it,
and the top-of-range case should measure again at a fixed fine phase instead
of checking that the loop converges there. A copy of the testbench with that
change (``loop_first``, ``loop_last``, an ``interpolator_lag`` function and
the case rewritten, ``runs/harmonics_top_range/tb_change.diff``) passed the failing run, ``harmonics`` at seeds 1 to 12
with a random start at both periods (second-frame E between -11 and -22
against -18 at f = 4), ``workload`` at the same seeds, and the twelve bench
entries at both periods.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench as locked
     - Testbench copy with the change
   * - ``harmonics +seed=3`` random start, 8.68 ns
     - FAIL, ERROR -8, expected 2
     - PASS
   * - same at 6.944 ns
     - PASS
     - PASS
   * - ``harmonics`` seeds 1 to 12, random start, 8.68 ns
     - 9 of 12 pass (2, 3, 11 fail)
     - 12 of 12 pass
   * - ``harmonics`` seeds 1 to 12, random start, 6.944 ns
     - 10 of 12 pass (7, 12 fail)
     - 12 of 12 pass
   * - ``workload`` seeds 1 to 12, random start, both periods
     - 24 of 24 pass
     - 24 of 24 pass
   * - twelve bench entries, 8.68 ns and 6.944 ns
     - 12 of 12 pass at each
     - 12 of 12 pass at each

The change is not applied. Release 4.0 keeps release 3.1's testbench, so the
failing runs stay open in the README with this diagnosis. The Harmonic
analyzer chapter now states the departure and the ranges that steer (Harmonic
range for steering), and the design review has row K9.

Not checked
-----------

The real-time path was not checked cycle by cycle in this run, because the
loop cases do not track the model. The rebuilt kicker differs from the
captured one by 9.7 LSB rms, which is the pickup noise of samples taken before
the snapshot. The testbench change was run from a copy outside the checkout
and not through the sign-off command, and the netlists were not run. Whether
``+verilator+rand+reset+2`` randomizes this build's registers was not
observed directly, only that it changes no outcome. The usable harmonic range
for steering is derived from the coefficient sets, not from bench runs at
each range.
