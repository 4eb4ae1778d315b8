Functional ECO of release 1.2
=============================

This chapter is the record of release 1.2, which builds from its commit
12ed6ae. Release 2.0 builds the step limit from the RTL (Harmonic analyzer,
Steering), so the ECO stage, its patch and its sign-off configuration are no
longer in the Makefile. The files, folders and make targets that this chapter
names are those of commit 12ed6ae. To rebuild release 1.2, check out that
commit and run its Makefile.

Release 2.1 changed the DAC code as a metal-only ECO on the routed layout of
release 2.0, with a stage, patch and configuration of its own, and builds
from its commit 6f99f1d. The current sources carry both changes in the RTL,
and their Makefile builds release 3.0 from the RTL with no ECO stage.

Release 1.2 adds the step limit (Interface, Register map, and Harmonic
analyzer, Steering) to the signed-off layout of release 1.1 as a functional
ECO. The routed database of release 1.1 is the start. New cells go into free
sites, only the ECO's nets are routed, and the outline, the pins, the
place of every existing cell, the clock trees and the scan chains stay as
release 1.1 has them. The chip therefore sees the same abstract, and the
release needs no new floorplan, tree or chain file.

Frozen base
-----------

In commit 12ed6ae the RTL, constraints, testbench and layout scripts of
release 1.1 are not changed, so its Makefile rebuilds the routed database of
release 1.1 exactly, in ``build/pkda/``, with the figures of the release 1.1
run. Its lock check compares ``rtl/``, ``constraints/``, ``tb/``,
``tests/cases/realtime_*.txt`` and the limits files of both configurations
with their locked copies. The ECO is kept in separate files and edits no
script of the base.

Note that the timing repair of the base flow (Floorplan, ECO) is a different
step. It belongs to the base, and in release 1.2 it ran before the functional
ECO.

Patch
-----

The changes to the RTL, the reference model, the testbench and the test cases
are one patch, ``eco/step_limit.patch``. The Makefile of that commit copies
``rtl/``, ``tb/``, ``model/`` and ``tests/`` to ``build/pkda/eco/source/`` and
applies the patch there, so the project's copies stay equal to the locked
ones. Release 2.0 starts from the sources with this patch applied. The patched
testbench is the locked testbench plus the cases of the new register, and its
diff shows what changed. ``eco/design.json`` of that commit names the copy's
RTL and testbench for the sign-off command.

The sign-off command accepts at most twelve bench runs and 40 s for all of
them, and release 1.1 already has twelve. The new cases therefore join the
existing runs: the loop's cases go into ``far`` and ``step``, and the register
and reset cases into ``regs`` and ``resets``.

Changed logic
-------------

The ECO adds 28 registers. Their values and reset states are those of the
Interface and Harmonic analyzer chapters.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Module
     - Clock
   * - ``step_limit``, the ``STEP_LIMIT`` register
     - 12
     - ``pkda_regs``
     - ``clk_q``, ungated
   * - ``step_limit_latched``, latched at capture with ``LOOP_GAIN``
     - 12
     - ``pkda_analyzer``
     - ``clk_q``, ungated, loaded at the capture request
   * - ``step_direct_limited``, ``step_plus_limited``,
       ``step_minus_limited``
     - 3
     - ``pkda_analyzer``
     - ``clk_q``, ungated, loaded in the steering step
   * - ``step_limited_flag``, ``FLAGS`` bit 5
     - 1
     - ``pkda_analyzer``
     - ``clk_q``, ungated

``STEP_LIMIT`` is control and stays on the ungated tree. Its latched copy
and the three limited-step bits load on the same edges as the settings
and step registers beside them, but they stay on the ungated tree with an
enable, because the leaves of ``u_settings_gate`` and ``u_step_gate`` have
no free site within their sinks' spread whose pins keep clear of the gaps
in release 1.1's abstract (ECO stage). The 27 registers draw about 1 uW of
clock power more than they would behind the gates. The flag is cleared by
``CLEAR_COUNTS`` and stays ungated for the reason that keeps cleared
registers ungated (Clocks and resets, Clock gating).

Two groups of existing registers get new input logic, 53 bits in all, and
one clock gate gets a new enable.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - New input logic
   * - ``u_analyzer.step_direct[13:0]``, ``u_analyzer.step_plus[12:0]``,
       ``u_analyzer.step_minus[13:0]``
     - 41
     - the step limited to ``STEP_LIMIT``
   * - ``u_regs.access_rdata[11:0]``
     - 12
     - ``STEP_LIMIT`` and ``FLAGS`` bit 5 joined by an OR in the register
       read branch
   * - ``u_analyzer.u_error_value_gate``
     - enable
     - ``ERROR`` loads at an update that meets ``CLEAR_COUNTS`` too

