Floorplan
=========

The aligner is laid out flat as one block, ``pkda``, with its eight SRAMs
placed by hand and its standard cells placed around them. The floorplan
follows the data flow. The real-time path runs along the south edge from the
ADC pins on the west to the DAC pins on the east, and the analysis chain
(snapshot buffers, lag MACs, accumulator banks, DFT and analyzer) fills the
area above it.

Layout steps
------------

Each step is a script in ``flow/`` that reads the database of the step before
it and saves its own under ``build/pkda/``, with a DEF beside it for pictures
and checks. You restart from the step whose script or input changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Saves
     - Work
   * - floorplan
     - ``floorplan.tcl``
     - ``1_floorplan``
     - outline, rows, tracks, keep-out, macros, pins
   * - scan swap
     - ``scan_swap.tcl``
     - ``2_scan_swap``
     - plain flops become scan flops
   * - power grid
     - ``pdn.tcl``
     - ``3_pdn``
     - rails, stripes, SRAM straps, supply pins
   * - placement
     - ``place.tcl``
     - ``4_place``
     - port buffers, global placement with room kept beside the ``clk_smp``
       pin, repair of slew and load, legal placement
   * - spare cells
     - ``spares.tcl``
     - ``4_spares``
     - spare clusters on free sites, their ties, the spare list
   * - scan stitching
     - ``scan_stitch.tcl``
     - ``5_scan_stitch``
     - eight chains by location, lockup latches, scan port buffers, scan
       enable tree, chain list
   * - clock trees
     - ``cts.tcl``
     - ``6_cts``
     - trunk, clock mux inputs, trees, insertion delay, SRAM clock pins,
       setup repair and slow-corner hold repair
   * - routing
     - ``route.tcl``
     - ``7_route``
     - hold repair at both corners, global route, repair of slew, load and
       hold on the global routes, antenna repair, fill, detailed route
   * - clock trim
     - ``trim.tcl``
     - ``7_trim``
     - extraction at the slow corner, insertion delay of each tree and SRAM
       clock pin set on the extracted wires, routing of the changed nets
   * - ECO
     - ``eco.tcl``
     - ``7_eco``
     - extraction at both corners, timing of both modes, repair of what
       misses, legal placement of the changed cells, routing of the nets
       they touch
   * - final views
     - ``finish.tcl``
     - ``8_finish``
     - DEF, netlist, parasitics of each corner

``design.tcl`` holds what every step shares: the kit's paths, the SRAM
masters, the timing views and wire values of each corner, the extraction of
each corner, the timing of both modes for repairs and the queries that name
each register's clock and find the synchronizers. ``merge_gds.py`` streams the
final DEF to GDS with the cells' and SRAMs' own layouts, and
``check_floorplan.tcl`` holds the placed design to the targets below.

The scripts take their paths from the environment that the Makefile sets:
``BUILD_DIR``, ``FUNC_SDC``, ``SHIFT_SDC``, ``PLATFORM_DIR`` and ``THREADS``. The kit comes
from ``PDK_ROOT``.

Outline
-------

The outline is a rectangle 1.6 times as wide as it is high. Its size follows
from the utilization target of 52%, which is defined as the standard-cell area
at placement (after the scan swap and before the clock tree) over the core
area less the macros and the keep-out. With the spares counted, utilization
must lie between 50.5 and 53.5%. The spares step, ``check_floorplan.tcl`` and
``make utilization`` all hold the layout to that band.

The cell area at placement is not known when the floorplan is made, so the
floorplan step predicts it from the synthesized netlist. Each plain flop that
becomes a scan flop grows by 3.84 um (14.5 um2), and placement adds 7% more on
top of that: a tie cell for each tied pin, buffers from the repair of slew and
load, port buffers, the scan enable tree and the lockup latches. The 7% was
measured on the first synthesis and held on the next one.

With a die of 1.6 H by H, core margins of mx = 7.68 um and my = 7.56 um, and
the keep-out of a fifth of the width by a quarter of the height, the free area
is

    A_free = 1.52 H^2 - (2.88 my + 1.75 mx) H + 3 mx my

``floorplan.tcl`` sets A_free equal to the macro area plus the predicted cell
area divided by 0.52, solves for H, and rounds the core up to whole rows
(3.78 um) and the width to whole sites (0.48 um). The keep-out's width is
rounded up to whole sites and its height to whole Metal tracks (0.42 um). The
margins are whole rows and sites, so the rows and the routing tracks stay on
the cells' grid.

Releases 1.0 to 2.1 share the outline of release 1.0's RTL freeze. Release
3.0 replaces the 256x16 delay memory by the two-port 256x32, which adds
38,746 um2 of macro area. At release 2.0's cell area that would put the
unchanged outline at 53.4% without the spares and 54.3% with them, and the
release 3.0 netlist placed on it measured 53.52% and 54.41%, over the band.
Release 3.0 therefore takes a new outline by the same rule from its own
synthesis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.0
     - Release 3.0
   * - Standard-cell area of the netlist
     - 483,262 um2
     - 487,867 um2
   * - Scan swap (flops, area)
     - 4,193 flops, 60,862 um2
     - 4,261 flops, 61,849 um2
   * - Predicted area at placement
     - 582,213 um2
     - 588,196 um2
   * - Macro area
     - 485,929 um2
     - 524,675 um2
   * - Solved height x width
     - 1039.35 x 1662.96 um
     - 1055.31 x 1688.50 um
   * - Rows x sites
     - 272 x 3,446
     - 276 x 3,496
   * - Die
     - 1669.44 x 1043.28 um (1.742 mm2)
     - 1693.44 x 1058.40 um (1.792 mm2)
   * - Keep-out
     - 334.08 x 260.82 um
     - 338.88 x 264.60 um
   * - Free core (core less macros and keep-out)
     - 1,132,115 um2
     - 1,140,950 um2
   * - Utilization at placement, without and with the spares
     - 51.54% and 52.45%
     - 51.75% and 52.68%

