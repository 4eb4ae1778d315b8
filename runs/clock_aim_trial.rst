Clock aim trial
===============

The sign-off pass leaves the pin-fed clocks short of the 2.7 ns insertion
delay that the chip balances the ADC capture and DAC blocks against (clk_smp
2.49 to 2.57 ns, clk_cfg 2.66 to 2.68 ns). This trial raised the aim of the
clk_smp and clk_cfg trees from 2.6 to 2.66 ns and kept the divided trees at
2.6 ns, on commit d101cd8 in a build folder of its own.

The trees came out at placement as aimed (clk_smp 2.634 ns, clk_cfg
2.667 ns), but on sign-off's parasitics after routing the clk_smp sinks fell
to 2.45 to 2.53 ns while clk_half's rose to 2.60 to 2.77 ns. The worst skew
between launch and capture clocks then broke the limit:

.. code-block:: text

   clk_half  clk_q           169       110    3144  -0.513
   clock_report: MISS clk_half to clk_q skew -0.513 ns over 0.5 ns (derated)
   clk_q     clk_half        169        45    1896   0.517

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off pass
     - Trial
   * - clk_smp sinks, slow
     - 2.49 to 2.57 ns
     - 2.45 to 2.53 ns
   * - clk_cfg sinks, slow
     - 2.66 to 2.68 ns
     - 2.73 ns
   * - clk_half sinks, slow
     - 2.51 to 2.70 ns
     - 2.60 to 2.77 ns
   * - worst crossing skew, derated
     - 0.43 ns
     - 0.52 ns
   * - setup / hold, func
     - +1.323 / +0.053 ns
     - +1.364 / +0.035 ns

The aim alone does not move a tree's routed latency predictably, since the
routed trees differ from the placement estimates by up to 0.08 ns each and
the divided trees moved with the clk_smp trunk. The trial was dropped. A fix
needs a latency trim on the routed trees, one delay cell at a time with
sign-off's parasitics, in the ECO stage. In this build the ECO stage repaired
two slew misses on the routed database (5 new or resized cells, 8 nets
rerouted), the first time it acted on a real miss.
