#####################################################################################
Run 037: clock slew at its cause, and the first clock power attempt (wider groups)
#####################################################################################

Two changes to the clock stage and the ECO, tried on ``rana_dms_4k`` and on
``rana_dms`` from a copy of the working tree on run 034's and run 035's
synthesis, floorplan and placement (``THREADS=8``). They landed as
``91df87c`` (slew) and ``f62a149`` (groups, Metal3 reserve).

Clock slew
==========

The first full pass (run 034) had 7 of 7,955 tree pins over 0.2 ns at the slow
corner, on three nets. On run 034's final layout, timed on sign-off's slow
extraction and on the ECO's own, each net read the same to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Driver
     - Cell
     - Worst pin (ps)
     - Cause
   * - ``clock_group7452``
     - ``buf_2``
     - 226.8
     - four leaves over a 346 um half-perimeter in the west column, beside the
       map memories
   * - ``clock_group7120``
     - ``buf_1``
     - 221.8
     - two leaves 138 um apart in the middle band; the group balance made it
       smaller on the placement's estimate of its wire
   * - ``clock_trunk9507``
     - ``buf_16``
     - 210.4
     - the trunk's east leg, one segment of 1,384 um: the trunk's spacing
       (1,350 um) was chosen for speed alone, at an estimated slew of 0.218 ns

Since the two extractions agree, the ECO's step aims at 0.19 ns, 10 ps under
the bound, for the nets that the hold repair routes again beside a clock net.
On run 034's layout and sign-off's extraction, the step's sizing (``buf_1`` to
``buf_2``, ``buf_2`` to ``buf_4``) brought both group nets under the bound, and
left the trunk's ``buf_16``, which has no larger size, for the clock stage.

The fixes at their cause, in the clock stage: the trunk's spacing is held to
the level's slew plan (1,200 um at 0.180 ns in the derivative, two segments on
each leg, five trunk buffers as the plan gives), and every tree driver whose
pins pass the plan on the global routes is sized up before the balance. In the
derivative's trial this sized five shared-tree buffers, one west-branch
buffer, two group drivers and three leaves, 26.5 fF of clock input capacitance
in all (about 4.5 uW at 118 MHz). The ECO then found no tree pin over 0.19 ns
on its extraction, before or after the hold repair, in either pass:

::

  clock slew: extracted, before the ECO, worst tree net 185.7 ps (driven by clock_leaf7529), 0 nets over 200 ps
  clock slew: extracted, 0 tree cells changed, 0.0 fF of clock input capacitance added
  clock slew: extracted, after the ECO, worst tree net 185.7 ps (driven by clock_leaf7529), 0 nets over 200 ps

The fifth trunk buffer adds a level to the derivative's registers: the plan's
bound on levels is 23 (it counted four trunk buffers), and the west branch's
spokes take three segments, to keep every gated register at one depth. The
insertion on the clock stage's estimate rises from 2.475 to 2.766 ns.

``rana_dms``'s trunk legs (906 and 907 um) stay one segment at its plan's
1,275 um, no driver passes its plan on the global routes, and the ECO's step
read 187.0 ps at worst and changed nothing. Every stage from the clock tree to
the final layout came out byte for byte as run 035's (final DEF sha256
``cc1f40e8f25f``).

Clock power, first attempt: wider register groups
=================================================

Run 036 put the largest part of the excess in the arrival balance cells, the
shared tree and west branch and the clones, all of which grow with the number
of tips of the shared tree. Each register group of a gate has its own clone,
so each group is a tip. With a group span of 500 um, the derivative's lower
cell density gave 223 groups of 3.9 leaves on average.

The measure, worked out before the run: a group span of 800 um, so that
neighbouring groups of one gate merge under one clone and gating is unchanged.
Expected, from run 034's classes (about 15 uW a tip: the clone 5 uW, its
arrival balance cells 4 uW, its share of the shared tree 6 uW), about 50 fewer
tips and 0.75 mW less, less about 0.2 mW of longer group wire: about 0.55 mW at
full load, of which about 0.5 mW from the classes that switch in every cycle,
and the binned share near 34.5%.