The utilization figures are those of ``make utilization`` on the placed
design of release 2.0 and of a build of commit 5e2e8b5 (the RTL freeze of
release 3.0). The spares step measures before the scan stitching adds its
buffers and lockup latches, and reads about half a point less (51.20% and
52.13% for release 3.0).

The release 3.0 column is the netlist of the frozen RTL (commit 3b91899).
The outline was first solved on the netlist of commit fed0fad (488,440 um2 of
cells, 1055.69 um), the figures that ``floorplan.tcl`` quotes. Two later RTL
changes, for review rows P9 and P10 (commit de35d32) and for P8 with its
failing unit case (commit 3b91899), took 573 um2 of cells off and left the
outline as it was.

The outline of release 3.0 is frozen with its RTL. ``floorplan.tcl`` still
solves and prints the height for the netlist that it reads, so a drift shows
in its log, but it builds the die from the frozen height of 1058.0 um, which
snaps to the same 276 rows. Any netlist whose solved height lies above 1054.62
and up to 1058.40 um gives this outline by the rule. The specification's limits
hold the outline as a goal on ``die_area_um2``, 1,792,200 to 1,792,500 um2,
around the die's 1,792,336.9 um2. Later RTL changes move the utilization, not
the die.

Release 3.1 keeps the outline. Its netlist (487,696 um2 of cells, 4,264
flops, 588,060 um2 predicted at placement) solves to 1055.23 um, and in the
release 3.1 run utilization at placement measured 51.75% without the spares
and 52.68% with them, as in release 3.0. The spares step read 51.19% and
52.12%, against 51.20% and 52.13% in release 3.0.

Release 4.0 keeps the outline as well. Its netlist, synthesized from release
3.1's RTL for 6.944 ns (489,668 um2 of cells, 4,264 flops, 590,171 um2
predicted at placement), solves to 1056.51 um, inside the range that gives
the frozen outline. In the release 4.0 run utilization at placement measured
51.99% without the spares and 52.90% with them, and the spares step read
51.43% and 52.35%.

Release 4.1 keeps the outline too. Its netlist (488,513 um2 of cells, 4,264
flops, 588,934 um2 predicted at placement) solves to 1055.76 um. In the
release 4.1 run utilization at placement measured 51.88% without the spares
and 52.75% with them, and the spares step read 51.32% and 52.19%.

Keep-out
--------

The chip's process monitor takes the south-west corner of the outline, a
fifth of the width by a quarter of the height, rounded up to the site and
track grid. It holds no cells and no wires on Metal1 to Metal5. The floorplan
step draws a placement blockage over it and routing blockages on Metal1 to
Metal5, all from the die's corner. The power grid stops its Metal1 rails and
Metal5 stripes at the keep-out, so only the TopMetal1 stripes cross it. The
abstract covers the block outside the keep-out, with an L-shaped outline, as
in release 2.0 (Integration, Outline, keep-out and obstructions).

The floorplan step also starts every row that reaches the keep-out one site
east of its east edge (338.88 um), 69 rows in all, because the placement
blockage alone leaves the rows whole beneath it. The keep-out's top edge
(264.60 um) lies on a row boundary, and the rails on a row boundary stand
0.22 um to either side of it, so the row just above the keep-out is cut as
well. Otherwise its cells would put the lower half of their Metal1 rail pins
inside the keep-out, and the grid, which stops its own rail at the keep-out,
would not reach them.

Regions
-------

The regions are not fenced. The macro positions and the pins set them, and
the placer fills them from the netlist's connections. Their sizes come from
the synthesis, where the real-time path has 57,324 um2 of cells in release
3.0, the correlator (snapshot control, lag MACs, banks and DFT) most of the
rest, and the analyzer and register file about a tenth.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - input region
     - west edge, y 265 to 344, above the keep-out
     - ADC and clock pins, input registers, divider, reset synchronizers
   * - south band
     - east of the keep-out, up to y = 225
     - delay memory, its staging, read and carry registers and tap
       multiplexers along its pins, tap line and multipliers above them,
       adder tree and output stages running east to the DAC pins
   * - snapshot region
     - west side, y 344 to 862
     - the two snapshot buffers and the channel between them
   * - centre
     - x 410 to 841
     - lag MAC array, between the snapshot channel and the banks
   * - bank region
     - north-east, x 841 to 1625, y 616 to 1047
     - four accumulator banks in two facing pairs, read-modify-write logic
       in their channels, DFT beside them
   * - analyzer region
     - east, y 225 to 616
     - harmonic store, analyzer on clk_q
   * - register port
     - north edge, west of the banks
     - register port pins, port bridge, register file

The south band is sized so that the real-time cells fit it at 52% beside the
delay memory:

    band height = (A_realtime / 0.52 + A_delay_memory) / band width

With 57,324 um2 of cells, the 256x32's 96,267 um2 and a band width of
1,347 um this gives 153 um, less than the delay memory's own height plus an
80 um channel for its pins, so the band ends 80 um above the memory at
y = 225 um.

Macros
------

Every SRAM has its signal pins on the lower edge on Metal2 and its supplies
on Metal4. Macros are placed only in R0 (pins facing south) or MX (pins
facing north), so the pins stay horizontal on the edge that faces the logic.
The floorplan step finds each macro by its master and instance name and
places it on the site and row grid, which is also on the 5 nm manufacturing
grid. The places below are those of every release from 3.0 on, lower left
to upper right.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (um)
     - Reason
   * - delay memory (two-port 256x32, 702.83 x 136.97 um)
     - MX
     - 338.88, 7.56 to 1041.71, 144.53, against the keep-out on the south
       core edge
     - its read data feeds the tap line and the eight multipliers directly
       above its pins, and against the keep-out no strip of rows is left too
       narrow for the grid
   * - pickup snapshot buffer (512x16, 402.61 x 219.77 um)
     - MX
     - 7.68, 343.98 to 410.29, 563.75, on the west core edge above the input
       region
     - written from the input registers below, read by the lag MACs across
       the channel
   * - kicker snapshot buffer (512x16)
     - R0
     - 7.68, 642.60 to 410.29, 862.37
     - faces the pickup buffer across a shared channel that runs east
   * - banks 0 and 1 (64x64, 784.48 x 64.36 um each)
     - MX, R0
     - x 840.96 to 1625.44, y 616.14 and 759.78, 60 um from the east core
       edge
     - each pair shares the channel of its read-modify-write logic
   * - banks 2 and 3
     - MX, R0
     - x 840.96 to 1625.44, y 839.16 and 982.80, bank 3 on the north core
       edge (top 1047.16)
     - the pairs meet back to back, 15 um apart
   * - harmonic store (256x32, 416.64 x 118.78 um)
     - MX
     - 1269.12, 223.02 to 1685.76, 341.80, on the east core edge on top of
       the south band
     - pins face the analyzer between it and the banks

