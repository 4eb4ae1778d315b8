Clock gating for power recovery
===============================

Release 1.0 drew 28.231 mW on sign-off's workload run at the typical corner.
Release 1.1 aims at 23.0 mW with the same targets met. Each step below was
built from synthesis to the finished layout with ``make gds`` at 8 threads and
judged by sign-off's power check on its own extraction (``signoff run
signoff/pkda.toml --only power``, or the whole run where named) and by the
clock reports. Power is split by unit and by clock with ``make power_table``.

Unit gates (commit 6d964d4)
---------------------------

Seven gates in the RTL (lag MACs, DFT, banks, snapshot capture, CORDIC,
divider, fit) took 1,823 data-path bits off the free clocks. Each drives a
subtree of its own, fed from its clock's head. The whole sign-off run on this
layout passed every check that it finished (all but the DRC deck, stopped
for the next step) and gave 23.877 mW, 4.35 mW under release 1.0 but 0.88 mW
over the goal.

.. code-block:: text

   unit                       registers  flops  memories clock tree other logic    total
   u_correlator.u_lag_mac         0.461    759     0.000      0.310       0.110    0.881
   u_correlator.u_banks           0.466    477     0.384      0.384       0.016    1.251
   u_correlator.u_dft             0.526    548     0.000      0.384       0.260    1.170
   u_analyzer                     0.671    695     0.011      0.397       0.005    1.084
   u_regs                         0.254    208     0.000      0.121       0.001    0.376
   total                         10.722   4178     4.236      4.392       4.527   23.877

The per-register table showed where the rest went: 923 flops with enables
outside the gates, in the analyzer, the register file and the gated units'
results and counters, drew 1.37 mW, and the four bank SRAMs 0.38 mW with
their clocks running. Synthesis was meant to gate the enable groups, but its
tool takes no enable in this design, since every clear passes the reset
synchronizers' test-mode bypass (SEQ-011, tools/README.rst).

Load gates as leaves (commit 108d2d3)
-------------------------------------

22 load gates in the RTL took the enable groups of 16 bits or more (616
bits), each gate's enable being its registers' load condition, and the bank
SRAMs moved to the banks' gated clock. The layout treated the load gates as
leaves of their clock's tree and lifted each one up the tree. Power fell to
22.372 mW, but the clock report failed: the nets above several gates were
full, so their registers landed up to 0.37 ns late (``clk_q`` skew 0.622 ns,
crossing skew 0.537 and 0.674 ns derated). The register file's read-data gate
also took ``mem_ack``, a ``clk_half`` register, into its enable, which made a
gating check a crossing path. Commit 419a796 keeps the gate open while a
memory read waits instead.

Load gates with subtrees of their own (commit 728ed2e)
------------------------------------------------------

Every gate of the RTL then drove a subtree with a root chain of its own. With
a feed buffer per gate beside the head, the ``clk_q`` multiplexer drove 22
pins (fanout limit 8, sign-off's electrical check failed) and the feeds
across the die cost about 0.5 mW (22.927 mW). The load gates' feed buffers
now stand beside their gates, and one shared buffer beside each head drives
them through a tree of its own. Sign-off's slack, clocks, electrical and
power checks pass, and so do both clock reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Power (mW)
     - Clock reports
     - Note
   * - release 1.0
     - 11c0add
     - 28.231
     - pass
     -
   * - unit gates
     - 6d964d4
     - 23.877
     - pass
     - over the goal
   * - load gates as leaves
     - 108d2d3
     - 22.372
     - fail
     - gated registers up to 0.37 ns late
   * - load gates, feed per gate
     - working tree
     - 22.927
     - fail
     - fanout 22 at the ``clk_q`` head, one sink 0.003 ns over 2.8 ns
   * - load gates, shared feed
     - 728ed2e
     - 22.639
     - pass
     - kept

The release 1.1 record gives the figures of the release build.
