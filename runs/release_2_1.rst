Release 2.1
===========

Release 2.1 drives the kicker DAC in offset binary, the code that the chip's
DAC takes, with ``CONTROL`` bit 3 (``DAC_TWOS``) selecting release 2.0's
two's complement. It is a metal-only ECO on the routed layout of release 2.0
(commit fcd033d), made from the spare cells that release 2.0 placed: no cell
is added, removed, moved or resized, and Metal5 and above are those of
release 2.0. The release commit is 6f99f1d. In a fresh clone of it, with an
empty build folder, these ran one after the other on the same build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"           # 31 min 13 s
   signoff run signoff/pkda_dac_format.toml --release -j 8          # 15 min 12 s
   make check_fail THREADS=4                                       # 6 min 4 s

``make signoff`` rebuilt release 2.0 from its unchanged sources, applied
``eco/dac_format.patch`` to a copy of the sources, synthesized the patched
RTL, ran the ECO stage on release 2.0's final database, streamed the ECO's
GDS, wrote and read back its hand-off views, ran the sign-off command on
``signoff/pkda_dac_format.toml`` and then every own check. Every check
passed in that one run:

.. code-block:: text

   make signoff, sign-off command:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 98 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  clocks       13 of 13 items passed, 334 s
   PASS  lvs          13 of 13 items passed, 366 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS pkda_dac_format: 30 passed; not applicable: rebuilt, levels, faults, record

   make signoff, own checks:
   clock_report_slow: PASS (clock_report: PASS at the slow corner)
   clock_report_fast: PASS (clock_report: PASS at the fast corner)
   views_check: PASS (views_check: PASS)
   abstract_equal: PASS (abstract_equal: PASS, build/pkda/dac_format/views/pkda.lef equals build/pkda/views/pkda.lef besides its comment lines)
   utilization: PASS (utilization: PASS)
   layout_rules: PASS (layout_rules: PASS)
   scan_shift: PASS (scan_shift: PASS)
   xcheck_rtl: PASS (xcheck: PASS (rtl))
   xcheck_netlist: PASS (xcheck: PASS (netlist))
   clock_phase_rtl: PASS (clock_phase: PASS (rtl))
   clock_phase_netlist: PASS (clock_phase: PASS (netlist))
   flow_check: PASS (check_floorplan: all checks passed)
   analysis: PASS (analysis: PASS, all 17 cases)
   docs: PASS (docs: PASS, 11 documents in build/pkda/docs)
   power_table: PASS (power_table: PASS, 22.568 mW in 14 groups, 0.35% not attributed)
   equivalence: PASS
   spare_distance: PASS (spare_distance: PASS farthest 145.7 um, limit 150 um)
   spare_distance_eco: PASS (spare_distance: PASS farthest 259.3 um, reported without a limit)
   mask_compare: PASS (gds_layers: PASS, 6 layers differ (Metal2, Via1, Via2, Metal3, Via3, Metal4), all of them allowed)

``signoff run signoff/pkda_dac_format.toml --release`` on the same build
compared the 19 recorded figures with runs/signoff.csv and passed the
release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 153 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  clocks       13 of 13 items passed, 503 s
   PASS  drc          3 of 3 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pkda_dac_format: 31 passed; not applicable: rebuilt, levels, faults

``make check_fail`` ended with ``check_fail: 35 passed, 0 failed``. Its new
cases fail by their own verdicts: a used spare left on the spare list and a
used flop missing from the table, in the clock report, the power table, the
spare distance and the equivalence job; an abstract with a moved pin; a GDS
with a Metal5 box added; the ECO stage's comparison on a net list without
``dac_twos``, on a DEF with one Metal5 wire of a signal net moved, and on a
used-spare table with one place moved; and the stage itself on a forced
scan enable net of the wrong polarity (``scan_en_0_219``, three inverters).

The record check compared nothing in the ``make signoff`` run, because
``--record`` wrote the 19 figures of ``pkda_dac_format`` into
runs/signoff.csv, which is committed after the release commit. The rows of
``pkda`` (release 2.0) stay.

The base
--------