On the estimate (the clock stage's tree on global routes, the same generator
as run 036), against run 034's own route stage:

.. list-table::
   :header-rows: 1
   :widths: 34 10 23 10 23

   * - Class
     - Cells, run 034
     - Full / blanking / binned (mW), run 034
     - Cells, attempt
     - Full / blanking / binned (mW), attempt
   * - Trunk
     - 4
     - 0.089 / 0.089 / 0.089
     - 5
     - 0.099 / 0.099 / 0.099
   * - Shared tree
     - 50
     - 0.376 / 0.376 / 0.376
     - 52
     - 0.402 / 0.402 / 0.402
   * - West branch
     - 46
     - 0.333 / 0.333 / 0.333
     - 41
     - 0.238 / 0.238 / 0.238
   * - Arrival balance cells
     - 399
     - 0.899 / 0.899 / 0.899
     - 234
     - 0.501 / 0.501 / 0.501
   * - Clock gates
     - 71
     - 0.288 / 0.120 / 0.219
     - 71
     - 0.296 / 0.120 / 0.221
   * - Clones
     - 150
     - 0.738 / 0.266 / 0.566
     - 101
     - 0.497 / 0.179 / 0.384
   * - Ungated and memory tips
     - 37
     - 0.143 / 0.143 / 0.143
     - 31
     - 0.103 / 0.103 / 0.103
   * - Group drivers
     - 194
     - 1.244 / 0.027 / 0.363
     - 163
     - 1.190 / 0.046 / 0.361
   * - One-leaf group balance, read leaf delays
     - 90
     - 0.145 / 0.025 / 0.063
     - 64
     - 0.073 / 0.008 / 0.029
   * - Leaves
     - 877
     - 1.667 / 0.056 / 0.501
     - 877
     - 1.666 / 0.056 / 0.501
   * - Configuration clock tree
     - 45
     - 0.070 / 0.070 / 0.070
     - 45
     - 0.070 / 0.070 / 0.070
   * - Wire
     -
     - 3.784 / 1.103 / 1.837
     -
     - 3.860 / 1.016 / 1.799
   * - Flop and memory clock pins
     -
     - 2.115 / 0.073 / 0.632
     -
     - 2.115 / 0.073 / 0.632
   * - Total
     - 1,963
     - **11.890** / 3.580 / 6.090
     - 1,684
     - **11.109** / 2.910 / 5.340

The attempt takes 0.781 mW off the estimate, 0.670 mW of it from the part of
the tree that switches in every cycle (the blanking column), and the binned
share on the estimate falls from 35.1% to 34.3% (blanking 7.1% to 6.0%). The
gates and clones fall from 215 to 166 and the arrival balance cells from 399
to 234. The trunk's fifth buffer costs 0.010 mW; the west branch, with 76 tips
for 105, draws 0.095 mW less despite its longer spokes; the wire rises by
0.076 mW with the longer group nets.

The estimate, 11.109 mW, is over the plan's threshold for routing, and from
run 036's reading of the estimator the routed figure is expected near
10.7 mW, still over 10.0 mW. The attempt was taken on, since each further
attempt builds on its tree, and its routed figure is the release run's
(run 040).

Routing: at the Metal3 reserve of 0.25 the global route left two of the middle
band's gcells one track over (82 at no free track, as on the first full pass),
so the route stage stopped. The longer group nets run on Metal4 and Metal5
across the band. At 0.2 none is over and 51 have no free track; the ECO gave
setup +0.280 ns and hold +0.066 ns on its extraction, 128 and 1 cells added in
its two passes.

What it taught
==============

- The middles of the register tips spread from 2.311 to 2.678 ns before the
  balance (median 2.491, 90th percentile 2.583 ns), and every tip is brought to
  the latest less 0.05 ns. A tip that comes late sets the balance of all the
  others, so a measure that makes a few tips slower costs more balance cells
  than it saves (run 038).
