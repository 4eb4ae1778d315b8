Testbench of release 3.0
========================

In release 3.0 every falling coarse step is exact. The delay slews one
sixteenth at every edge in both directions, and ``dac_data`` follows the
formula of the Output section of the Real-time path chapter at every edge
from edge 17 on. The testbench checks this at the pins: its model of the
path forms each output directly from a history of ``adc_pu_data`` and a
history of ``delay_now``, with no copy of the delay memory, the read address
or the tap line. For an output edge e, the model takes D = 16c + f, the
delay after edge e - 10, and sums coefficient set f over
x[e - 10 - c - k] for k = 0 to 7. The model agrees with all five unit cases
of the reference model on every column and every edge, including the falling
steps of ``realtime_slew.txt`` and ``realtime_range.txt``.

The bench was run on the RTL of commit 64fdbb1 (the sample-pair delay memory
of commit ae49b97 with its later fixes) with::

   signoff run signoff/pkda.toml --only bench --out build/bench -j 4

.. code-block:: text

   PASS  bench        16 of 16 items passed, 71 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_adc_to_dac_cycles=13 bench_lag_macs=8 bench_snapshot_cycles=8192
            bench_update_cycles=33000 bench_fall_slew_edges=4079 bench_dac_format_cycles=1

The twelve runs and their plusargs are those of release 2.1. The new cases
were added inside the ``realtime`` and ``resets`` runs, so the list of runs
in ``design.json`` did not change.

Checks removed or changed
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Release 2.1 check
     - Release 3.0 check
     - Reason in the specification
   * - Coefficient sets 16 (pure tap 4) and 17 (estimate of the skipped
       sample) in the model's table
     - Sets 0 to 15 only
     - Real-time path, Coefficient table: the table has sets 0 to 15.
   * - A falling step at phase 0 that holds ``delay_now`` at 16c for seven
       more edges, with sets 0, 17 and 16 on the outputs of the pause
     - A falling step (16c to 16c - 1) is an ordinary step of one sixteenth,
       and the output formula holds through it
     - Slew: one sixteenth at every edge in both directions. Coarse steps:
       the newest sample advances by two and both steps are exact.
   * - The model's falling-step state, and the state of each candidate
       landing of a target
     - The landing's offset from the last falling step, taken from the
       candidate's own delay history
     - Slew and Coarse steps: there is no state beyond ``delay_now`` and the
       registered target.
   * - ``slew_done`` rises when ``delay_now`` equals the target and no
       falling step is in progress
     - ``slew_done`` rises with the edge that makes ``delay_now`` equal to
       the clamped target
     - Slew.
   * - A downward slew over the whole range takes 5,857 edges, through the
       model's seven-edge pauses
     - 4,079 edges each way, measured at the pins; the falling slew gives the
       figure ``fall_slew_edges``
     - Slew: a slew over the whole range takes 4,079 edges either way.
   * - Some target change lands inside a falling step (its seven-edge pause)
     - A reversal lands on the edge of a falling step, and another on the
       edge after it, both required
     - Slew and Coarse steps: a step is one edge, so the cases are the
       landing on that edge and on the next.
   * - The model's output from a copy of the 256x16 memory, its read address
       and the tap line's pipeline
     - The output from the direct formula on sample and delay histories
     - Output: the formula holds at every edge. The memory's organization is
       no longer seen at the pins, and the model does not copy it.
   * - ``DELAY_NOW`` reads 0x0B8 after the reversals
     - ``DELAY_NOW`` reads 0x000 after the whole-range falling slew
     - The sequence now ends with that slew.

Every other check stands as it was. The two top-level cases and the five
unit cases are played as before, and the bench model must agree with each
unit case file before it is played. Tracking can now start at any settled
delay, not only at D = 0, and it can also start at a reset of the processing
domains, on the path's first edge R + 2, where the zero hold of 16 edges is
compared too.

New cases
---------