``step_plus[13]`` stays low in both releases, and bits [15:12] of the read
data gain nothing. In release 1.1, ``ERROR`` kept its old value when
``CLEAR_COUNTS`` came in the cycle of an update, against the Harmonic
analyzer chapter, which sets it at every update. The bench's new case for
bit 5 found this, and release 1.2 drops ``CLEAR_COUNTS`` from the gate's
enable, which reuses an existing net and adds no cell. Both new addresses read 0 in release 1.1, so the OR leaves
the other reads as they were. Every other register keeps its input logic.

The patched analyzer keeps the whole steps of release 1.1 (``direct_whole``,
``plus_whole`` and ``minus_whole``) and, where the shifted magnitude is above
the latched limit, selects the limit with the step's sign in their place.
Each step register therefore gains a comparator, and a multiplexer between
its old input logic and its D input, so in the step path the ECO adds logic
and removes none.

Scan
----

The 28 new registers are plain flops and are left off the scan chains,
because stitching them in would change the chains that they join and reroute
scan nets across the frozen placement. The chains, their order and lengths,
and the chain file stay those of release 1.1, so the chain file stays valid
for shifting. In shift mode the new flops are clocked from the ``clk_smp`` pin
like their neighbours and load their functional inputs, so a pattern can
neither set nor read them.

The test patterns of release 1.1 no longer hold for capture. The 53 scan
flops of the Changed logic section capture values that depend on the 28 new
flops, so the expected responses of release 1.1 no longer hold for them. The capture
patterns must be generated again from the netlist of release 1.2, with the
28 flops as unknown sources, which masks the captures that depend on them.
Logic that only the new flops observe, such as the write enable of
``STEP_LIMIT`` and the set and clear of ``FLAGS`` bit 5, is not covered by
the scan test of release 1.2. Release 2.0 puts the 28 registers on the
chains (Integration, Scan).

ECO stage
---------

The ECO stage is a separate script, ``flow/eco_step_limit.tcl``, which the
Makefile of that commit runs on the final database of release 1.1. It writes
its database, DEF, GDS and netlist as a new layout in ``build/pkda/eco/`` and
leaves the base's files as they are. The stage takes these steps.

1. Synthesize the patched RTL with the synthesis settings of release 1.1.
2. Match the two netlists. Registers, ports and macro pins keep their names
   through synthesis, but gates and nets do not. Each register's fan-in cone
   is therefore traced from the register outputs, ports and macro outputs
   that feed it and compared by structure with the cone of the same register
   in the base. Where synthesis restructured a cone without changing its
   function, nets of equal value over 8,192 random patterns are taken as
   equal, and the edited netlist is then checked against the new synthesis
   at every register, macro and output pin. A register of the base that has
   no register of the same name in the patched netlist stops the stage,
   because the match rests on those names. The edit report lists the
   registers whose input logic changed, and the run record compares them
   with the Changed logic section.
3. Copy the cones of the new and changed registers into the database, and
   connect their inputs to the existing nets of the same register outputs.
   Cells of an old cone that then drive nothing are removed, and each one is
   named under ``except`` in the ``[frozen]`` table with its reason.
4. Lock every existing cell, and place the new cells in free sites near
   their fan-in and fan-out. No existing cell moves.
5. Connect each new clock pin to an existing leaf of its own tree (the
   ungated ``clk_q`` tree for all 28). At most two new sinks join any one
   leaf, and only where its driver keeps its fanout and load limits. The flop is
   placed within the spread of that leaf's existing sinks, so the leaf's
   delay changes by its added load only. No cell is added to a tree.
6. Route only the ECO's nets: the new nets and the existing nets whose pins
   changed, the clock leaf and reset nets that gain a sink included.
   Every other net is written from the base's DEF as special wiring, which the
   router holds, and the new routes are then spliced back into the base's
   routing.
7. Repair antennas on the ECO's nets and fill the rows again.
8. Keep release 1.1's abstract (below), and write the database, its DEF and
   netlist, and the parasitics of both corners.
9. Compare the wiring of each net with the base, list the nets that were
   rerouted, and fail if one outside the ECO's own list is among them.

The abstract of release 1.1 is what the chip has of the block, so the ECO must
leave it as it is. The abstract bloats every wire by about 5 um and obstructs
the union, so a new wire adds to it wherever it runs within 5 um of a gap in
the obstructions. ``scripts/lef_gaps.py`` of that commit therefore writes the
gaps of release 1.1's abstract on Metal2 to Metal5, shrunk by 5 um and leaving
out the base's own wires with 0.3 um round them. The stage places no new pin
within 0.5 um of a Metal2 gap and gives the router each gap as a routing
blockage. A net that is rerouted can still leave a small area of the old
obstructions with no wire under it. After the fill, the stage writes the
abstract, finds such areas and keeps each one with a routing blockage in the
database, less 0.25 um round every wire so that no blockage touches one, and
compares the abstract with release 1.1's byte for byte. The target
``abstract_equal`` of that commit repeats that comparison on the hand-off
views.