The channels between facing macros are about 80 um wide, the two 40 um halos
that the kit's SRAMs need for their pins. The snapshot channel and the bank
channels hold the logic that reads and writes both macros. With the banks on
the east core edge, each bank channel could be entered only from the west,
and global routing failed there (552 nets against 292 tracks at the mouth of
the lower channel). The 60 um gap to the east edge opens the other end, and
the design then routed without a violation.

Delay memory data bits
~~~~~~~~~~~~~~~~~~~~~~

The delay memory's 32 data inputs and outputs spread over about 700 um of
its pin edge. Bits 0 to 15 lie on the west half and bits 16 to 31 on the east
half, with the address and clock pins between them. Measured from the
macro's west side in its LEF, ``B_DOUT[0]`` lies at 2.3 um, bit 15 at 267 um,
bit 16 at 435 um and bit 31 at 700 um, and each ``A_DIN`` pin lies about
10 um from the ``B_DOUT`` pin of the same bit. MX keeps these x positions.

The wrapper ``pkda_ram_2p_256x32`` puts bit i of the even sample on macro
bit 2 + 2i and bit i of the odd sample on bit 3 + 2i. Both halves of a sample
bit therefore sit at neighbouring pins, about 18 um apart, and the logic of
that bit at the macro can gather there too: the read register's two halves,
the carry (loaded from the odd half), the two staging registers (the first
feeds the even input pin) and the tap-0 and tap-1 multiplexers. Only the two
multiplexers' outputs, 14 bits each, run up to the tap line and the
multipliers above the macro. Bits 0, 1, 30 and 31, the farthest from the
address pins, are unused.

A split assignment, with the even sample on one half and the odd sample on
the other, would put the two inputs of every multiplexer about 400 um apart
(bit 2 + i against bit 16 + i). That wire would then lie either between the
macro's outputs and the read register, after the macro's access time, or
between the read register and the partial products, among the worst clk_smp
paths.

In the layout built from commit 3b91899 the 28 bits of the read register lie
71 um on average (Manhattan distance) from their ``B_DOUT`` pins. The odd
half averages 20 um, but the placer drew the even halves of bits 6 to 13 up
to 294 um west, toward the tap line and partial products, which it placed at
x 215 to 808 um and on average 326 um above the pin edge, so the even half
averages 123 um.

Pins
----

The chip is laid out against the block's pin places, so they must not move
with a new netlist. The floorplan step places every pin from the table
``flow/pins.tsv``, which gives each pin's edge, layer, centre and size. Horizontal pins are on Metal3 and vertical pins on Metal2, at least two
tracks apart, and all 110 pins lie outside the keep-out. Each edge keeps the
order of release 1.2's pins. The step prints the span of each edge and stops
on a pin of the table that lies off its edge or span, or on a port that the
table leaves out. Releases 3.1, 4.0 and 4.1 keep the table and every pin of
release 3.0.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Span in release 3.0 (um)
   * - ``adc_pu_data``, ``adc_km_data``, ``adc_turn``, ``clk_smp``, ``rst_smp_n``
     - west
     - from 5 um above the keep-out to 5 um below the pickup buffer
     - y 269.60 to 339.60
   * - ``dac_data``
     - east
     - from 10 um above the core edge to 10 um below the top of the south
       band
     - y 17.56 to 214.53
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - north
     - from 10 um inside the core edge to 10 um west of the banks
     - x 17.68 to 831.28
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - from 40 um east of the delay memory to 10 um inside the core edge
     - x 1081.71 to 1675.76

For release 3.0 the pins were placed again on the new outline by the same
rules. ``scripts/pin_table.py --refit`` reads the table of release 2.x with
the old and new spans, keeps each edge's order and two tracks between
neighbours, and scales the space beyond that by the ratio of the spans' free
lengths. The first line of the table gives the command. The west and east
edges keep their spacing and the north edge widens by 3%. Only the south edge
tightens, to 0.687 of its spacing, because its pins now start 40 um east of
the wider delay memory.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span in release 2.x (um)
     - Pins in release 3.0 (um)
   * - west
     - 265.82 to 335.82
     - 299.46 to 338.94
   * - east
     - 17.56 to 214.53
     - 201.60 to 214.20
   * - north
     - 17.68 to 807.28
     - 788.16 to 830.40
   * - south
     - 794.03 to 1651.76
     - 1082.40 to 1675.20

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 stripes and
vertical TopMetal1 stripes. Its supply pins are the TopMetal1 stripes, and
nothing is drawn on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Joined to
   * - Metal1 rails
     - 0.44
     - 7.56
     - TopMetal1, by via stacks at every crossing
   * - Metal5 stripes
     - 1.8
     - 98.28 (26 rows)
     - TopMetal1
   * - TopMetal1 stripes (pins)
     - 4.0
     - 96
     - Metal1 rails, Metal5 stripes and straps
   * - Metal5 SRAM straps
     - 2.2
     - about 20, per band
     - the SRAM's Metal4 pins, TopMetal1