Each case runs with random pickup data, and the model follows every
``dac_data`` word through it. The bench counts each falling step whose
outputs the pins have confirmed. The count is kept by the new coarse delay
(0, 1, 2 or more) and by the parity of the newest sample x[m] of the first
window at the new delay. The specification counts the input register's reset
value as x[0], so the sample captured on edge R + 2 is x[1]. A DELAY_SET
write lands on an edge R + 3 modulo 4. A slew from D0 therefore takes its
step to coarse delay c with x[m] of parity D0 + c + 1, which is how the
starts below were chosen. The bench counts the parities from each landing
that it has actually found.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Case
     - Run
     - Check
   * - Falling slews 0x02B to 0x000, 0x02C to 0x007, 0x037 to 0x013, 0x046
       to 0x01A, 0x05D to 0x010, 0x0B5 to 0x00F, 0x072 to 0x021, 0x069 to
       0x01F and 0x0C4 to 0x00A, which start and end at several phases and
       take falling steps to c = 1 and to c = 0 at both parities
     - ``realtime``
     - Every output. At the end of the run's slews, at least one followed
       falling step to c = 0, to c = 1 and to c of 2 or more with x[m] even,
       and the same with x[m] odd.
   * - Two DELAY_SET writes during a falling slew from 0x0E9 to 0x004: 0x02E,
       which lands while the delay is still above it, then a target 20 above
       the delay of that moment, which lands as a reversal between steps
     - ``realtime``
     - Every output, and each landing's delay against its target.
   * - Reversals aimed at a falling step, from starts of 0x093 - o plus a
       multiple of 16, so that the step falls on the clk_q phase of the
       landing at offset o. The aim is corrected after each landing, for up
       to 16 attempts.
     - ``realtime``
     - At least one landing on the edge of the step (offset 0) and one on
       the edge after it (offset 1). The first gives a rising coarse step one
       edge after a falling one, which must also be seen.
   * - A rising slew from 0 to 0xFEF, then a falling slew from 0xFEF to 0.
       The falling slew takes all 254 falling steps, at both parities, while
       the 256-word address wraps about eight times.
     - ``realtime``
     - Every output, a followed step to c = 253, and both slews at 4,079
       edges. Each slew is counted at the pins from the last output of the
       settled old delay to the first output of the settled new delay, both
       formed by the bench from its record of ``adc_pu_data``. The falling
       one is printed as ``FIGURE fall_slew_edges``.
   * - ``rst_smp_n`` alone, 20 and then 21 cycles, applied 24 edges into a
       falling slew from 0x0C4 to 0x003, which puts the new x[0] at either
       parity of the last one
     - both ``resets`` runs
     - 0x8000 on the pins from the reset to edge R + 17. Then the model,
       started by the reset, is compared with every output from edge R + 2,
       through slews 0x035 to 0x002 and 0x024 to 0x001, which must take
       steps to c = 1 and c = 0 at both parities.

The lines of one run (``+test=realtime``, seed 1) show that all of these
happened:

.. code-block:: text

   187.641 us  9 falling slews followed, 9 falling steps to c = 1 and 4 to c = 0
   191.304 us  DELAY_SET written during a falling slew: 0x02E landed at D = 0x0bf, 0x073 at D = 0x06d
   192.945 us  reversal aimed at offset 0 from the step to 0x04f landed at offset 0
   194.828 us  reversal aimed at offset 1 from the step to 0x05f landed at offset 5
   196.825 us  reversal aimed at offset 1 from the step to 0x05f landed at offset 1
   234.427 us  the rising slew over the whole range takes 4079 edges at the pins
   FIGURE fall_slew_edges 4079
   270.501 us  the falling slew over the whole range takes 4079 edges at the pins
   270.501 us  falling steps followed, newest sample even: 5, 3, 173, odd: 2, 8, 167 (to c = 0, 1, 2 on)
   270.501 us  rising steps on the edge after a falling one: 1, reversals on a falling step: 1, one edge after: 1

The run with seed 2 counts 4, 4 and 169 falling steps with x[m] even and 3,
7 and 165 with x[m] odd.

Run time
--------