The sign-off command was not run on ``signoff/pkda.toml`` in this build. Its
sources are release 2.0's: ``rtl/`` and ``constraints/`` are in the lock,
which passed, and the layout scripts of the base steps are unchanged since
fcd033d. Only ``tools/tools.mk``, an input of every base step, changed, and
it gives the base steps the same commands. The base's ``final.def`` and
``final.v`` in this build have the same SHA-256 sums as release 2.0's
(24e923e9... and 29012a9a...), so the layout that the ECO starts from is
release 2.0's, which signed off on that configuration.

The ECO
-------

The patch adds ``DAC_TWOS`` to the register file (reset 0, written with
every ``CONTROL`` write, read back as bit 3), a ``clk_smp`` register that
takes a copy of it, and the gate ``dac_data[15] = dac_word[15] XNOR
dac_twos_smp`` after the output register. The ECO stage
(``flow/eco_dac_format.tcl``) built that from ten spares:

.. list-table::
   :header-rows: 1

   * - Instance
     - Type
     - Cluster
     - Place (um)
     - Role
   * - ``spare_c32_sdfrbpq_1``
     - ``sdfrbpq_1``
     - 32
     - 1006.08, 517.86
     - ``CONTROL.DAC_TWOS`` register, ``clk_q``
   * - ``spare_c32_mux2_2``
     - ``mux2_2``
     - 32
     - 1011.84, 514.08
     - write multiplexer (``CONTROL`` write strobe, write data bit 3)
   * - ``spare_c32_nand2_1``
     - ``nand2_1``
     - 32
     - 1009.92, 514.08
     - read term (address 0x02 and the bit)
   * - ``spare_c32_nand2b_1``
     - ``nand2b_1``
     - 32
     - 1016.64, 521.64
     - read data bit 3, OR of the read term
   * - ``spare_c33_inv_2``
     - ``inv_2``
     - 33
     - 1013.76, 306.18
     - repeater, first inverter
   * - ``spare_c33_inv_1``
     - ``inv_1``
     - 33
     - 1012.32, 306.18
     - repeater, second inverter
   * - ``spare_c34_sdfrbpq_1``
     - ``sdfrbpq_1``
     - 34
     - 1006.08, 226.80
     - copy of the bit in ``clk_smp``
   * - ``spare_c34_inv_2``
     - ``inv_2``
     - 34
     - 1013.76, 234.36
     - repeater, first inverter
   * - ``spare_c49_inv_2``
     - ``inv_2``
     - 49
     - 1370.40, 204.12
     - repeater, second inverter
   * - ``spare_c57_xnor2_1``
     - ``xnor2_1``
     - 57
     - 1588.32, 154.98
     - format gate of ``dac_data[15]``

The ``clk_q`` register hangs on the ungated ``clk_q`` leaf
``clknet_leaf_60__00459_`` (four loads before, five after), its reset on
``net4274`` of the ``rst_q_n`` tree and its scan enable on
``scan_en_0_205`` (seven loads each before, eight after), and it sits in
chain 6 between ``u_regs.window_shift[1]`` and ``u_regs.mem_addr[1]`` of the
same leaf. The ``clk_smp`` copy hangs on ``clknet_leaf_292_clk_smp_tree4504``
(three loads before), reset ``net4051`` of the ``rst_smp_n`` tree (seven),
scan enable ``scan_en_0_294`` (five), in chain 0 between
``u_realtime.u_delay_line.target[6]`` and ``target[7]`` of the same leaf. The
stage traced each reset and scan enable net to its root through buffers and
inverters, and no driver needed a spare buffer.

The stage routed the 31 nets of the fix on Metal2 to Metal4 with every other
net held as special wiring, and spliced the routes into the base. Two nets
of the fix carry Metal5 wiring in the base, ``net81`` (the output register's
word to the port) and ``u_bridge.hold_wdata[3]`` (the write data). Both keep
it: the wiring that served only ``output81/A``, and only ``_30455_/B1``, was
cut back to its Via3 under the kept Metal4 landing, and the new pins (with
``_30455_/B1``) were routed to that via. The stage's own checks on the
result:

