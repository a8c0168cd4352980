###############################################
Run 008: global route without a net-order retry
###############################################

The global route stage used to try up to eight random net orders and keep the
first one without overflow. The shortage that it hid was found in the grid,
the grid was changed, and the stage now routes once in the router's own net
order and stops on any overflow. The netlist is the frozen one of commit
``81cc15d``, synthesized as on main. All runs used 4 threads, at which the
placement, clock tree and global route of the main layout repeat those of the
8-thread build exactly.

Where the route ran short
=========================

The clock-stage database of each placement was routed in all eight net orders
(order 0 is the router's own), and the router's gcell grid was read after each
route. A gcell counts as short when its usage (reserve, blockages and wires)
exceeds its tracks on a layer. The grid's count agreed with the router's
overflow markers in every one of the 64 routes (seeds 1 to 3 on the old grid,
seeds 1 to 5 on the new one).

.. list-table:: Gcells short by one track, old grid
   :header-rows: 1

   * - Placement seed
     - Net orders with overflow
     - Short gcells, layer and place (um)
   * - 1 (the main layout)
     - 3, 4
     - Metal3 at (1317.8, 895.5) and at (1109.0, 902.7), horizontal
   * - 2
     - 5, 7
     - Metal3 at (900.2, 333.9) and at (900.2, 283.5), horizontal
   * - 3
     - all eight, 1 to 4 gcells each
     - Metal2 at (1317.8, 917.1), vertical; Metal3 and Metal5 at
       (1526.6, 398.7 to 413.1) and at (1073.0, 816.3 to 859.5), horizontal

The 16 routes that overflowed (seeds 1 to 3 on the old grid, seed 3 on the new
one) left 28 gcells short. Every one lies in the gcell column of a TopMetal1
strap's via stacks (5) or in the column beside it (23), and 20 of them are short
of horizontal tracks (19 on Metal3, 1 on Metal5). The stacks close 5 to 6 of the
23 vertical tracks that the reserve leaves in their gcell and part of the
horizontal tracks at each rail, so a strap column has about 5 free tracks fewer
than other columns vertically and 2 fewer horizontally.

Two kinds of place recur. The first lies below the line memory band between
the mouths of channels 1 and 2, where the read buses turn toward the window,
and at the west corner of channel 2's mouth, where a ``VSS`` strap runs 7.7 um
into the channel. There the horizontal tracks were the tightest in the block:
the 1,290 gcells of that strip had 5.9 free tracks on average and 60 to 72 of
them had none. A ``VSS`` Metal5 strap ran 14 um below the band's keep-out
through the strip and closed 12 of the 17 Metal5 tracks of its gcell row, and
the ``VDD`` and ``VSS`` straps 55 and 97 um below the keep-out did the same.
The second lies in the lane logic, mostly near a Metal5 strap's row. There the
horizontal tracks are nearly all used, and each 5 um Metal5 strap took 12 of
17 Metal5 tracks.

The grid change
===============

The Metal5 straps of the logic band are now 2.5 um wide, which closes 6 of a
gcell's 17 Metal5 tracks, and they end 100 um below the band's keep-out
(``BAND_STRAP_CLEARANCE``), which drops the three straps of the strip below the
band. The TopMetal1 straps, their via stacks and the placement scripts are
unchanged.

.. list-table:: Global routes of the frozen netlist, eight net orders each
   :header-rows: 1

   * - Placement seed
     - Clean orders, old grid
     - Clean orders, new grid
     - Router's own order, new grid
   * - 1
     - 6 of 8
     - 8 of 8
     - clean
   * - 2
     - 6 of 8
     - 8 of 8
     - clean
   * - 3
     - 0 of 8
     - 4 of 8
     - 2 gcells short on Metal3, at (1526.6, 384.3) and (1483.4, 434.7)
   * - 4
     - not run
     - 8 of 8
     - clean
   * - 5
     - not run
     - 4 of 8
     - clean

The seed is the placer's own (``make route PLACE_SEED=N``, default 1). Orders
4 to 7 of seed 5 left one to three gcells short on Metal3, in the strap column
at x = 950.3 um in lane 0 and once beside the strap at x = 1117.9 um below the
band. Seed 3 still overflows in its own order, by one track in two gcells of
lane 0 beside the straps at x = 1494.9 and 1536.8 um (this placement puts lane 0
east of the window, where seeds 1 and 5 put lane 1), and the route stage stops
there with its report and map, as it must.

Headroom
========

Free tracks beyond the router's reserve in the router's own net order, from
``scripts/route_headroom.py`` (``headroom.rpt`` of the route stage). Mouths are
the six gcell rows below the band's keep-out across each channel. Strap columns
are the gcells that hold a TopMetal1 strap's via stacks, below the mouths. V is
Metal2 and Metal4, H is Metal3 and Metal5; each cell gives the mean and, in
parentheses, the gcells without a free track.

.. list-table::
   :header-rows: 1

   * - Region
     - Seed 1, old
     - Seed 1, new
     - Seed 2, old
     - Seed 2, new
     - Seed 3, old
     - Seed 3, new
   * - Channel 1 mouth, H
     - 5.7 (0)
     - 7.1 (1)
     - 5.2 (3)
     - 6.5 (0)
     - 5.4 (0)
     - 7.2 (0)
   * - Channel 2 mouth, V
     - 13.0 (0)
     - 13.8 (0)
     - 12.8 (0)
     - 13.2 (0)
     - 12.7 (0)
     - 13.7 (0)
   * - Channel 2 mouth, H
     - 6.7 (7)
     - 7.9 (4)
     - 6.7 (6)
     - 7.1 (4)
     - 6.5 (6)
     - 7.8 (5)
   * - Below the band, channels 1 to 2, H
     - 5.9 (60)
     - 7.6 (18)
     - 5.6 (72)
     - 7.6 (32)
     - 5.7 (63)
     - 7.5 (23)
   * - Strap columns, V
     - 13.4 (19)
     - 13.5 (26)
     - 13.4 (28)
     - 13.5 (26)
     - 13.4 (20)
     - 13.5 (21)
   * - Strap columns, H
     - 16.7 (39)
     - 17.8 (19)
     - 16.6 (43)
     - 17.9 (27)
     - 16.6 (48)
     - 17.8 (26)
   * - Other columns, V
     - 18.3 (0)
     - 18.3 (0)
     - 18.3 (1)
     - 18.3 (0)
     - 18.3 (0)
     - 18.3 (0)
   * - Other columns, H
     - 18.6 (38)
     - 19.8 (19)
     - 18.6 (67)
     - 19.8 (30)
     - 18.6 (63)
     - 19.8 (26)

Channels 0 and 3 keep at least 2 free tracks in every mouth gcell, before and
after.

Route stage
===========

``route_globally`` routes once, without ``set_global_routing_random``, and
counts both the router's markers and the gcells over capacity in its grid.
The route stage writes the free tracks of every gcell and the headroom report,
and stops on any overflow, after which the make target draws the congestion
map over the clock stage's layout. The detailed route stage routes the same
way. Run on the old grid's seed-3 placement, the stage failed as it should:

.. code-block:: text

   global route: 2 gcell edges marked short of tracks, 2 gcells over capacity in the grid
   Error: route.tcl, 18 the global route leaves 2 gcell edges short of tracks, see .../route/congestion.rpt
   congestion map: 2 gcell edges short of 2 tracks, worst 1, in .../route/congestion.png

Grid, drop and timing
=====================

The main layout (seed 1) was built to GDS by ``make final`` and judged by
``signoff run`` with ``--only slack,electrical,routing`` and with ``--only
ir,grid``, and by the own grid and utilization checks on the same layout and
sign-off's current files. All of them passed.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 164 s
   PASS  slack        60 of 60 items passed, 241 s
   PASS  electrical   28 of 28 items passed, 241 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  ir           2 of 2 items passed, 219 s
   drop/VDD pass 1.019 % (at most 1.6), 12.2 mV at memory_clock_delay5851 (1325.83, 1311.94)
   drop/VSS pass 0.96292 % (at most 1.6), 11.6 mV at _34040_ (1426.96, 235.044)
   check: ok    VSS Metal1     206613 pieces, worst   0.2059 mA against    0.440 mA (0.44 um wide),  46.8% of the limit, at (1148.65, 869.40)
   check: ok    VSS Metal5      11068 pieces, worst   1.3390 mA against    5.000 mA (2.50 um wide),  26.8% of the limit, at (1078.51, 740.46)
   current check: 0 failures
   check: ok    utilization 53.61%, within one point of the planned 53%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - This run
   * - Setup slack, slow corner, functional modes (ns)
     - +0.747
     - +0.770
   * - Hold slack, fast corner (ns)
     - +0.078
     - +0.091
   * - Router violations
     - 0
     - 0
   * - Static drop, worst rail
     - 9.84 mV, 0.82%
     - 12.2 mV, 1.02%
   * - Metal1 rail current, worst of limit
     - 31.9%
     - 46.8%
   * - Via stack current, worst of limit
     - 15.0%
     - 20.5%
   * - Metal5 current, worst of limit
     - 31.0% (``VDD`` strap beside the centre tap)
     - 30.7% (``VDD`` ring), 26.8% (``VSS`` strap)
   * - Cells, cell area without fill (um2)
     - 39,732, 693,934
     - 39,640, 692,818

Less Metal5 across the logic band carries less of the taps' current sideways,
so the rails and stacks near the centre tap carry more, and the drop rises by
2.4 mV. It stays 0.58 points within the limit. The centre taps lie 54 um below
the band's keep-out, so the clearance removes the three straps nearest them,
among them the ``VDD`` strap through the centre tap, which carried 3.1 mA in
run 007. The nearest Metal5 straps now run 85 um (``VDD``) and 127 um
(``VSS``) south of the centre taps.

Tried and dropped
=================

Each was judged on the same three seeds and eight net orders, with the 100 um
clearance in place and 5 um Metal5 straps unless stated.

* Clearance alone: 8, 5 and 0 clean orders of 8.
* Via stacks with one cut instead of three: 8, 5 and 2 clean orders, seed 2
  overflowing in its own order. Static drop rose to 1.34%, and the detailed
  route left 474 minimum-cut violations where the one-cut Via4 meets a Metal5
  strap.
* Via stacks with two cuts: 8, 5 and 1 clean orders.
* A 30% partial placement blockage a gcell either side of each strap, with
  two-cut stacks: the clock tree of seeds 1 and 3 reached 3.16 ns, over the
  clock stage's limit, and seed 2 overflowed by 1 to 24 gcells in every order.
* A placement density of 0.45, with one-cut stacks: 8, 1 and 5 clean orders,
  and seed 1's tree reached 2.94 ns.
* A routability target of 0.9 in global placement: 7, 6 and 1 clean orders.
* With the 2.5 um straps, Metal3 and Metal5 tracks moved 0.05 um onto the
  rails' centre lines, so that a stack's landing is nearer one horizontal
  track than two: 5, 7 and 0 clean orders, seed 2 overflowing in its own order.
* With the 2.5 um straps, one TopVia1 cut in each rail stack instead of three,
  which lands on 0.62 um of Metal5 instead of 2.3 um: seeds 1, 3 and 5 had 7,
  4 and 1 clean orders against 8, 4 and 4, seed 5 overflowing in its own order.

Not checked
===========

DRC, LVS, antennas, power, equivalence of the new placed netlist, the early
check and the rest of sign-off were not run on the new layout, and the README's
results still come from run 007. Only seeds 2 and 3 beside the main one were
placed on the old grid, only seed 1 went past the global route, and seeds 3 and
5 still overflow in some orders on the new grid, seed 3 in its own. The strap
columns' vertical headroom is unchanged. The clock tree was built again for
each placement by the unchanged clock stage, and its level count (21 or 22) was
not judged here. The headroom figures count the router's own capacity model,
whose reserve and blockages were read from its gcell grid and not derived
independently.
