First layout
============

The first routed run took the netlist of the first synthesis through the
floorplan, scan insertion, power grid, placement, clock trees and routing,
and streamed the result to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1669.44 x 1043.28 um
   * - utilization at placement, after scan
     - 51.9%
   * - router violations
     - 0
   * - antenna violations
     - 0
   * - worst setup slack
     - +1.63 ns
   * - total negative setup slack
     - 0.00 ns
   * - worst hold slack
     - +0.03 ns

The four correlator banks stand in a column from x = 816.96 um to
1601.44 um, 60 um short of the core's east edge. Global routing left 1,973
edges over their adjusted capacity, by 5,612 tracks in all, and every one of
them still had free tracks. Detailed routing ended with no violation, and
the antenna check after it found none.

The slack figures are those of the finishing step on the extracted wires,
with the slow and fast corners loaded in one session. Such a session gives a
divided clock the slow corner's latency at the fast corner too, so its hold
figure does not stand for sign-off's, which times one corner at a time.
