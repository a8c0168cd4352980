################################################
Run 004: global route margin and a stronger grid
################################################

Two faults stopped the flow after small RTL changes: the global route
overflowed at one gcell beside line memory 4, and sign-off's static IR check
failed. Both were fixed in the floorplan and grid scripts, on the RTL of commit
``81cc15d``.

Global route
============

The router's 7.2 um gcells count from the die corner. Line memory 4's pin edge
left a strip of 1.54 um of its gcell, whose capacity was then 3, and all eight
net orders overflowed there. Line memory 3 and the central pair gap had the
same slivers. The placer had also filled the middle channels with logic of
other memories (1,130 cells in channel 2), which put 245 wires through channel
2's mouth.

The band now moves 3.36 um east, so that no memory edge leaves less than 2.5 um
of its gcell, and the floorplan check fails on a sliver. A region keeps the
first placement's cells out of the channels, except each channel's own read,
request and write registers. Placement density went from 0.60 to 0.50, since at
0.60 every net order still overflowed at the strap columns in the lane logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Net orders that overflow
     - 8 of 8
     - 1 of 8 (order 0 clean)
   * - Wires through channel 2's mouth
     - 245
     - 161
   * - Sign-off setup / hold, slow corner (ns)
     - not routed
     - +0.699 / +0.089
   * - Utilization
     - 53.5%
     - 53.5%

Two more placement seeds routed clean in net order 0. In two of three runs of
an earlier RTL the tree builder made a tree of 21 to 33 levels that the clock
stage's 3.0 ns limit stopped; it did not happen on the current RTL in 14 runs.

Power grid
==========

Sign-off read a static drop of 28 mV (2.33%) on ``VDD`` and 25.6 mV (2.14%) on
``VSS`` at 78 mW, against 1.6%. With only TopMetal1 straps reaching down to the
rails, current spread sideways only through the Metal1 rails and the 5 um ring.
The own current check also found the rails beside the centre strap at 185 to
230% of their DC limit.

The TopMetal1 straps are now 10 um wide and the ring 8 um. Metal5 straps of
5 um, one per net every 83.16 um, cross the logic band and are joined only up
to TopMetal1, so they form no via walls. Rail stacks have three cuts in a row
instead of seven, which frees Metal2 to Metal4 tracks at the strap columns for
1.7 mV more drop. The tap pins grew to 8 um at the corners and 10 um at the
centre.

.. list-table:: Same RTL and placement flow, full-load workload
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - Power (mW)
     - 70.56
     - 70.46
   * - ``VDD`` drop
     - 26.0 mV, 2.17%
     - 10.95 mV, 0.91%
   * - ``VSS`` drop
     - 23.8 mV, 1.99%
     - 9.22 mV, 0.77%
   * - Metal1 rail current, worst of limit
     - 230%
     - 47.5%
   * - Metal5 current, worst of limit
     - 96% (ring corner)
     - 32%
   * - Global-route overflow, mean over three placements
     - 12.5 tracks
     - 5.3 tracks