The Metal5 stripes lie halfway between two rails, so the via stacks from the
rails to TopMetal1 never meet a stripe of the other net. Metal1 joins Metal5
nowhere, because the two run in parallel and a via array along a rail would
wall off Metal2 to Metal4 over its whole length.

Each SRAM gets Metal5 straps of its own, placed from the positions of its
Metal4 pins, since one uniform pitch cannot land on every band of every
macro. The periphery supply ``VDD!`` runs over the lower third of each macro,
the array supply ``VDDARRAY!`` over the rest, and ``VSS!`` over the whole
height. ``pdn.tcl`` reads these bands from the macro's LEF through its
orientation, spreads VDD straps about 20 um apart inside each VDD band, and
puts VSS straps in the gaps. Both ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

The 256x32 delay memory gets 7 VDD and 6 VSS straps of Metal5 from its own
supply pins, and every one of its 40 ``VDD!``, 32 ``VDDARRAY!`` and 40
``VSS!`` Metal4 pins has a Via4 to a strap. ``pdn.tcl`` places them as for
every other SRAM, finding the macro and its pins by query.

Grid pitch
~~~~~~~~~~

The pitch is sized for a static drop of 3% on each rail. The first synthesis
reads about 100 mW at the slow corner with an activity of 0.2 on every input,
an upper bound for this design, or 85 mA of cell current over 1.2 mm2 of free
core, a current density J = 7.1e-8 A/um2.

A Metal1 rail serves one row height h = 3.78 um and has a resistance r1 =
0.135 / 0.44 = 0.31 ohm/um. Fed from both ends by TopMetal1 stripes of its own
net a pitch P apart, it drops at most

    dV1 = J h r1 P^2 / 8

For 3% of 1.08 V (32 mV) P may reach 1.77 mm. At P = 96 um the rails drop
0.1 mV.

A TopMetal1 stripe collects J P per unit length and has r2 = 0.021 / 4.0 =
0.0053 ohm/um. Fed by the chip at crossings a distance F apart, it drops at
most

    dV2 = J P r2 F^2 / 8

Fed only at the block's north and south edges (F = 1058 um) this is 5 mV, or
0.5%. At the chip's TopMetal2 crossings assumed in the Integration chapter
it is under 1 mV.

The drop therefore does not bind the pitch. The pitch of 96 um is set by the
SRAMs and the rows instead. Every SRAM, the narrowest being 403 um, is crossed
by four stripes of each net, so each of its straps is fed at four places, and
every strip of rows between macros holds stripes of both nets. A wider pitch
would save little routing, since each stripe blocks about 4 um of Metal2 and
Metal4 under it.

In the release 1.0 run sign-off's static drop analysis of the routed layout
measured 4.2 mV on ``VDD`` (0.35% of 1.2 V at the typical corner) at the
workload's 28.2 mW. That is more than this estimate, which leaves out the
vias, but far under the 3%. With the clock gates of release 1.1 the workload
drew 22.7 mW and the drop was 1.24 mV on ``VSS`` and 0.93 mV on ``VDD``.

Scan chains
-----------

``scan_swap.tcl`` replaces every plain flop (``sg13g2_dfrbp``,
``sg13g2_dfrbpq``) by its scan twin right after the floorplan, before the
grid is built. Synchronizer stages and the clock dividers stay plain. Every
register of a ``pkda_sync`` or ``pkda_reset_sync`` instance is found by its
name (``first_stage`` or ``second_stage``), which synthesis keeps. A first
stage is also found by its place, as a register whose data comes, past any
inverter, from a tie cell (a reset synchronizer) or from a register on the
other side of the asynchronous clk_cfg boundary, and whose output drives only
data inputs of registers on its own clock. The dividers are the registers
behind the source pins of the generated clocks. All 18 of these registers stay
plain, so no synchronizer stage is on a chain or ends one.

``scan_swap.tcl`` also moves the test enable of every clock gate that does
not come from ``scan_en`` onto it. The RTL's gates have theirs on ``scan_en``
already, and an inferred gate comes from synthesis with its test enable tied
low.

``scan_stitch.tcl`` stitches eight chains after placement. The scan flops of
each clock tree are ordered by location, in bands 60 um high read alternately
west to east and east to west. Each clock's ungated tree comes first and its
gated trees follow it, and the clocks follow each other in the order clk_smp,
clk_half, clk_q, clk_cfg. The ordered list is cut into eight chains of about
519 flops, and each change of tree on a chain, from one clock to the next or
between a clock's ungated and gated trees, gets a lockup latch
(``sg13g2_dllrq_1``, RESET_B tied high) that is open while the launching clock
is low. In the release 1.1 run the chains held 514 to 520 flops with 13
lockup latches. ``scan_en`` drives a buffer tree that groups the scan enable
pins and the gates' test enables by eight, by location, level by level (520,
65, 9 and 2 buffers).

In functional mode each ``scan_out`` pin shows the last flop of its chain, so
that flop must be known after reset. Flops without a functional reset have
their reset pin tied high, and the stitching therefore moves the last flop
with a reset on the chain's last clock to the chain's end. The flop it
passes over lies next to it in the location order, so the chain grows by
one short hop. Where a chain's last tree holds only gated flops without a
reset, the chain takes a flop with a reset from the start of the next chain
for its end (chains 3 and 4 in the release 1.1 run).

The scan inputs and ``scan_en`` have no loads until the chains are stitched,
so placement cannot buffer them. The stitching puts a buffer beside each of
these pins, and ``place.tcl`` buffers ``test_mode``, which ``buffer_ports``
leaves out because the constraints hold it constant. The nets between the
ports and their buffers are marked so that timing repair keeps them. The new
cells and nets take names without brackets, such as ``scan_in_7_buffer``,
since a parasitics reader takes a bracket for a bus index and then leaves the
net without parasitics.

The stitching writes the chains to ``build/pkda/scan_chains.txt``, one line
for each chain: its index, then the scan flops from ``scan_in`` to
``scan_out``. Lockup latches and buffers are not listed. The scan shift
simulation (``scripts/scan_shift.py``) compares this list with the chains
that it traces in the final netlist and shifts a pattern through each.