The sign-off command adds the wall times of the twelve runs
(``rtl_simulation_s``), and the runs should stay under 40 s in all. The new
cases lengthen each ``realtime`` run from 337 us to 432 us of simulated time,
about 11,000 edges, and each ``resets`` run by about 15 us. The other ten runs
are unchanged. Their wall times follow the load of the machine and moved by up
to 2 s between two runs of the same bench, so the totals below are mostly
load.

.. list-table::
   :header-rows: 1

   * - Runs on the release 3.0 RTL
     - Release 2.1 bench
     - Release 3.0 bench
   * - ``realtime``, simulated time of each run
     - 337 us, 338 us (tracking stops at the first falling step)
     - 432 us, 429 us
   * - All twelve runs, quieter machine
     - 31.5 s
     - 31.6 s (with one falling slew fewer than the final bench)
   * - All twelve runs, both benches at once, load average 7
     - 39.4 s
     - 41.6 s
   * - All twelve runs, final bench alone, load average 8
     -
     - 41.2 s and 46 s

On a quiet machine the runs take about 32 s, as in release 2.1. When the
machine is loaded they pass 40 s with either bench. The longest runs are
``regs``, ``far``, ``markers`` and ``workload``, none of which this release
changes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 RTL
     - Release 3.0 RTL
   * - ``bench_fall_slew_edges``
     - 5,857
     - 4,079
   * - ``bench_adc_to_dac_cycles``
     - 13
     - 13
   * - ``bench_lag_macs``, ``bench_snapshot_cycles``
     - 8, 8,192
     - 8, 8,192
   * - ``bench_update_cycles``, ``bench_dac_format_cycles``
     - 33,000, 1
     - 33,000, 1

Checks seen to fail
-------------------

The release 2.1 RTL (commit 39a2a3b), with the release 3.0 cases and this
bench, fails both ``realtime`` runs (21 checks each) and both ``resets`` runs
(14 checks each):

.. code-block:: text

    15.404 us  FAIL tests/cases/realtime_top_fall.txt: write 2, block word 0: dac_data 0xeaf7, expected 0xeab0
    29.735 us  FAIL edge 3426: dac_data 0x1f44 matches no landing of the model (model gives 0x1c29, delay 0x09f)
   195.948 us  FAIL no target reversal landed on the edge of a falling step
   FIGURE fall_slew_edges 5857
   284.371 us  FAIL the falling slew over the whole range takes 5857 edges at the pins, not 4079
   284.371 us  FAIL no falling step to coarse delay 0 was followed with the newest sample even

Because the model stopped following the path, the bench also started the
rising whole-range slew before the previous slew had ended. It measured 4,115
edges for that slew.

Changes planted in a copy of the release 3.0 delay line gave:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Tap 1 from the read register's odd half instead of the carry
     - Fails ``realtime`` and both ``resets`` runs at the first falling step
       with x[m] even and c of 1 or more
   * - Tap 1 from the even half at c = 0 with x[m] even
     - Fails the same runs at the first falling step to c = 0 at that
       alignment
   * - No rising coarse step on the edge after a falling one
     - Fails only the two ``realtime`` runs, at the reversal that lands on
       the edge of a step
   * - No staging at c = 0 on the edge of a falling step
     - Fails the memory wrapper's same-word assertion
   * - Sample count reset to 1, and the read address reset to word 0
     - Pass. Neither change shows at the pins. The first only moves the
       pairing of samples into words, consistently. The second skips the
       read of word 0 at edge 3, so x[1] is undefined in the tap line. At
       the pins x[1] reaches only taps 6 and 7 of the outputs of edges 17
       and 18. DELAY_SET resets to 0, so D is 0 there, and those taps have
       coefficient 0. Only a target that is not 0 from the first edge, as in
       the unit cases, shows this change.

Not checked
-----------

``slew_done`` is seen only through ``FLAGS``, so its edge is checked against
the unit cases' files and not at the pins. No falling step is followed in
test mode. Coverage, mutants and the netlist runs (``gatesim``) were not run
with this bench.
