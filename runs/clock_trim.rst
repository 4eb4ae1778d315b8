Clock trim on the routed layout
===============================

The sign-off pass left the pin-fed trees short of the 2.7 ns insertion delay
that the chip balances the ADC capture and DAC blocks to, and the clock aim
trial showed that a new aim on placement estimates does not fix it: the routed
trees differ from the estimates by up to 0.08 ns, one tree early and another
late. Both runs below started from the routed database of the sign-off pass
(commit 9e4a980, same netlist and placement) and were judged by ``signoff run
signoff/pkda.toml --only timing`` and by the clock report on sign-off's own
extraction.

Routed trim (kept)
------------------

A new layout step, ``flow/trim.tcl`` (``7_trim``, between routing and the ECO
step), extracts the routed wires, measures each tree's mean insertion delay at
the slow corner over every register and SRAM clock pin, and changes the root
chain of delay cells that the tree step placed behind each tree's head cell.
Each change is one swap of a chain cell's master, one new delay cell behind the
head cell, or a pair of these, whichever brings the mean nearest the aim. The
pin-fed trees aim at 2.7 ns and the divided trees at clk_smp's trimmed mean.
The step legalizes only the changed cells, reroutes only their nets and the
nets that a trial swap left without wires, extracts again and repeats, in up
to four rounds. Commit 78befbe added the step and 6aa8bf7 the rerouting of
nets unwired by trials; both give the same layout.

.. code-block:: text

   trim: before clk_smp     1217   2.504   2.558   2.583
   trim: before clk_half    1813   2.531   2.605   2.725
   trim: before clk_q       1094   2.500   2.532   2.561
   trim: before clk_cfg       51   2.671   2.675   2.682
   trim: round 1, 6 new or resized cells
   trim: round 2, 5 new or resized cells
   trim: round 3, 2 new or resized cells
   trim: round 4, 0 new or resized cells
   trim: after  clk_smp     1217   2.642   2.696   2.722
   trim: after  clk_half    1813   2.632   2.706   2.826
   trim: after  clk_q       1094   2.669   2.701   2.729
   trim: after  clk_cfg       51   2.697   2.701   2.708

The layout tool's extraction gives the nets about 8% more capacitance than
sign-off's (same rules file, all 41,398 nets of the two files compared), so on
sign-off's extraction each mean lands 0.01 to 0.02 ns earlier than the trim
measured. The ECO step found nothing to repair. ``--only timing`` passed all
eight timing checks.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's extraction
     - Sign-off pass
     - Routed trim
   * - clk_smp sinks, slow (min / mean / max)
     - 2.493 / 2.547 / 2.573 ns
     - 2.630 / 2.684 / 2.710 ns
   * - clk_cfg sinks, slow
     - 2.664 / 2.668 / 2.675 ns
     - 2.689 / 2.693 / 2.700 ns
   * - clk_half sinks, slow
     - 2.512 / 2.585 / 2.704 ns
     - 2.612 / 2.685 / 2.803 ns
   * - clk_q sinks, slow
     - 2.483 / 2.516 / 2.543 ns
     - 2.653 / 2.685 / 2.713 ns
   * - clk_smp / clk_cfg sinks, fast (mean)
     - 1.068 / 1.139 ns
     - 1.107 / 1.148 ns
   * - worst crossing skew, derated, slow / fast
     - 0.433 / 0.194 ns
     - 0.376 / 0.164 ns
   * - setup func slow / hold fast (sign-off)
     - +1.323 / +0.053 ns
     - +1.323 / +0.031 ns

The clk_half spread of 0.19 ns is unchanged. Its latest sinks stay in the bank
channels, where routing adds most to the estimates, and the trim moves whole
trees only. The spread stays inside the 0.6 ns domain limit, and equal means
brought the clk_half to clk_q crossing skew down from 0.43 to 0.37 ns.

Tree aim of 2.7 ns on placement estimates (dropped)
---------------------------------------------------

A second build aimed the tree step at 2.7 ns for clk_smp and clk_cfg and at
clk_smp's estimated latency for the divided trees, and then ran the same
trim. The routed trees moved far from the estimates: clk_smp came out at
2.556 ns against 2.715 ns estimated, and clk_half at 2.807 ns against
2.736 ns. The trim raised clk_smp to 2.703 ns, but it could take only
0.03 ns out of clk_half (2.776 ns), since the chain held two delay cells and
the fastest masters still left it late. This build also showed that a swap
tried and undone in the last round left a net without wires, which the ECO
step's extraction refused (RCX-0577); commit 6aa8bf7 routes such nets in
every round. The tree step therefore keeps its 2.6 ns aim, so that every
routed tree comes out early and the trim only adds delay in fine steps.

.. list-table::
   :header-rows: 1

   * - Mean after routing, layout tool's extraction
     - Aim 2.6 ns (kept)
     - Aim 2.7 ns (dropped)
   * - clk_smp before / after trim
     - 2.558 / 2.696 ns
     - 2.556 / 2.703 ns
   * - clk_half before / after trim
     - 2.605 / 2.706 ns
     - 2.807 / 2.776 ns
   * - clk_q before / after trim
     - 2.532 / 2.701 ns
     - 2.624 / 2.709 ns
   * - clk_cfg before / after trim
     - 2.675 / 2.701 ns
     - 2.774 / 2.695 ns

Not run on these builds: DRC, LVS, power and drop, the bench on the netlists
and the scan shift. The closing sign-off run covers them.