Spare cells
-----------

Spare cells let a fix after tape-out be made in the metal layers alone. They
stand in clusters and are placed after the tie repair, the repair of slew and
load and the legalization of ``place.tcl``. Each takes legal sites near its
cluster's point over the placed logic, with fixed status, and detailed
placement then moves the logic aside (0.1 um on average and 19.6 um at most
in a placement of the release 3.0 netlist of commit fed0fad). The placed logic is packed too
tightly in places for a flop to find a free gap near its point. In release
2.0 one analyzer cell at (1502, 421) um had none within 146 um.
``spares.tcl`` inserts them and writes the spare list
``build/pkda/spares.tsv``, with one tab-separated row for each instance: name,
master, role (``gate``, ``flop`` or ``tie``), cluster and origin in um. Every
check that judges every register or cell reads this list and skips exactly
the instances on it.

Mix
~~~

The mix comes from the netlist at placement. ``spares.tcl`` counts the
design's cells by function and takes the three most used general functions,
the most used AND-OR or OR-AND cell, the 2-input multiplexer and the XOR or
XNOR that the design uses more, each at its more used drive of 1 and 2, with
inverters of drive 1 and 2, the more used buffer and one flop of the design's
own scan type with an asynchronous reset. A cluster holds ten cells and three
tie cells. Releases 3.0 and 3.1 take the same mix. The netlist of release 4.0
uses ``sg13g2_nor2b_1`` more often than ``sg13g2_nand2b_1`` (1,215 against
1,164), so its clusters hold a ``nor2b_1`` of the same area in place of the
``nand2b_1``. The netlist of release 4.1 uses the ``nand2b_1`` more often
again (1,247 against 1,184), so its clusters hold the mix of releases 3.0
and 3.1. On the release 4.1 netlist the mix is:

.. list-table::
   :header-rows: 1

   * - Cell
     - Uses in the design
     - Area (um2)
   * - ``sg13g2_nand2_1``
     - 3,095
     - 7.26
   * - ``sg13g2_nor2_1``
     - 2,531
     - 7.26
   * - ``sg13g2_nand2b_1``
     - 1,247
     - 9.07
   * - ``sg13g2_a22oi_1``
     - 4,340
     - 10.89
   * - ``sg13g2_mux2_2``
     - 6 (and 5 ``mux2_1``)
     - 19.96
   * - ``sg13g2_xnor2_1``
     - 2,104
     - 14.52
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 3,115 and 88
     - 5.44 and 7.26
   * - ``sg13g2_buf_1``
     - 1,709
     - 7.26
   * - ``sg13g2_sdfrbpq_1``
     - 4,219
     - 63.50
   * - ``sg13g2_tielo``, three a cluster
     - 
     - 7.26 each

The buffer is ``sg13g2_buf_1`` in release 3.0, where release 2.0 took
``sg13g2_buf_2``.

Every input of a spare is tied low through a tie cell of its own cluster,
eight loads at most a tie, and every output is left open. The flop's clock
and reset are tied too, so it is no sink of a clock tree and holds 0. The 23
inputs of a cluster need three ties. Spare gates, their ties and the tie nets
are marked so that no repair removes or resizes them. A spare flop marked
that way stops the clock tree builder, so the flops are held by their fixed
placement alone, and no step after placement times them, since they have no
clock and drive nothing. Every spare is placed with fixed status, which the
legalizations of the later steps leave alone, and ``finish.tcl`` fails unless
every listed spare is still there with its master and origin.

Placement
~~~~~~~~~

Every functional standard cell must lie within 150 um, Manhattan distance,
of the centre of a cluster (the mean of its cells' centres). A functional
cell here is any standard cell other than a spare, a tie, a fill, decap or
antenna cell. The step also counts a cell at every pin, since the scan step
puts buffers beside the scan pins later. Clusters are planned on points
where the flop fits, and the plan keeps 4 um of the limit for the distance
between a cluster's centre and its flop, so it serves every cell within
146 um.

The channels come first, because a regular grid of 150 um lands in neither
bank channel. ``spares.tcl`` finds them by query: a channel
lies between two macros whose pin edges face each other, and a macro whose pin
edge faces no other macro has a pin channel 40 um deep. A line of clusters
runs along the middle of each. A channel's cells lie within half its width w
of that line, so its clusters can stand 2 (146 - w/2) um apart, and each line
is cut into equal spans of at most that length. The table gives the channels
of release 3.0.

.. list-table::
   :header-rows: 1

   * - Channel
     - Length (um)
     - Clusters
   * - bank channel, banks 0 and 1 (y = 720.1 um)
     - 784
     - 4
   * - bank channel, banks 2 and 3 (y = 943.2 um)
     - 784
     - 4
   * - snapshot channel (y = 603.2 um)
     - 403
     - 2
   * - delay memory pins (y = 164.5 um)
     - 703
     - 3
   * - harmonic store pins (y = 361.8 um)
     - 417
     - 2

The rest of the core is served from a grid of half of 147 um or less (73.0 x
69.6 um on the release 3.0 outline, 314 points, each moved to the nearest row
site off the macros and the keep-out). The cell farthest from every cluster
gets a new one, on the grid point within 146 um of it that serves the most
cells still too far, until every cell is served. In releases 3.0 and 3.1
this took 46 clusters, 61 in all, in release 4.0 45 clusters, 60 in all,
and in release 4.1 42 clusters, 57 in all. A full grid of 147 um pitch,
every point moved to the nearest legal row, needs about 89 clusters and 1.35
points of utilization on release 2.0's outline, over the budget below (review
row N17), so the count comes from coverage and the grid only gives the
candidates.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spares may take at most one point of utilization, 1% of the core less
macros and keep-out (1,140,950 um2 in release 3.0), which is 11,409 um2. A
cluster of the release 3.0 mix takes 152.4 um2 of cells and 21.8 um2 of
ties, 174.2 um2 in all, so the budget holds 65 clusters. ``spares.tcl`` fails
if the spares take more, or if utilization with the spares leaves the band
of the Outline section.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.0
     - Release 3.0
     - Release 3.1
     - Release 4.0
     - Release 4.1
   * - clusters
     - 59
     - 61
     - 61
     - 60
     - 57
   * - spare cells (gates, flops, ties)
     - 767 (531, 59, 177)
     - 793 (549, 61, 183)
     - 793 (549, 61, 183)
     - 780 (540, 60, 180)
     - 741 (513, 57, 171)
   * - spare area
     - 10,384 um2
     - 10,625 um2
     - 10,625 um2
     - 10,451 um2
     - 9,928 um2
   * - budget
     - 11,321 um2
     - 11,409 um2
     - 11,409 um2
     - 11,409 um2
     - 11,409 um2
   * - utilization at placement without the spares
     - 51.54%
     - 51.75%
     - 51.75%
     - 51.99%
     - 51.88%
   * - utilization at placement with the spares
     - 52.45%
     - 52.68%
     - 52.68%
     - 52.90%
     - 52.75%
   * - farthest functional cell from a cluster of each type
     - 145.7 um
     - 148.1 um
     - 147.7 um
     - 145.1 um
     - 145.3 um

