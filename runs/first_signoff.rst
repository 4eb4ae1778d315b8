First sign-off runs
===================

Two whole sign-off runs were made on routed layouts of the full design, the
first on the first layout and the second after the fixes that the first one
called for. Both ran in both modes at the slow, typical and fast corners.

Run 1
-----

The first run (layout of commit 1ad9f7c) failed on the bench, which was not
finished yet, and on everything that runs the bench (coverage, mutants,
gate-level simulation, power and drop). The layout checks showed these
faults:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        32 of 36 items passed
           fail hold/func/fast_1p32V_m40C: -0.026629 ns, u_regs.mem_cancel to u_correlator.u_banks.window_state[0]
           fail hold/shift/slow_1p08V_125C: -0.50821 ns, u_bridge.acknowledge_level to u_bridge.u_acknowledge_sync.first_stage
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 61 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The shift-mode hold misses came from the clk_cfg tree, which reached the
bridge 1.1 to 1.3 ns after clk_q in shift mode, where both run from the
clk_smp pin. The clock muxes now get delay cells on their earlier input, so
every tree has the same insertion delay in both modes, and hold is repaired
in functional and shift scenes at both corners. The scan inputs got port
buffers. The NW.b1 markers lay along the east edge of both 512x16 snapshot
buffers, where rows started 1.8 um from the macro, and rows now keep 4 um
from every macro side. LVS, routing, antennas, the grid, crossings,
equivalence and the RTL comparison passed.

Run 2
-----

The second run (layout of commit ba604c4, with the bench in its working state)
passed 25 checks. It failed on these:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed
           fail branches: 87.879 % (at least 90), 522 of 594 covered
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed2, seed3: ... snapshot word 320 is not a sign-extended sample
   FAIL  mutants      1 of 2 items passed
           fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : ...' at (1453.12, 342.81) in pkda

The gate-level failure came from the bench. It checked the format of all 512
kicker snapshot words after reading only 320, so from a random start the
unread words held random data. The same run fails on the RTL from the same
random start, which confirmed it. The check now covers only the words read.
The last NW.b1 marker lay 1 um above the harmonic store, so rows now keep
4 um above and below macros as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - worst setup slack, func, slow
     - +1.565 ns
     - +1.901 ns
   * - worst hold slack, all modes and corners
     - -0.508 ns
     - +0.069 ns
   * - NW.b1 markers
     - 61
     - 1
   * - port buffers missing
     - 7
     - 0
   * - power, workload
     - not run
     - 28.4 mW
   * - static drop
     - not run
     - 0.12%, fed over every TopMetal1 pin shape

The drop of run 2 was fed over every TopMetal1 pin shape, which shows little.
Later runs feed the grid only where the chip's TopMetal2 straps are assumed
to cross the block's stripes.
