ECO stage
=========

The ECO stage times the routed database in both modes at the slow and fast
corners, one corner at a time, on per-corner parasitics scaled as sign-off
extracts them, and repairs only where something misses. On the routed layout
of the frozen design nothing misses, so the stage passes the database through
unchanged:

.. code-block:: text

   eco: before scene         setup      tns     hold      tns  slew   cap fanout
   eco: before func_slow     1.240    0.000    0.190    0.000     0     0      0
   eco: before func_fast     3.066    0.000    0.055    0.000     0     0      0
   eco: before shift_slow   21.390    0.000    0.190    0.000     0     0      0
   eco: before shift_fast   22.724    0.000    0.055    0.000     0     0      0
   eco: nothing misses, so 7_eco is the routed layout unchanged

To see the repair act, the stage was run once on a copy of the same database
with its hold target raised to 0.1 ns, which 45 fast-corner endpoints then
missed. The first round inserted 21 delay buffers, resized 17 cells and
rerouted 76 nets, with no router violation and a clean antenna check, and
reached +0.075 ns, because the new nets had no extracted wires during the
repair. A second round added 2 buffers and reached +0.100 ns. Sign-off's
slack, electrical, routing and antenna checks then passed on that copy
(setup +1.322 ns, hold +0.097 ns). The router also rewired two clock nets
that the repair had not touched. The copy and its settings were not kept.
