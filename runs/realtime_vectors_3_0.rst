Real-time vectors of release 3.0
================================

In release 3.0 the delay line loads two consecutive samples into the tap line
at a falling coarse step, so that step is exact and the delay slews one
sixteenth at every edge in both directions. The seven-edge pause, the
estimate set (17), the pure tap-4 set (16) and the error bound of the falling
step go. ``slew_done`` rises with the edge that makes ``delay_now`` equal to
the clamped target. The clamp at 0xFEF, the latency of 13 edges at D = 0, the
start-up hold of 16 edges, rounding, saturation, the turn counter, the marker
errors and the file formats are those of release 2.1.

The work started from commit 39a2a3b. There, ``model/realtime.py`` and the
real-time cases are identical to those of release 2.1 (6f99f1d), since the
DAC format patch left them alone, so 39a2a3b serves as the release 2.1
reference below.

Model and coefficient table
---------------------------

``model/realtime.py`` now shifts the tap line by zero samples at a rising
coarse step, by two at a falling one and by one otherwise. At a falling step
the memory read returns the newest sample and the one behind it. The model
holds one sample per memory address, which gives the function at the ports
but not the word-pair organization of the RTL's memory. The coefficient table
has sets 0 to 15, and ``rtl/pkda_coef_table.sv`` was written again from it
with a 4-bit ``select``. Sets 0 to 15 are unchanged, and the case statement
is now full, so it has no default branch.

Every run of the path in the model also forms each ``dac_data`` word from the
direct formula, with its own plain history of ``adc_pu_data`` and of
``delay_now``, and stops on the first difference:

    dac(e) = sat((sum over k = 0..7 of h_f[k] x[e - 10 - c - k] + 2048) >> 12)

with D = 16c + f the value of ``delay_now`` after edge e - 10, and 0 for the
first 16 edges. This covers every unit case, every run behind the top-level
cases and ``--trace``. After writing a top-level case, the model reads the
file back and checks each steady and block word in the same way, with
``delay_now`` moving one sixteenth per edge from the departure.

The slew case drove three target changes from the state of release 2.1's
delay line (inside and just after a falling step). Those conditions no longer
exist, so the case now makes the changes at the edges where release 2.1 met
them (630, 667 and 906), and its stimulus is unchanged.

Commands
--------

.. code-block:: text

   python3 model/realtime.py --rom rtl/pkda_coef_table.sv
   python3 model/realtime.py --write tests/cases

   OLD=$(mktemp -d)
   for name in range slew top_fall latency marker saturate top_rise; do
     git show 39a2a3b:tests/cases/realtime_$name.txt > $OLD/realtime_$name.txt
     python3 model/realtime.py --compare-release $OLD/realtime_$name.txt tests/cases/realtime_$name.txt
   done
   for name in latency marker saturate top_rise; do
     git show 39a2a3b:tests/cases/realtime_$name.txt | cmp - tests/cases/realtime_$name.txt
   done

``--compare-release EARLIER LATER`` takes two versions of one case file. For
a unit case it checks that the inputs are the same on every edge, finds the
first differing line and fails if it lies before the first falling coarse
step of LATER, and then checks every ``dac_data`` word of LATER against the
direct formula, formed from the file's own ``adc_pu_data`` and ``delay_now``
columns. For a top-level case it compares the writes, the input, the steady
streams and each write's blocks, fails if anything other than a falling
write's words differs, and checks every steady and block word of LATER
against the direct formula. It prints its progress and ends with PASS or FAIL.

Comparison with release 2.1
---------------------------

All seven comparisons passed. The first differing line of each regenerated
unit case is the first falling coarse step, where ``delay_now`` now goes to
16c - 1 at once instead of staying at 16c for the pause:

.. code-block:: text

   comparing tests/cases/realtime_range.txt with .../realtime_range.txt
     inputs: the same on all 4400 edges
     first falling coarse step: edge 4216, line 4221
     lines 1 to 4220 identical, first difference at line 4221, edge 4216
       earlier: fdfa 0000 0 f80 0 1227 fe0 0 14 0000
       later:   fdfa 0000 0 f80 0 1227 fdf 0 14 0000
     direct formula: all 4400 dac_data words agree, 184 of them from the first difference on
   PASS: tests/cases/realtime_range.txt

In ``realtime_top_fall.txt`` the input, the three steady streams and the 23
blocks of the rising write to 0x060 are unchanged. The falling write to 0x015
has blocks of 74 words instead of 106 and departs 11 edges after its target
is loaded instead of 14, because its first changed output is now the
interpolated one at 0x05F rather than the estimate. Its header line giving
the block length is therefore the first differing line.