A repair of a new path sizes or buffers the ECO's own cells. Every existing
cell that the stage removes or resizes is named in its report with the
reason.

Untouched nets are held because the router, left to itself, also moves
neighbouring wires and clock trunks. In the run that the ECO stage run
record describes, it rewired two clock nets that the repair had not touched.
With the clock trees frozen the trim step cannot centre a tree again, and
``clk_smp`` sinks sit 0.043 ns inside both bounds of their window in release
1.1.

Clock trees
-----------

The ECO's layout must meet the rules of the Clocks and resets chapter
(Insertion delay) for each clock at the slow and fast corners, with the new
sinks counted. The window of 2.6 to 2.8 ns for every sink and the mean within
0.05 ns of 2.7 ns at the slow corner apply to ``clk_smp`` and ``clk_cfg``
only. ``clk_half`` and ``clk_q`` are held to at most 3.2 ns, and release 1.1
already has sinks of both at 2.81 ns. Skew must stay at most 0.6 ns within
each domain and at most 0.5 ns with the derate on each crossing among the
three synchronous clocks. In that commit ``make clock_report_slow`` and
``clock_report_fast`` measure these on the ECO's layout.

Sign-off configuration
----------------------

The configuration of release 1.2, ``signoff/pkda_step_limit.toml`` in that
commit, is run from the project's root, as the base's configuration is. It
includes the locked ``signoff/pkda_step_limit.limits.toml``, which holds the
block's limits unchanged, and names ``eco/design.json``, the ECO's synthesized
netlist and its DEF and GDS. Its ``[frozen]`` table compares the ECO's layout
with its start.

.. list-table::
   :header-rows: 1

   * - ``[frozen]``
     - Setting
   * - ``start``
     - the final layout of release 1.1
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
       ``clock_tree``
   * - ``except``
     - the 28 added flops, which are new sinks of their trees, and every
       existing cell that the stage removes, each with its reason

The ECO's targets stand in the configuration as goals.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most twice the patch's own estimate below
   * - ``power_mw``
     - at most 23.0 mW on the workload run

The patch's estimate of added cells, and how it was made:

260 cells, counted from the RTL change by function: 28 registers, 14 cells
for the ``STEP_LIMIT`` write, 27 for the read path, 90 for the three 13-bit
comparisons, 24 for the negated limit, 55 for the step multiplexers, 15 for
the enables of the latched limit and the limited-step bits, and 7 for the
flag and its selection. The goal is therefore at most 520 cells.

The sign-off command also reports the cells removed and resized and the nets
rerouted.

Equivalence
-----------

The ECO's final netlist is proved equal to the patched RTL three times:
by the sign-off command's ``equiv`` check against the ECO's synthesized
netlist, by its ``rtl`` check against the patched RTL, and by the project's
own equivalence job, which proves the final netlist against the patched RTL
with the scan enable held low. The proof of the frozen design's placed
netlist in CI stayed as it was.

CI
--

In release 1.2 CI split its work between the two configurations. The released
design was the ECO's, so its testbench, coverage and mutants ran there, while
the flow ran on the frozen design that the ECO starts from.

.. list-table::
   :header-rows: 1

   * - Part
     - Configuration
     - Contents
   * - lock check
     - both
     - the frozen RTL, constraints and testbench, the real-time cases and
       both limits files against their locked copies
   * - function group
     - ``pkda_step_limit``
     - design, bench, coverage and mutants on the patched copy
   * - function group of the base
     - ``pkda``
     - design, bench, coverage and mutants on the frozen sources
   * - flow
     - ``pkda``
     - synthesis and layout through global placement
   * - equivalence
     - ``pkda``
     - the placed netlist against the frozen RTL
   * - layout checks
     - ``pkda``
     - placement, macros and power grid of the placed design
   * - early sign-off
     - ``pkda``
     - ``signoff run --early`` on the placed DEF
   * - floorplan check
     - ``pkda``
     - ``make flow_check`` on the placed design

The base's function group ran too, because CI stayed within its aim of 20
minutes with both: ``.ci/run`` on a fresh clone of the release took 9 min
50 s on an idle machine, of which the two mutant checks took 283 and 251 s.
Without the base's group it had taken 7 min 13 s while a sign-off run shared
the machine.

Release run
-----------

In a fresh clone of commit 12ed6ae with an empty build folder, ``make
signoff`` rebuilds the release 1.1 database from the frozen sources, applies
the patch, runs the ECO stage, and runs the sign-off command on
``signoff/pkda_step_limit.toml`` and every own check on the ECO's layout. You
then run ``signoff run signoff/pkda_step_limit.toml --release`` on the same
build. The run record of release 1.2 gives the commands and figures of that
run.