.. code-block:: text

   eco_dac_format: 0 antenna violations after routing
   eco_dac_format: 0 routing violations, and 1 at landings under cut vias
   eco_dac_format: 0 routing violations on the final layout
   eco_dac_format: 0 inputs of remaining spares off their ties
   eco_dac_format: compare: cells added 0, removed 0, resized 0, moved 0
   eco_dac_format: compare: 10 used spares checked against build/pkda/dac_format/used_spares.tsv
   eco_dac_format: compare: supply wiring equal
   eco_dac_format: compare: nets rerouted 31, reconnected 31, new 10, frozen-layer wiring changed 0
   eco_dac_format: compare: PASS, every changed net is one of the 31 ECO nets, no cell changed, and Metal5 and above are as in the base

The one violation in the scratch route is the minimum area of ``net81``'s
held landing while its cut via is out; the final layout, with the via put
back, has none. Sign-off's ``[frozen]`` check gave cells added, removed,
resized and moved 0 and ``nets_rerouted`` 31, with the two flops under its
exceptions as new sinks of the clock trees.

Every span of the fix is within its input's antenna length (200 times its
gate area over a 0.2 um wire) but one: the format gate's output to the port
buffer, 118.2 um against 109.2 um for ``output81/A``. The router's antenna
check, which counts the driver's diffusion as the technology LEF does, and
sign-off's antenna check pass it (Design review, E2). The spans from the
register to the repeaters are 211.9, 386.9 and 268.0 um against 483.6, 483.6
and 434.2 um.

Masks
-----

``make mask_compare`` compared the two GDS files layer by layer over the
whole hierarchy. Six masks differ; Metal1 is not among them, because every
new connection reaches its cell's Metal1 pin through Via1:

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing shapes
     - Differing area (um2)
   * - Metal2 (10/0)
     - 987
     - 72.560
   * - Via1 (19/0)
     - 122
     - 1.462
   * - Via2 (29/0)
     - 455
     - 6.042
   * - Metal3 (30/0)
     - 819
     - 380.531
   * - Via3 (49/0)
     - 226
     - 4.114
   * - Metal4 (50/0)
     - 311
     - 252.454

Every other layer in either file, Metal5, Via4, TopVia1, TopMetal1 and the
base layers among them, has no differing shape.

Cause and fix
-------------