The figures are those of ``make utilization`` and ``make spare_distance`` on
the placed design of release 2.0 (run record of release 2.0), on a build of
commit 5e2e8b5 for release 3.0, and in the release 3.1, 4.0 and 4.1 runs. In
releases 3.0 and 3.1 the budget leaves 784 um2, room for four more clusters,
in release 4.0 958 um2, room for five, and in release 4.1 1,481 um2, room for
eight.

Scan and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are on no chain, and ``scan_stitch.tcl`` leaves every listed
spare out of the chains and the scan enable tree and keeps their open
outputs. A metal-only fix that uses a spare flop joins its clock pin to a
leaf net of the clock tree that the fix needs. To put it on a chain, the fix
splices it only between two neighbouring flops of that same tree (the same
clock and the same gate's subtree), so the shift hold is that of any other
hop on the tree and no lockup latch is needed. Where no chain runs through
that tree near the spare, the splice goes to the nearest pair of that tree's
flops, since a longer scan wire costs nothing in time at the 20 MHz shift
clock.

That does not hold for the antenna rule. A metal-only fix can add no diode,
and with Metal5 frozen a long span cannot move to a higher layer, so a link
that it splices in must stay within the antenna length of the input that it
drives. That length follows from the cumulative area ratio of 200 in the
kit's technology LEF and the input's gate area: about 181 um into the spare
``sg13g2_buf_1`` of release 3.0 (213 um into the ``sg13g2_buf_2`` of release
2.0), 226 um into a flop's scan input and 434 um into a ``sg13g2_xnor2_1``
input. A longer link is broken by spare buffers or inverters. Each span must
stay within the length of the input at its end, and a spare buffer's input is
often smaller than that of the gate behind it, so a buffer placed beside that
gate does not shorten the span that it takes.

After such a fix the chain file and the capture patterns are written again.
A used spare has a clock and a loaded output, so the fix takes it off the
spare list and names it under the frozen exceptions of its own sign-off
configuration (review row N18).

Release 2.1 made its DAC format change in this way, as a metal-only ECO on
the routed layout of release 2.0 with a stage and a sign-off configuration of
its own. Its flop of ``CONTROL`` bit 3 and that flop's ``clk_smp`` copy came
from spares and were spliced into chains 6 and 0. Release 2.1 is built from
its commit 6f99f1d. Release 3.0 carries the change in the RTL, so its build
has no metal-only stage and uses no spare.

Clock trees
-----------

The Clocks and resets chapter gives the insertion-delay and skew rules that
the trees must meet and the reason for them. The trees are built in two
steps. ``cts.tcl`` builds them and aims them on placement estimates, and
``trim.tcl`` trims them on the extracted wires of the routed layout, ahead of
the ECO repair.

The divided clocks start at the divider, so the divider's own delay comes
before every divided sink. ``place.tcl`` therefore moves the clock generation
cells (the divider's clock buffer, the divider flops, their reset synchronizer
and logic, and the clock muxes) beside the ``clk_smp`` pin before the cells
are legalized, and the ``clk_cfg`` mux beside the ``clk_cfg`` pin. The divider
sits on its own early branch from the pin (0.21 ns at the slow corner in the
release 1.0 run).

``place.tcl`` places each clock gate of the RTL at the centroid of its registers
after global placement, where they are first known, and the cells are then
legalized around it.

Every ``clk_smp`` tree starts at the trunk buffer beside the pin, through a
feed buffer and a root chain of its own, and the trim step swaps chain cells
there for buffers up to ``sg13g2_buf_16``. The pin sits in a channel 79 um
high between the keep-out and the pickup snapshot buffer. During global
placement ``place.tcl`` therefore holds the area from the core's west edge
90 um east, and from 50 um below the pin to 15 um above it, to 30% density
with a placement blockage, and removes the blockage once global placement is
done, so that the later steps and the spare clusters may use the area. With
the channel's rows full, cells that the trim step swapped were legalized up
to 69 um away and missed their delay by up to 0.09 ns.

``cts.tcl`` times the slow corner alone and

1. puts every clk_smp sink and both clk_smp gates (the snapshot's and the
   coefficient set's) behind a trunk buffer beside the pin, so that the
   clk_smp trees can be delayed without delaying the divider;
2. drives the test input of the clk_cfg mux, 1,460 um away by the pins'
   positions, from a buffer beside the ``clk_smp`` pin. Left on the pin's own
   net, that wire delayed the divider's clock by 0.3 ns;
3. hangs the clock pin of each unit gate and of each clk_smp gate on its
   clock's head cell through a ``sg13g2_buf_8`` feed buffer of its own, puts
   each other load gate's feed buffer beside the gate behind one shared
   buffer at the head, and builds the four clocks' trees, each gate's
   subtree, the tree from each feed buffer to its gate and the tree from
   each shared buffer to its load gates' feeds, and the buffers along the
   clk_cfg test wire, at a fanout of at most 8, the cells' own limit, and
   with a skew limit of 0.1 ns for each tree. Each leaf cluster takes up to
   eight sinks within 100 um behind a ``sg13g2_buf_2``, and the levels above
   the leaves use ``sg13g2_buf_4`` to ``sg13g2_buf_16``. The
   feed buffers leave the head's net while the trees are built, since the
   tree builder would otherwise hang them on leaves of the ungated tree, and
   each clock's ungated registers then get a feed buffer of their own too.
   An inferred gate is moved up its tree until its registers land with the
   rest;
4. balances the two inputs of each clock mux, as described below;
5. measures the mean sink arrival of each tree, gated or not, leaving out the
   SRAMs and the dividers, and adds delay cells behind each tree's feed
   buffer until the mean reaches 2.6 ns, 0.1 ns under the target, so that every routed tree comes
   out early and the trim step has only to add delay. Each cell is tried as
   each of the kit's delay cells and buffers in turn, and the one that lands
   nearest the aim, at most 0.03 ns past it, stays;
6. delays each SRAM clock pin to its clock's mean where the tree taps it
   early, since 0.6 ns between an SRAM and the registers of its clock would
   break the skew limit within a domain;
7. times both modes with the derates, and repairs setup and then hold.

The leaf clusters are sized for power. Most of a tree's power is in its leaf
drivers, and up to release 3.0, with clusters held to 50 um, about five sinks
stood behind each leaf driver, mostly ``sg13g2_buf_4``. Those drivers drew
1.70 mW of the 2.75 mW of the ``clk_smp`` tree in the release 3.0 run, and
the trees drew 4.606 mW in all, against 3.608 mW in the release 3.1 run. A
``sg13g2_buf_2`` on the upper levels too made the gated ``clk_half`` trees
about 0.09 ns later, so those levels keep the larger buffers. The clk_smp
gates hang on the head, as the unit gates do, because a shared load feed's
tree reached them late, and the trim step can only add delay toward the
window of 2.6 to 2.8 ns (Clocks and resets, Clock tree and gating checks).

Every step times the wires as sign-off extracts them. Sign-off takes the
kit's nominal extraction rules and adds 12% of capacitance at the slow corner
and takes 12% off at the fast one, so ``design.tcl`` scales the platform's
wire values of each corner the same way for the estimates, and the
extraction of each corner likewise.

Without the skew limit the tree builder spends skew on data paths. The
clk_half tree then had 0.7 ns of skew as built, and its sinks spread from
2.55 to 2.84 ns on sign-off's extraction.

The table gives the mean register arrival of each tree on placement
estimates, nominal at the slow corner, in the release 1.0 run, before the
trim step.

.. list-table::
   :header-rows: 1

   * - Clock
     - As built (ns)
     - Delay cells
     - After the aim (ns)
   * - clk_smp
     - 1.17
     - 8
     - 2.61
   * - clk_half
     - 2.58
     - 0
     - 2.58
   * - clk_q
     - 1.92
     - 1
     - 2.60
   * - clk_cfg
     - 1.18
     - 3
     - 2.63

The divider, its branch and the mux take about 0.55 ns before the clk_half
and clk_q trees. The clk_half tree, with 1,807 register sinks spread over the
correlator and the banks, is the longest as built and needs no delay cell.
Its latest sinks lie in the bank channels, where routing adds most to the
estimates. After routing, on the layout tool's extraction, the mean arrivals
of the clk_smp and clk_q trees came out 0.05 and 0.07 ns below these
estimates and the clk_cfg tree 0.05 ns above (release 1.0 run), which is why
the trim step sets them again.
The Integration chapter gives the routed insertion delays and the Clocks and
resets chapter the skew.

Shift mode
~~~~~~~~~~

In shift mode ``test_mode`` switches the clk_half, clk_q and clk_cfg trees to
the ``clk_smp`` pin through the test inputs of their muxes. Each tree keeps
the same insertion delay in both modes if both inputs of its mux arrive
together, so ``cts.tcl`` adds delay cells to the earlier input of each mux
until they do. The test inputs of the clk_half and clk_q muxes wait for the
divider, about 0.5 ns, and the ``clk_cfg`` pin waits for the wire from the
``clk_smp`` pin, about 0.45 ns. Without this the clk_cfg tree landed over 1 ns
after the clk_q tree in shift mode, and the bridge's crossing paths missed
hold there by up to 0.5 ns. With it, sign-off's clocks check put the mean
clock arrival in shift mode at 2.51 ns at the slow corner in the Sign-off
pass run, against 2.54 ns for clk_smp in functional mode.

Hold repair
~~~~~~~~~~~

Sign-off times each corner in a session of its own, so the repairs keep a
margin of 0.08 ns for what the estimates miss. Each repair times both modes,
each with its own constraints, so the shift paths are repaired together with
the functional ones. ``cts.tcl`` repairs hold at the slow corner, where the
SRAM inputs need about 0.9 ns. ``route.tcl`` repairs hold at both corners
before global routing, repairs slew and load on the global routes (nets that
timing repair rebuilt can run round the SRAMs), and repairs hold once more on
the global routes, where the wires to the SRAM inputs came out shorter than
on the placement estimates. The SRAM clock pins get 0.07 ns more hold
uncertainty than the constraints' 0.05 ns, so with the margin the SRAM inputs
keep 0.1 ns in hand on the estimates.

Clock trim
----------

The routed trees differ from the placement estimates that ``cts.tcl`` aimed
them on, so ``trim.tcl`` sets their insertion delay again on the routed
layout. It extracts the wires at the slow corner with sign-off's capacitance
and measures every register and SRAM clock pin without the derate, the
dividers left out. It brings the mean of each clk_smp and clk_cfg tree to
2.72 ns and the means of the clk_half and clk_q trees to the trimmed clk_smp
mean, each within 0.01 ns where the cells allow. Each tree, gated or not, is
trimmed in its own root chain behind its feed buffer, by swapping a chain
cell for another buffer or delay cell or adding one behind the feed buffer,
keeping the change that lands nearest the aim. The feed buffers keep their
size, since resizing them moved the other trees of the clock. An SRAM
clock pin that comes more than 0.08 ns before its clock's mean gets up to
three buffers of its own.

Each round then legalizes the changed cells alone, removes the wires of the
nets that they touch, routes those nets again globally and in detail, and
extracts again, since the new nets have no extracted wires until they are
routed. A swap that was tried and undone also leaves its nets without wires,
and those are routed in the same round. The step stops after a round that
changes nothing, and after four rounds at most.

The layout tool's extraction gives the nets about 8% more capacitance than
sign-off's, from the same rules file, so on sign-off's extraction each
trimmed mean lands 0.01 to 0.02 ns under the figure that the trim step
measured, so the step aims 0.02 ns above 2.7 ns. A tree that comes out late
on placement estimates cannot be trimmed down. The clk_half tree behind the
banks' gate, whose registers lie along the bank channels, is the latest as
built and needs no delay cell. The Clock trim run record gives the figures, and a trial that aimed
the tree step at 2.7 ns instead, which left clk_half about 0.07 ns late.

ECO
---

``eco.tcl`` takes the trimmed layout and repairs what still misses on its
extracted wires. It extracts the wires once, writes the parasitics of each
corner with the capacitance that sign-off gives that corner, and times both
modes at the slow and fast corners, each mode with its own constraints and
each scene with its own corner's parasitics. The constraints are read after
the parasitics, since the port budgets count from the register clock pin
nearest the mean arrival as they are read. The step prints setup and hold
slack, their totals, and the slew, capacitance and fanout failures of each
mode and corner, first before and then after each round of repair.

A scene misses where setup slack is below 0, hold slack below 0.02 ns, or any
slew, capacitance or fanout limit fails. In the release 1.0 run sign-off's
hold slacks came within 0.01 ns of the step's own (+0.031 against +0.029 ns
in shift mode at the fast corner) and its setup slack 0.08 ns higher
(+1.323 against +1.240 ns), so the margins are small. Where nothing misses, ``7_eco`` is a
copy of ``7_trim`` and the step says so. Otherwise each round

1. repairs slew, capacitance and fanout where they fail, setup by sizing
   cells alone, and hold by delay cells, with a delay cell before each pin
   that the hold repair left short, unless it breaks setup;
2. locks every cell that kept its place and size, legalizes the new and
   resized cells, and places the others again;
3. removes the wires of every net that a new or resized cell touches, routes
   those nets globally and in detail, and fills the rows again;
4. extracts and times the layout again.

Nets that a repair adds have no extracted wires until they are routed, so a
few ends can come out short of the margin after the first round, and a
second round mends them. The step stops after three rounds and names what
still misses.

In the ECO stage run, on a copy of the routed layout with the hold margin
raised to 0.1 ns, the step repaired 45 hold ends at the fast corner with 21
delay cells and 17 resized cells, routed the 76 nets that they touched without
a violation or an antenna fault, and a second round mended the last two ends.

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold before (ns)
     - After round 1 (ns)
     - After round 2 (ns)
     - Setup after (ns)
   * - func, slow
     - 0.190
     - 0.257
     - 0.257
     - 1.239
   * - func, fast
     - 0.055
     - 0.075
     - 0.100
     - 3.067
   * - shift, slow
     - 0.190
     - 0.257
     - 0.257
     - 21.393
   * - shift, fast
     - 0.055
     - 0.075
     - 0.102
     - 22.725

Checks
------

``check_floorplan.tcl`` reads the placed DEF (``build/pkda/place.def``, or the
file in ``CHECK_DEF``) and fails if any of these does not hold. A check that
cannot run counts as failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds when
   * - aspect ratio
     - the die is 1.6 to 1 within 0.5%
   * - keep-out
     - no cell enters it, a placement blockage covers it within the core,
       routing blockages on Metal1 to Metal5 cover it, no row reaches or
       touches it, and no supply wire on those layers enters it
   * - utilization
     - 50.5 to 53.5%, as defined in the Outline section, with the spares
       counted, and the spares within one point
   * - macros
     - R0 or MX, on the 5 nm grid, inside the core
   * - pins
     - each port on its edge: west pins above the keep-out, DAC pins on the
       lower half of the east edge, register port pins west of the banks and
       test pins east of the delay memory
   * - scan chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, none empty, every
       scan flop but the listed spares on exactly one, no spare on any,
       each ending on a flop with a reset, no synchronizer stage or divider
       among them
   * - spare cells
     - every listed spare present with its master, each input of a spare
       gate or flop (the flop's clock included) driven by a listed tie,
       every output open, each tie driving eight listed spares at most,
       every cluster with the same mix and one flop, and every functional
       cell within 150 um of a cluster's centre
   * - clock gates
     - the test enable of every clock gate comes from ``scan_en``, and each
       gate of the RTL lies within 20 um of the centroid of its registers, plus
       the distance to the nearest row
   * - routing layers
     - the flow's scripts route signals on Metal1 to Metal5 only and draw no
       grid on TopMetal2, and the layout has no supply wire there

``make bad_flow_check`` runs the check on
``tests/cases/floorplan_bad_keepout.def``, a small layout with the wrong
aspect ratio, a cell in the keep-out, no blockages, a macro turned R90, pins
on the wrong edges and no scan chains, and passes only when the check fails.
Two more cases are made at check time from the build's ``place.def``:
``make bad_flow_check_spare`` moves the clock pin of the first listed spare
flop onto ``clk_smp``, and ``make bad_flow_check_cluster`` removes the first
listed cluster. Each passes only when the check fails. ``make
spare_distance`` runs ``scripts/spare_distance.py`` on ``place.def``, which
prints the farthest functional cell from a cluster holding each spare type,
with the count of each type, and fails over 150 um.
