#########################################################
Run 014: hold buffers, clock power and utilization margin
#########################################################

Release 1.0 left three figures where a block owner would not: 2,070 hold
buffers (22,237 um2), 12.44 mW of clock power at full load, and a utilization
of 53.91%, 0.09 points inside the own bound of 54%, which placement seed 3
exceeded. This run found the causes on the release 1.0 layout, changed the
clock stage, the scan order and the ECO, and measured the result on the
committed placement and on four other seeds. The RTL, the outline and the
testbench are those of release 1.0. Every figure below comes from the flow of
commit ``1c4353b`` on the committed placement unless a row names another
layout; the sign-off figures come from ``signoff run --only
slack,clocks,electrical,power,ir`` on that layout, and release 1.1 (run 015)
judges the same layout in full.

Hold buffers
============

Release 1.0 inserted 1,001 hold buffers in the clock stage and 1,069 in the
ECO. Three causes were found.

The layout tool's hold repair pads, by default, every end whose slack lies
within some amount beyond the margin, so that slack is kept in hand. Timed on
the routed release 1.0 layout, the ECO found 14 ends under 0 and inserted 1,069
buffers at a margin of 0.06 ns, ending at 0.105 ns. With only the ends under the
margin padded it inserted 6 and ended at 0.061 ns. Of the 1,069, 604 sat ahead of
scan inputs (``SCD``) on links that met the margin already, for example with
0.085 and 0.101 ns before the ECO.

The 0.06 ns margin covered a difference between the ECO's extraction and
sign-off's at the memories' pins. The ECO read one nominal extraction into both
corners, where sign-off scales capacitance by 1.12 at the slow corner and 0.88
at the fast corner. Compared end by end on the release 1.0 layout at the fast
corner:

.. list-table:: Sign-off's hold slack less the ECO's, release 1.0 layout, fast corner
   :header-rows: 1

   * - Ends
     - ECO at nominal capacitance
     - ECO with sign-off's scaling
   * - Memory pins (691)
     - -52 to +5 ps
     - -26 to +5 ps
   * - Other ends (7,861)
     - -59 to +21 ps
     - -41 to +31 ps
   * - Other ends under 0.12 ns
     - down to -12 ps
     - down to -15 ps

The largest differences lie on heavily loaded nets, where the two extractions
differ most, and none of those ends is near the limit. The ECO now scales its
extraction as sign-off does and aims 15 ps past the 50 ps target at every end
and 30 ps past it at the memories' pins. The first layout of this run then
showed 5 input ends that sign-off failed by up to 15 ps (``s_axis_tdata`` to
``u_frame_timer.beat_pixels``): the port budgets count from the register
nearest the mean clock arrival, and the ECO had chosen it before its
extraction. It now reads the constraints again after extracting. The ECO's
first pass left ends up to 25 ps under its target once its changed nets were
routed and extracted (0.041 ns against 0.065 ns), so it runs twice.

Most of the clock stage's hold buffers pad the memories' inputs, which they
hold 0.39 to 0.41 ns past the clock at the fast corner. A delay cell gives about
0.24 ns there, so a write data pin clocked with its register needed two. The
memories now have branches of their own, balanced 0.3 ns before the registers
at the slow corner, and the clock stage repairs hold only where it misses, with
the ECO bringing every end to its target. The steps, each measured on the
committed placement:

.. list-table:: Hold buffers, clock stage and ECO, committed placement
   :header-rows: 1

   * - Flow
     - Clock stage
     - ECO
     - Total
   * - Release 1.0
     - 1,001
     - 1,069
     - 2,070
   * - Release 1.0's routed layout, ECO padding only the ends under 0.06 ns
     - 1,001
     - 6
     - 1,007
   * - Clock stage padding only misses, at 50 ps
     - 997
     - 11
     - 1,008
   * - and the memories 0.3 ns early, the memory clock delay cell chosen by the missing time
     - 878
     - not routed
     -
   * - Final tree, clock stage margin 50 ps, 30 ps and 0 (leaves of 220 um)
     - 
     - 
     - 1,007, 952, 814
   * - Final flow
     - 780
     - 31
     - 811

