Memory access count
===================

Release 3.0's run gave 21.597 mW for the block and 1.853 mW for its delay
memory, where the memory's access energies put the accesses alone at about
3.4 mW. The sign-off power analysis gives each SRAM port's clock pin the
energy of the Liberty ``when`` condition that holds at the edge, and it takes
the probability of each condition as the product of the enable pins' duties
over the run. The wrappers drive enables together, so that product
undercounts the accesses that occur. This record counts them at each port's
own clock in the workload run, on release 3.0's build and on release 2.1's
sources, and compares the count with what the analysis's own formula gives.

Method
------

``tools/macro_trace.sh rtl`` runs the testbench's workload test with
``tests/power/macro_trace.sv`` as a second top, which dumps the clock and
enable pins of all eight memory macros. ``scripts/macro_access.py`` then takes
at every rising edge of each port's own clock pin (behind its clock gate) the
state of that port's enable pins, finds the one ``when`` condition of the
macro's typical Liberty file that the state selects, and adds its energy.
The formula column applies the analysis's own weights to the same conditions:
each enable pin's duty from the sign-off run's activity file, multiplied as if
the pins were independent, times the energy and the clock pin's rate of
rising edges.

The count ran on the RTL (15 s in the simulator). The same trace taken from
release 3.0's final netlist (37 s, the kit's cell and memory models) gave
the same count at every one of the 11 ports. The trace's enable duties equal
the sign-off activity file's to four or five digits (the delay memory's
``A_MEN`` 0.499932 against 0.499935), so the count and the analysis see the
same workload. The count spans 7,675.6 us, the sign-off activity run
7,675.2 us.

Release 3.0
-----------

Build of commit 0219652 (the release 3.0 run), sign-off power analysis
21.597 mW at the typical corner. Figures in mW.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port, clock at the pin
     - Edges
     - Writes
     - Reads
     - Formula
     - Count
     - Difference
   * - ``u_realtime.u_delay_line.u_delay_mem``
     - A, ``clk_smp``
     - 884,288
     - 442,084
     - 0
     - 0.978
     - 1.927
     - +0.949
   * - ``u_realtime.u_delay_line.u_delay_mem``
     - B, ``clk_smp``
     - 884,288
     - 0
     - 442,038
     - 0.757
     - 1.498
     - +0.740
   * - ``u_correlator.u_snapshot.u_km_buf``
     - A, ``clk_smp``
     - 884,288
     - 3,072
     - 0
     - 0.000
     - 0.009
     - +0.009
   * - ``u_correlator.u_snapshot.u_km_buf``
     - B, ``clk_half``
     - 442,084
     - 0
     - 49,472
     - 0.016
     - 0.126
     - +0.110
   * - ``u_correlator.u_snapshot.u_pu_buf``
     - A, ``clk_smp``
     - 884,288
     - 3,072
     - 0
     - 0.000
     - 0.009
     - +0.009
   * - ``u_correlator.u_snapshot.u_pu_buf``
     - B, ``clk_half``
     - 442,084
     - 0
     - 49,664
     - 0.016
     - 0.127
     - +0.111
   * - ``u_correlator.u_banks.gen_bank[0..3]``, each
     - A, ``clk_half`` behind the banks' gate
     - 115,618
     - 384
     - 15,424
     - 0.025
     - 0.084
     - +0.060
   * - ``u_analyzer.u_harm_store``
     - A, ``clk_q``
     - 221,043
     - 468
     - 0
     - 0.010
     - 0.011
     - +0.000

No edge had any other state than a write, a read or every enable low. By
instance, the analysis's figure is the formula's access part and a rest for
the other pins and leakage.

.. list-table::
   :header-rows: 1

   * - Instance
     - Analysis
     - Formula
     - Rest
     - Count
     - Corrected
   * - delay memory
     - 1.853
     - 1.735
     - 0.118
     - 3.424
     - 3.542
   * - ``u_km_buf``, ``u_pu_buf``
     - 0.017, 0.017
     - 0.016, 0.016
     - 0.001, 0.001
     - 0.136, 0.136
     - 0.136, 0.137
   * - each bank
     - 0.026
     - 0.025
     - 0.002
     - 0.084
     - 0.086
   * - harmonic store
     - 0.011
     - 0.010
     - 0.000
     - 0.011
     - 0.011

The corrected total is 21.597 + 2.167 = 23.764 mW, 0.764 mW over the goal of
23.0 mW: +1.689 mW in the delay memory, +0.239 mW in the two snapshot
buffers, +0.238 mW in the four banks.

The cause is confirmed. The formula reproduces every memory's figure up to a
rest of at most 0.118 mW for its other pins. Where the enables are driven
together, the count exceeds the formula by the expected factor: the delay
memory writes at 0.49994 of the edges, and the formula weights the write
condition by 0.4999 x 0.4999 = 0.2499, and its read port likewise. A
snapshot buffer's port B reads at 11.2% of the ``clk_half`` edges, weighted
by 0.112 squared. The banks' gated clock runs 115,618 edges, 13.7% of them
with an access, where the formula takes the enable's duty over the whole run,
0.036, as the chance at an edge. The snapshot buffers' read enable stands for
a whole ``clk_half`` period, two ``clk_smp`` edges, so each port is counted at
its own clock pin.

Release 2.1
-----------

Sources of commit 6f99f1d with its DAC format patch applied as its own
Makefile applies it, workload run on the RTL (13 s). The analysis figures
are those of release 2.1's release run, whose total of 22.568 mW equals its
recorded power table. That table has no rows by memory, so the figures by
instance come from the same run's instance table, whose delay memory figure
(3.804 mW) equals the README's of release 2.1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Analysis
     - Count, corrected
     - Difference
   * - delay memory, 2P 256x16, both enables tied high
     - 3.804
     - 3.804
     - 0.000
   * - snapshot buffers, together
     - 0.034
     - 0.273
     - +0.239
   * - banks, together
     - 0.105
     - 0.344
     - +0.238
   * - harmonic store
     - 0.011
     - 0.011
     - +0.000

Release 2.1's delay memory has constant enables, and there the formula is
exact: 2.126 and 1.635 mW on its two ports, formula and count alike. Its
corrected total is 22.568 + 0.478 = 23.046 mW, 0.046 mW over the goal that
its run record reports as met.

Not counted
-----------

Releases 2.0 (fcd033d), 1.2 (12ed6ae), 1.1 (18bd260) and 1.0 (11c0add) were
not counted. Their power figures (2.0: 22.556 mW, 1.2: 22.743 mW, 1.1:
22.685 mW, 1.0: 28.231 mW) are the uncounted analysis's. Release 2.0 has release 2.1's memories
and wrappers, so its snapshot buffers and banks most likely add the same
0.48 mW, which was not run.