.. list-table::
   :header-rows: 1

   * - Case
     - Size
     - First differing line
     - First falling coarse step
     - Words checked by the direct formula
   * - ``realtime_range.txt``
     - 4400 edges
     - 4221 (edge 4216)
     - edge 4216 (0xFE0 to 0xFDF)
     - 4400, 184 of them from edge 4216 on
   * - ``realtime_slew.txt``
     - 3000 edges
     - 313 (edge 308)
     - edge 308 (0x0A0 to 0x09F)
     - 3000, 2692 of them from edge 308 on
   * - ``realtime_top_fall.txt``
     - 3987 words (4723 before)
     - 9, the block length of write 2; 21 is the first data line and 196
       the first line of write 2's blocks
     - first word of every block of write 2
     - 3956

The four locked cases came out of the new model byte for byte as in 39a2a3b,
``cmp`` reported no difference, and their comparisons report identical lines
and a direct-formula match on every word:

.. list-table::
   :header-rows: 1

   * - Case
     - Bytes
     - Words checked by the direct formula
   * - ``realtime_latency.txt``
     - 3,913
     - 96
   * - ``realtime_marker.txt``
     - 66,940
     - 1,800
   * - ``realtime_saturate.txt``
     - 15,154
     - 400
   * - ``realtime_top_rise.txt``
     - 12,885
     - 2,093

Slew over the whole range
-------------------------

From reset with the target at 0xFFF, ``delay_now`` moves at edges 1 to 4079,
and ``slew_done`` rises at edge 4079 with D = 0xFEF. With the target set to 0
before edge 4080, it moves at edges 4081 to 8159, and ``slew_done`` rises at
edge 8159 with D = 0.

.. list-table::
   :header-rows: 1

   * - Whole-range slew
     - Release 2.1
     - Release 3.0
   * - 0 to 0xFEF
     - 4,079 edges
     - 4,079 edges
   * - 0xFEF to 0
     - 5,857 edges
     - 4,079 edges

Checks seen to fail
-------------------

Release 2.1's model (``git show 39a2a3b:model/realtime.py``) was given the
same direct-formula check, with the Direct formula section of the new model
copied in unchanged and ``DirectCheck.check`` called on every edge in
``run()``. Its ``--write`` stopped at the estimated output of the slew case's
first falling step:

.. code-block:: text

   AssertionError: .../realtime_slew.txt: edge 321: dac_data e39a, direct formula e3c8 (delay_now 0x0A0 after edge 311)

``--compare-release`` failed on each of these bad inputs:

.. list-table::
   :header-rows: 1

   * - LATER
     - Report
   * - ``realtime_range.txt`` with one ``dac_data`` word raised by one
       (line 4305, ``sed '4305s/ f480 f8b / f481 f8b /'``)
     - ``FAIL: ... line 4305, edge 4300: dac_data f481, direct formula
       f480 (delay_now 0xF95 after edge 4290)``
   * - ``realtime_top_fall.txt`` with one block word raised by one
       (``sed '263s/ c86f / c870 /'``)
     - ``FAIL: ... word 3118, write 2, block 11, position 19: c870, direct
       formula c86f (D = 0x04C)``
   * - release 2.1's ``realtime_slew.txt`` against itself
     - ``FAIL: ... line 326, edge 321: dac_data e39a, direct formula e3c8
       (delay_now 0x0A0 after edge 311)``
   * - ``realtime_slew.txt`` with ``adc_pu_data`` of edge 1000 changed
     - ``FAIL: edge 1000: inputs differ``
   * - ``realtime_slew.txt`` with ``dac_data`` of edge 200 changed
     - ``FAIL: line 205 differs before the first falling coarse step``
   * - ``realtime_top_fall.txt`` with a word of write 1's blocks changed
     - ``FAIL: blocks 1 differs, and write 1 is no falling slew``

Not checked
-----------

The testbench was not run on the new cases, and the bench's own model of the
path still follows release 2.1. A unit bench outside the repository played
the five unit cases on ``pkda_realtime`` of commit ae49b97 and found no
mismatch on any port. The top-level cases were checked only by
the model's bench steps and the direct formula. Of the 25 falling coarse steps
in the unit cases, those that leave a coarse delay of 1 or more have both an
even and an odd newest sample, but the one step to a coarse delay of 0 (edge
1154 of ``realtime_slew.txt``) has an even newest sample only. With its
stimulus unchanged, the slew case no longer places a target change inside or
just after a falling step, because the step now takes a single edge.