The second and third rows used the ECO margins of that step (60 ps, then 50 ps
with 55 ps more at the memories' pins, on the unscaled extraction). The fourth
layout overflowed the global route by one track in two gcells and was not taken
further. In the final layout 649 hold buffers pad memory write data, 48 memory
addresses and 11 memory enables, 103 pad the input of another buffer, and none
a scan input.

Scan order
==========

The chains are ordered again in the clock stage by the tree: flops under one
leaf together, then the leaves of a group, the groups of a gate and the gates,
each entered by a flop clocked no later than the last one at the fast corner
where one lies within 150 um more wire (clock stage log):

.. code-block:: text

   scan order: before, 5911 links: 2436 under one leaf, 1089 in one group, 264 under one gate, 2122 across gates; wire 132.3 mm
   scan order: before, links between groups or gates: 1211 with the capture clock no later than the launch clock at the fast corner, 1175 later
   scan order: after, 5911 links: 5092 under one leaf, 649 in one group, 105 under one gate, 65 across gates; wire 162.9 mm
   scan order: after, links between groups or gates: 114 with the capture clock no later than the launch clock at the fast corner, 56 later

With the same flow and the order by location, the final layout had 836 hold
buffers, 18 of them ahead of scan inputs; with the new order it has 811 and
none. The scan wire grows by 30.6 mm. Each chain still holds 845 or 846 flops,
chain 7 the configuration clock's 153, and the own scan check shifts all eight.

Clock power
===========

``make clock-power`` broke sign-off's clock figure down by the tree's classes,
on the release 1.0 sign-off run (``runs/clock_power_release_1_0.rst``) and on
this layout's (``doc/clock_power.rst`` after release 1.1):

.. list-table:: Clock power at full load, typical corner (mW)
   :header-rows: 1

   * - Class or load
     - Release 1.0
     - This run
   * - Leaves (866 and 830 cells)
     - 2.845
     - 1.368
   * - Group drivers
     - 1.341
     - 0.995
   * - Spokes (180 and 101 cells)
     - 1.106
     - 0.629
   * - Hub drivers (41 cells)
     - none
     - 0.363
   * - Balance cells, gates and branches
     - 0.667
     - 0.751
   * - Clock gates, fan-out, distribution, trunk, configuration tree
     - 0.741
     - 0.582
   * - Wire
     - 3.658
     - 3.127
   * - Flop clock pins
     - 2.073
     - 2.073
   * - Memory clock pins (estimate, typical memory Liberty)
     - 0.006
     - 0.006
   * - Total
     - 12.437
     - 9.893

The leaves' own cells took 2.85 mW, mostly ``sg13g2_buf_4`` and
``sg13g2_buf_8`` held to 0.25 ns, and the spokes carried 130 mm of the tree's
275 mm of wire, one spoke a group from the gate cluster. The leaves may now
take 0.40 ns within the same 0.2 ns slew, and 300 um (was 220 um) leaves 830 of
them; groups of one gate within 900 um share a spoke into a hub driver.

Sizing every driver for slew alone gave 8.81 mW on an earlier layout of this
run, but its routed delays strayed up to 0.26 ns from the estimate: the routed
spread between registers was 0.44 to 0.52 ns, and the own clock check failed
at 0.660 ns of skew over every sink. The spokes, hubs, groups and distribution
keep the 0.25 ns stage delay, which brought the routed spread back to 0.27 to
0.31 ns. Group drivers at 0.32 ns saved about 0.5 mW more by the placement
estimate, but gave 53.51% and 0.546 ns of skew over every sink. The tree is balanced on a global route, because balanced on
the placement estimate the same tree left setup 0.156 ns short on the global
routes and the route stage stopped.

Utilization and other seeds
===========================

Each seed was placed, routed in the router's own net order, repaired by the ECO
and measured by the own utilization check. Seeds 2 to 5 come from the same
commit's flow, run on four threads, at which the committed placement gives the
same layout as on eight.

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Global route
     - Utilization
     - Hold buffers
     - ECO setup, slow
     - ECO hold, fast
   * - 1 (committed)
     - clean
     - 53.46%
     - 811
     - +0.554 ns
     - +0.073 ns
   * - 2
     - clean
     - 53.41%
     - 797
     - +0.707 ns
     - +0.070 ns
   * - 3
     - clean
     - 53.48%
     - 846
     - +0.522 ns
     - +0.068 ns
   * - 4
     - clean
     - 53.48%
     - 949
     - +0.642 ns
     - +0.066 ns
   * - 5
     - clean
     - 53.42%
     - 880
     - +0.577 ns
     - +0.070 ns

The ECO's slacks read about 0.1 ns of setup worse than sign-off's on the
committed placement (+0.554 against +0.667 ns), since it scales capacitance
by 1.12 on every net. With the scan order but before the last tree changes,
seeds 2 and 3 overflowed the global route by one track in one gcell each (at
(943, 305) and (1318, 917) um), in the logic band and beside the third channel's
mouth, among logic nets only.

Setup
=====

The worst path of the slow corner runs from the window's row registers to the
lanes' first stage, about 7 ns of logic, and its registers sit under different
gates. Their clock arrivals moved with every tree change, and the ECO's setup
slack on the committed placement went from +0.827 ns to +0.424 ns as the tree
was made predictable. The ECO now sizes up cells on the paths under 0.55 ns,
which touched 4 ends and 6 cells here. Aimed at 0.65 ns, it took on so many
paths that the updated global routes overflowed at 346 places.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Hold buffers, clock stage and ECO
     - 2,070 (22,237 um2)
     - 811 (11,189 um2)
   * - Clock power, full load, typical
     - 12.44 mW
     - 9.89 mW
   * - Utilization
     - 53.91%
     - 53.46%
   * - Setup, functional modes, slow (sign-off)
     - +0.630 ns
     - +0.667 ns
   * - Hold, fast (sign-off)
     - +0.100 ns
     - +0.063 ns
   * - Clock insertion and skew, every sink, slow (own check)
     - 2.293 ns, 0.274 ns
     - 2.397 ns, 0.457 ns
   * - Clock latency and skew at registers (sign-off)
     - 2.04 ns, 0.26 ns
     - 2.15 ns, 0.28 ns
   * - Clock slew at registers, typical (sign-off, limit 150 ps)
     - 100 ps
     - 136 ps
   * - Full-load power
     - 72.7 mW
     - 69.7 mW
   * - Static drop
     - 1.05%
     - 1.12%
   * - Worst supply rail current, of its limit
     - 73.2%
     - 53.2%
   * - Blanking and binned standard-cell power, of full load
     - 3.5%, 30.6%
     - 3.9%, 31.0%
   * - Setup, scan shift, slow (sign-off)
     - +4.521 ns
     - +4.405 ns

Worse, each with its cause: the hold slack is nearer its target, because the
ECO now pads only to it (65 ps aimed, 50 ps required) where release 1.0 kept
slack in hand. The skew over every sink is 0.457 ns because the memories are
clocked 0.3 ns early on purpose; between registers it is 0.28 ns. The clock
slew at the registers rose to 136 ps of the 150 ps limit, because the leaves are
now sized to the slew plan rather than to a stage delay. The static drop rose
from 1.05% to 1.12%, within the 1.6% limit. Its worst point lies at the same
place in both layouts, in the third line memory channel at about (1,327,
1,312) um, the farthest from the taps, at a clock leaf in release 1.0 and at a
group driver now. Within 100 um of it the cells draw 0.595 mW against 0.516 mW
in release 1.0 (sign-off's power of each cell), 0.040 mW of it in that group
driver, which is sized for a stage delay of 0.25 ns (figures from the release
runs 013 and 015). The
blanking and binned shares rose because full-load standard-cell power fell
from 60.1 to 57.2 mW, mostly in the gated branches of the tree, which blanking
keeps closed; blanking power itself rose from 2.08 to 2.24 mW and binned power
fell from 18.41 to 17.74 mW. Scan shift setup lost 0.12 ns of its 4.4 ns.

Not checked in this run
=======================

The whole sign-off, DRC, LVS, the own power, grid, scan, X and BIST checks on
seeds 2 to 5; the sign-off checks other than timing, clocks, electrical, power
and IR on the committed placement, which run 015 runs.