The first form of the ECO drove the format gate from the ``clk_q`` register
itself, through a buffer and two inverters. It met timing (+1.63 ns at
``dac_data[15]``, slow corner, in the stage's own timing) and sign-off's
logic, timing and layout groups, but ``views_check`` missed by 0.064 ns at
the fast corner:

.. code-block:: text

   views_check: MISS fast output max dac_data[15] (clk_smp): model 1.9645, block 2.0284, off -0.0638 ns, over 0.05

The hand-off model carries the output register's path to ``dac_data[15]``
but not the one that the divided clock ``clk_q`` launches, which was 0.063 ns
later at the fast corner and 0.02 ns later at the slow one. Dropping the
buffer made the path slower, not faster. The bit now passes a ``clk_smp``
register beside the output registers, so every path to the pins starts at a
``clk_smp`` register, and the model gives ``dac_data[15]`` within 0.007 ns:

.. code-block:: text

   views_check: slow output max dac_data[15] (clk_smp): model 5.0499, block 5.0435, off +0.0063 ns
   views_check: fast output max dac_data[15] (clk_smp): model 1.9646, block 1.9610, off +0.0035 ns

This adds one ``clk_smp`` cycle between the writing ``clk_q`` edge and the
first word in the new format (Interface, DAC output format), and it moved
the bench's count from 0 to 1. The independent reading of the ECO plan
(Design review, E1 to E6) had already moved the repeaters south of the
harmonic store's memory.

An edit of the stage's span report had dropped its write of the final
database, so a build folder that held one from an earlier run used that one;
the first fresh-clone run of the release stopped at the stage's comparison
with the base for want of the file. The stage now writes the database before
it compares and clears its outputs at its start (commit 6f99f1d), and the run
above is the second one.

Against release 2.0
-------------------

The 2.0 figures come from runs/release_2_0.rst. Slack, power and drop are
the sign-off command's; insertion delay, skew and crossing skew come from
the clock reports on sign-off's parasitics, and the gating checks from
``make worst_paths_slow`` and ``_fast`` on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup slack, func, slow / typical / fast
     - +1.391 / +2.830 / +3.166 ns
     - +1.391 / +2.830 / +3.166 ns
   * - hold slack, func, slow / typical / fast
     - +0.185 / +0.100 / +0.042 ns
     - +0.185 / +0.100 / +0.042 ns
   * - setup and hold slack, shift, slow / fast
     - setup +19.298 / +21.932 ns, hold +0.212 / +0.077 ns
     - setup +19.298 / +21.932 ns, hold +0.212 / +0.077 ns
   * - worst gating check, setup (slow) / hold (fast)
     - +4.793 (clk_smp) / +0.394 ns (clk_q)
     - +4.793 (clk_smp) / +0.392 ns (clk_q)
   * - clk_smp insertion, slow, min / mean / max
     - 2.643 / 2.705 / 2.731 ns
     - 2.643 / 2.705 / 2.767 ns
   * - clk_cfg insertion, slow
     - 2.716 / 2.719 / 2.723 ns
     - 2.716 / 2.719 / 2.723 ns
   * - clk_half insertion, slow
     - 2.645 / 2.709 / 2.755 ns
     - 2.645 / 2.709 / 2.755 ns
   * - clk_q insertion, slow
     - 2.663 / 2.707 / 2.742 ns
     - 2.666 / 2.708 / 2.745 ns
   * - insertion, fast, clk_smp / clk_half / clk_q / clk_cfg, min / mean / max
     - 1.100 / 1.125 / 1.137, 1.115 / 1.139 / 1.189, 1.107 / 1.134 / 1.157,
       1.167 / 1.169 / 1.172 ns
     - 1.100 / 1.125 / 1.146, 1.115 / 1.139 / 1.189, 1.109 / 1.134 / 1.156,
       1.167 / 1.169 / 1.172 ns
   * - skew within a domain, slow / fast (worst clock)
     - 0.110 / 0.074 ns (clk_half)
     - 0.124 (clk_smp) / 0.074 ns (clk_half)
   * - worst derated crossing skew, slow / fast
     - 0.301 (clk_q to clk_half) / 0.171 ns (clk_q to clk_half)
     - 0.343 (clk_q to clk_smp) / 0.171 ns (clk_q to clk_half)
   * - power, typical corner, workload run
     - 22.556 mW, 4.264 mW of it in clock trees
     - 22.568 mW, 4.269 mW of it in clock trees
   * - static drop
     - 1.75 mV (VSS, 0.15%), 1.57 mV (VDD, 0.13%)
     - 1.75 mV (VSS, 0.15%), 1.57 mV (VDD, 0.13%)
   * - cells
     - 31,236 logic, 33,262 synthesized, 41,812 placed with the spares
     - the same placed cells; 10 spares now logic, 757 left on the list;
       the patched RTL synthesizes to 33,195 cells
   * - scan chains
     - 8 chains of 521 to 522 flops, 35 lockup latches
     - 8 chains of 521 to 523 flops (chains 0 and 6 one longer), 35 lockup
       latches
   * - farthest functional cell from a spare of each type
     - 145.7 um (placed design, limit 150 um)
     - 145.7 um on release 2.0's placed design; 259.3 um to a remaining
       spare on the ECO's layout, reported without a limit
   * - coverage
     - 98.3% of lines, 97.3% of branches
     - 98.3% of lines, 97.3% of branches
   * - mutants, sign-off draw
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - hand-drawn mutants of the new logic
     - (42 of 45 step-limit mutants)
     - 21 of 23 caught, no survivor, 2 that no input can show
       (runs/dac_format_mutants.rst)

The worst paths of the block are release 2.0's: the ECO touches none of
them. The slowest ``clk_smp`` sink is now the ``clk_smp`` copy of the bit,
at the end of a 120 um branch of its leaf, 2.767 ns at the slow corner,
within the 2.6 to 2.8 ns of the Clocks and resets chapter. The worst derated
crossing skew, 0.343 ns against 0.5 ns, is on the new path from the
``clk_q`` register to its ``clk_smp`` copy.

Paths through the new logic
---------------------------

From the ECO stage's own timing on its extraction (both modes, slow and fast):

.. code-block:: text

   worst max path through the format gate's B input, func slow:  spare_c34_sdfrbpq_1 -> dac_data[15]       +1.977 ns
   worst max path through the format gate's output, func slow:   u_interp.dac_data[15] -> dac_data[15]     +1.889 ns
   worst min path through the format gate's output, func fast:   u_interp.dac_data[15] -> dac_data[15]     +0.568 ns
   worst max path through DAC_TWOS, func slow:                   spare_c32_sdfrbpq_1 -> access_rdata[3]    +31.879 ns
   worst max path through the read term, func slow:              hold_addr[4] -> access_rdata[3]           +13.196 ns
   worst min path through the write multiplexer, func fast:      spare_c32_sdfrbpq_1 -> spare_c32_sdfrbpq_1 +0.346 ns
   worst min path through DAC_TWOS, shift fast:                  spare_c32_sdfrbpq_1 -> spare_c34_sdfrbpq_1 +0.230 ns

The path from the ``clk_smp`` copy to ``dac_data[15]`` runs about 650 um
through two inverters and the format gate and keeps +1.977 ns of the 4.119 ns
that the output delay leaves after the mean ``clk_smp`` arrival. The shift
paths of both new hops hold at the fast corner without a delay cell.

.. image:: ../doc/layout_dac_format.png
   :width: 100%

The picture (``make eco_picture``) shows the final layout's cells in grey,
the SRAMs in blue, the ten used spares in red and the 31 nets of the fix in
blue lines.

Hand-off views
--------------

``make eco_views`` wrote the views from the ECO's database, and
``views_check`` read them back. The abstract equals release 2.0's line by
line but for its comment lines, which name the layout it was read from
(``abstract_equal``). The models give ``dac_data[15]`` a path from the
``clk_smp`` copy through the format gate; every figure of both models lies
within 0.05 ns of the block's timing. The chain file lists chains 0 and 6
with one more flop each.

CI
--

``.ci/run`` on a fresh clone, with an empty home folder, runs the lock,
design, bench, coverage and mutants checks on
``signoff/pkda_dac_format.toml`` (the patched copy), the same group on
``signoff/pkda.toml`` (release 2.0's sources), and on release 2.0's design
the flow through placement with the spares and chains, the equivalence proof
of the placed netlist, the early sign-off, sign-off's placement checks and
the floorplan check. On a clone of ca341aa, without release 2.0's function
group, it ended with ``ci: 6 passed, 0 failed`` in 7 min 11 s, and that group
alone took 5 min 28 s. With the group added (d25ff4f), a clone of that commit
ended with ``ci: 7 passed, 0 failed`` in 12 min 0 s, inside the 20-minute
aim.

What failed or was not checked
------------------------------

- ``signoff run signoff/pkda.toml`` did not run on the base in this build;
  the base's final DEF and netlist equal release 2.0's (The base).
- The hand-drawn mutants and the bench figures of runs/dac_format_mutants.rst
  come from runs on a copy of the checkout with the patched sources, not
  from this build; the sign-off command's own coverage and mutant checks in
  this run gave the same figures.
- Two hand-drawn mutants cannot be shown at the ports and rest on their
  arguments (runs/dac_format_mutants.rst).
- The format gate's output span to the port buffer is over the
  no-diffusion antenna length and passes by the technology's diffusion rule.
- The equivalence job's spare match still rests on the ``spare_`` prefix;
  the used spares are taken out of it by the used-spare table.
- The capture patterns must be generated again from release 2.1's netlist
  and chain file. No chip-level placement of the monitor against the
  abstract's OVERLAP outline was run.
- DRC and LVS take the SRAMs as the kit's black boxes, and timing and drop
  use the kit's SRAM views as given.
