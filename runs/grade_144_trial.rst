144 MHz trial
=============

The 144 MHz grade keeps release 3.1's netlist function, outline, pins,
memories and cycle counts and runs clk_smp at 6.944 ns (clk_half 13.888 ns,
clk_q 27.776 ns, clk_cfg unchanged at 40 ns). Before any change for the
grade, release 3.1 was measured at 144 MHz in two runs, each with a build
folder and a sign-off output of its own. Both used commit 76979d3, whose
functional constraints take the clk_smp period from ``SMP_PERIOD`` and are
otherwise release 3.1's. At the default period they read exactly as before:
the timer writes the same constraints, and release 3.1 rebuilt with them gives
the same final DEF (sha256 10ff0d07...).

The sign-off command timed both layouts through ``signoff/pkda_grade_144.toml``,
which is release 3.1's configuration with a ``func_144`` mode (the same
constraint file with ``SMP_PERIOD=6.944``), its clock entries and the port
budgets in nanoseconds as at 115.2 MHz:

.. code-block:: text

   # run 1, release 3.1's routed layout
   signoff run signoff/pkda_grade_144.toml --only timing -j 4 --out OUT1     # 3 min 24 s
   # run 2, the same RTL built for 144 MHz
   make final_export SMP_PERIOD=6.944 BUILD=build/grade_144 THREADS=8        # 1 min 44 s
   signoff run signoff/pkda_grade_144.toml --only timing -j 4 \
     -D layout=../grade_144/final --out OUT2                                  # 3 min 33 s
   signoff run signoff/pkda.toml --only power -j 4 \
     -D layout=../grade_144/final --out OUT3                                  # 3 min 17 s

``signoff/pkda_grade_144.toml`` is kept at commit 7da6173 and was removed in
release 4.0, whose ``signoff/pkda.toml`` holds the ``func_144`` mode itself.

``make grade_paths_slow`` and ``grade_paths_fast`` (with ``SMP_PERIOD=6.944``
and ``SIGNOFF_OUT`` naming each run's output, so that they read the sign-off
command's own parasitics) then sorted every endpoint's worst path into
classes of check, launch and capture clock, start and end, with the worst path
of each class and its stages. The class tables below come from that script.
The four class tables are kept beside this record, as written
(grade_144_trial/run1_slow.txt, run1_fast.txt, run2_slow.txt and
run2_fast.txt, where ``OUT1`` and ``OUT2`` were folders under /var/cache). The
worst path of each class with its stages (launch clock, cells, wires, capture
clock) is in ``grade_paths_CORNER_paths.rpt`` of the build folder's checks,
about 0.5 MB a corner, and is not kept. The script's port classes read up
to 0.05 ns apart from the sign-off command's, because each session picks
the register nearest the mean clock arrival as the port budget's reference
on its own. The sign-off command's figures are quoted
wherever a check fails.

Run 1: release 3.1's layout at 144 MHz
--------------------------------------

The sign-off command's timing group failed in ``func_144`` at the slow corner
alone. Every other item passed, ``func`` and ``shift`` as in the release, and
so did the constraint checks (``sdc``, ``constrained``, ``exceptions``,
``clocks``) with the period as a variable:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 113 s
     fail setup/func_144/slow_1p08V_125C: -0.4864 ns (at least 0),
       u_correlator.u_banks.rmw_tag3[0]$_DFF_PN0_/Q to u_correlator.u_banks.low_sum[32]$_DFF_P_/D;
       18 of 9008 endpoints miss, by 2.495 ns in all
     fail output_setup/func_144/slow_1p08V_125C: -0.081596 ns (at least 0),
       u_realtime.u_interp.dac_data[15]$_DFF_PN0_/Q to dac_data[15]; 1 of 33 endpoints miss
   PASS  constrained  26 of 26 items passed, 203 s
   PASS  clocks       21 of 21 items passed, 203 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  sdc          30 of 30 items passed, 204 s

Hold at 144 MHz is release 3.1's hold, since no hold check depends on the
period: +0.040 ns at the fast corner (``pu_sample[13]`` into the delay
memory's ``A_DIN[29]``).

Run 2: the same RTL built for 144 MHz
-------------------------------------

Synthesis, placement, clock tree, repair, routing, trim and the timing ECO ran
with ``SMP_PERIOD=6.944``, so that every step timed ``func`` at 144 MHz and
``shift`` as before. Synthesis estimated the 6.94 ns clock met with 0.22 ns to
spare (33,844 cells, against 33,464 at 8.68 ns). Global routing ended with no
overflow (1,640 gcell edges over the adjusted capacity, all with free tracks;
release 3.1 had 1,023), and the flow's own estimate at global route read
-1.15 ns (TNS -4.21 ns), as expected before extraction. Detailed routing
ended with 0 violations, and the ECO stage found nothing to repair on the
extracted layout (setup +0.261 ns, hold +0.033 ns in the flow's own timing).
The sign-off command passed every timing item in ``func``, ``func_144`` and
``shift`` at both corners:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 116 s
   figures: setup_slack_ns=0.31301 hold_slack_ns=0.028349
   setup/func_144/slow_1p08V_125C         0.59395 ns  u_correlator.u_dft.minus_sine[1] to product_im[45]
   output_setup/func_144/slow_1p08V_125C  0.31301 ns  dac_data[11]
   hold/func_144/fast_1p32V_m40C          0.028349 ns u_correlator.u_banks.write_data[32] to gen_bank[2] A_DIN[32]
   setup/func/slow_1p08V_125C             1.9897 ns   scan_lockup_2/Q to u_realtime.u_interp.coef[6] SCD

.. image:: ../doc/layout_grade_144.png

The picture shows run 2's final layout. The floorplan, the macro places and
the pins are release 3.1's, and the logic sits in the same regions as in
release 3.1's picture.

Classes
-------

Worst setup slack at the slow corner in ``func_144``, in ns, with the total
negative slack and the failing endpoints where a class fails. Classes not
listed keep more than 4 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1, release 3.1
     - Run 2, built for 144 MHz
   * - clk_smp register to register (interpolator product to pair sum)
     - -0.122 (TNS -0.533, 11 endpoints)
     - +0.693
   * - clk_half register to register (bank read-modify-write tag to low sum)
     - -0.484 (TNS -1.966, 7 endpoints)
     - +0.594
   * - DAC outputs against 4.3 ns (sign-off's figure)
     - -0.082 (1 endpoint)
     - +0.313
   * - ADC inputs against 3.5 ns
     - +1.706
     - +1.600
   * - delay memory read into the read register (clk_smp)
     - +0.828
     - +0.695
   * - lockup latch to scan data pin, half a clk_smp period
     - +1.241
     - +1.174
   * - clk_q into clk_half
     - +2.026
     - +1.501
   * - clk_half into clk_smp
     - +2.913
     - +2.745
   * - clk_q into clk_smp
     - +4.483
     - +4.421
   * - clock gate enables, clk_smp
     - +3.881
     - +3.850
   * - snapshot buffer read into the banks (clk_half)
     - +4.574
     - +3.862
   * - reset recovery, clk_smp
     - +1.355
     - +1.800
   * - rst_smp_n to its synchronizers, bounded to one clk_smp period
     - +6.048
     - +5.814
   * - register port, clk_cfg to clk_q, bounded to half a clk_q period
     - +8.280
     - +8.568
   * - register port, clk_q to clk_cfg, bounded the same way
     - +11.602
     - +11.909
   * - register port inputs and outputs against 20 ns
     - +15.817 / +17.456
     - +15.003 / +17.365

Worst hold slack at the fast corner, in ns (both modes alike):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1
     - Run 2
   * - into the bank memories' ``A_DIN`` (clk_half)
     - +0.042
     - +0.028
   * - into the delay memory's ``A_DIN`` (clk_smp)
     - +0.040
     - +0.058
   * - into the harmonic store's ``A_DIN`` (clk_q)
     - +0.094
     - +0.074
   * - ADC inputs
     - +0.082
     - +0.066
   * - register to register, worst over the clocks
     - +0.079
     - +0.086
   * - DAC outputs
     - +0.341
     - +0.435

Worst paths
-----------

Run 1's clk_half miss is a placement and sizing fault, not logic depth. A
``buf_1`` inserted by repair drives 0.254 pF of wire, and the NAND2 behind it
sees a 1.6 ns slew:

.. code-block:: text

   Startpoint: u_correlator.u_banks.rmw_tag3[0]$_DFF_PN0_ (clk_half)
     Fanout  Cap    Slew   Delay   Time
        4   0.023  0.166  0.453  3.323 ^ rmw_tag3[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        6   0.130  0.669  0.594  3.919 v _40991_/Y (sg13g2_inv_1)
        8   0.039  0.214  0.472  4.397 v _40992_/X (sg13g2_and2_1)
        1   0.254  1.598  1.239  5.993 ^ rebuffer5619/X (sg13g2_buf_1)
        2   0.077  1.002  1.328  7.438 v _41063_/Y (sg13g2_nand2_1)
   ...
                                   -0.484   slack (VIOLATED)

Run 1's clk_smp miss is the pair sum's ripple carry, mapped for 8.68 ns: 28
AOI and OAI stages from ``product[5][1]`` to ``pair[2][27]`` (3.27 ns to
9.30 ns, required 9.18 ns). Run 2's synthesis at 6.944 ns maps it faster, and
its worst clk_smp path moved to ``staged_now`` into ``partial_high``.

Run 1's DAC miss is the offset-binary code's XNOR driving the wire to the
east edge:

.. code-block:: text

   2.825 ^ u_realtime.u_interp.dac_data[15]$_DFF_PN0_/CLK
   3.306 ^ dac_data[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      29.6 fF
   4.682 ^ _29674_/Y (sg13g2_xnor2_1)                      129.2 fF, slew 1.656
   5.123 ^ hold7719/X (sg13g2_buf_1)
   5.345 ^ output81/X (sg13g2_buf_1)
   5.346 ^ dac_data[15] (out)      required 5.264 (period 6.944, output delay 4.3,
                                   uncertainty 0.209, reference at 2.829)
                                   -0.0816 slack (VIOLATED)

Utilization and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Run 2
   * - Cells after synthesis
     - 33,464
     - 33,844
   * - Cells at placement, spares included
     - 39,618 (793 spares)
     - 40,083 (780 spares)
   * - Utilization at placement without / with the spares
     - 51.75% / 52.68%
     - 51.99% / 52.90%
   * - Power at 115.2 MHz, counted, workload run (``power_mw``)
     - 22.196 mW
     - 22.394 mW
   * - Power at 144 MHz, derived
     - 27.72 mW
     - 27.97 mW

Both utilizations lie inside the band of 50.5% to 53.5% (``make
utilization``, on the placed design with the spares and scan chains). Power at 144 MHz was not analysed: it is derived from the
workload analysis at 115.2 MHz, since the work per clk_smp cycle is the same
at both grades. Everything but leakage (0.009 mW) and the clk_cfg domain
(0.096 mW in run 2's power table) is multiplied by 1.25. Run 2's 27.97 mW is
inside the 28.75 mW that 199.7 pJ a clk_smp cycle allows at 144 MHz, and its
22.394 mW at 115.2 MHz stays under the goal of 23.0 mW.

Estimates that the trial replaces
---------------------------------

The plan estimated the interpolator at about -0.12 ns, the banks' read,
modify and write at about -0.48 ns and the delay memory's read at +0.83 ns,
which run 1 confirms (-0.122, -0.484, +0.828). Its port margins were the
115.2 MHz slack not moved by the period. The DAC outputs keep -0.08 ns, not
about 1.4 ns, and the ADC inputs +1.71 ns, not about 2.8 ns.

Fix plan
--------

No class needs a change of the RTL. Run 2 shows that synthesis, placement,
the clock tree and repair aimed at 6.944 ns close every class with release
3.1's RTL, floorplan and pins. The closure therefore builds the layout for
``func_144`` and times ``func`` and ``shift`` beside it, as run 2 did.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Gain (run 1 to run 2)
   * - Interpolator pair sum (clk_smp)
     - Synthesis at 6.944 ns maps the ripple carry faster. If a later change
       takes the margin, the pair sum can be split over the two existing
       stages of the pair register without moving the latency.
     - +0.82 ns
   * - Banks' read, modify and write (clk_half)
     - Repair at 6.944 ns sizes and places the fanout of ``rmw_tag3``
       instead of a ``buf_1`` on a long wire.
     - +1.08 ns
   * - DAC outputs
     - Placement and repair at 6.944 ns keep the XNOR and output buffers
       near the east pins. The pin registers can also be clocked up to
       0.3 ns early within the sign-off command's allowance for port
       registers, which run 2 did not need.
     - +0.39 ns
   * - Hold, memory inputs
     - Keep the SRAM hold margin and repair hold in every mode. Run 2 has
       +0.028 ns at the banks' ``A_DIN``.
     - -0.014 ns
   * - Power at 115.2 MHz
     - None needed. The faster mapping and sizing cost 0.198 mW.
     - 0.804 to 0.606 mW under the goal

The hard parts are not setup. Run 2's hold slack of +0.028 ns at the fast
corner, on a bank's write data, leaves little room for the extra hold and
crossing repair of a third mode, and every resized cell moves it. The
utilization with the spares rose by 0.22 points to 52.90%, 0.6 points under
the band's top. The power margin at 115.2 MHz fell by a quarter, to
0.606 mW. Nothing in this trial ran the bench, gate-level simulation, the
crossing check, DRC, LVS or the drop analysis on run 2's layout.
