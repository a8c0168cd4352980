####################################################################################
Run 036: rana_dms_4k's routed clock classes against release 1.7, and power by kind
####################################################################################

The derivative's first full pass (run 034, commit ``7947437``) draws 11.463 mW
of clock power against its bound of 10.0 mW. Before any measure was tried, the
excess was attributed again from that pass's routed classes, measured as
release 1.7's were, and the clock stage's estimate was read on the same
layout. Nothing was built: every figure here is computed from run 034's and
release 1.7's own outputs.

Commands
========

In a clone of ``ac836e2`` with the changes of ``62f0d36``, on run 034's build
and sign-off outputs and release 1.7's (run 032), two threads a session:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Command
     - Wall time
     - Result
   * - ``make DESIGN=rana_dms_4k power-kinds KINDS_RUN="run 034"``
     - 17 min 8 s
     - ``036_power_kinds.rst``; the four kinds add up to the power check's
       standard-cell totals within 0.0003% in each run
   * - ``make DESIGN=rana_dms_4k clock-classes`` with release 1.7's tree and
       sign-off outputs
     - 3 s
     - ``036_clock_classes.rst``
   * - ``make DESIGN=rana_dms_4k clock-power-estimate`` on run 034's own
       route stage, six threads
     - about 27 min (beside other runs)
     - 11.890 mW at full load, blanking 7.1%, binned 35.1% (estimate); exit
       status 2, since the estimate is over the bound
   * - the same two generators on run 035 (``rana_dms``)
     - 18 min 45 s, 4 s
     - kinds within 0.0003% of the totals

The sums' check was seen to fail on a bad input: with the binned run's cell
list cut to 199,999 of 239,211 rows, the table step stopped ("the kinds add
up to 0.2451 mW, the timer's standard cells 21.4307 mW") and wrote nothing;
with 30 register rows removed, the row-count check stopped it.

Routed classes
==============

``036_clock_classes.rst`` holds the tables. Release 1.7's 10.459 mW at
130 MHz is 9.494 mW at 118 MHz (its energy a cycle is the same), so the gap is
+1.970 mW. Counting each group of classes with its own wire:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Cells, run 034
     - Cells, release 1.7
     - Excess (mW)
     - Binned-to-full ratio
   * - Balance and delay cells (arrival, one-leaf groups, read leaves,
       memory tips)
     - 489
     - 247
     - +0.521
     - 0.92
   * - Leaves
     - 877
     - 853
     - +0.429
     - 0.30
   * - Shared tree and west branch
     - 96
     - 55
     - +0.410
     - 1
   * - Group drivers
     - 194
     - 167
     - +0.338
     - 0.30
   * - Clones
     - 150
     - 111
     - +0.221
     - 0.76
   * - Trunk
     - 4
     - 3
     - +0.049
     - 1
   * - Flop clock pins, tips, gates, configuration tree
     -
     -
     - about 0
     -

The wire is 223.9 mm against 188.2 mm and holds +0.740 mW of the gap: the west
branch's 18.0 mm (+0.327 mW), the leaves' 113.3 mm against 100.5 mm
(+0.276 mW) and the group drivers' 57.4 mm against 50.4 mm (+0.154 mW). The
trial's estimate by class (run 033) put +1.14 mW in the wire; routed it is
+0.74 mW, and the arrival balance cells, 399 against 219, which the trial did
not name, are the largest single class of the excess. They switch in every
cycle.

The classes that switch in every cycle (trunk, shared tree, west branch,
arrival balance cells, ungated and memory tips, configuration tree) draw about
2.82 mW; with the clones' clock inputs and their wire the tree's blanking power
is 3.450 mW, not the plan's 3.1 mW.

Power by kind and the binned share
==================================

``036_power_kinds.rst`` splits the own power check's three runs by kind of
cell. In run 034:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Kind
     - Full load (mW)
     - Blanking (mW)
     - Binned (mW)
     - Binned to full
     - Points of the binned share
   * - Clock tree
     - 11.464
     - 3.450
     - 5.882
     - 0.513
     - 9.59
   * - Registers
     - 30.950
     - 0.668
     - 9.546
     - 0.308
     - 15.57
   * - Logic
     - 17.284
     - 0.004
     - 5.512
     - 0.319
     - 8.99
   * - Memory interface
     - 1.625
     - 0.001
     - 0.492
     - 0.303
     - 0.80
   * - Standard cells
     - 61.322
     - 4.123
     - 21.431
     - 0.349
     - 34.95

The clock tree is the only kind whose binned-to-full ratio is above the share,
so a cut from its classes that switch in every cycle lowers the share, and a
cut from its gated classes alone raises it. With the measured ratios, 1.46 mW
taken from the gated classes alone gives 35.07%; holding 34.5% needs about
0.49 mW of the cut from the ungated classes (DV-12).

The estimator on the same layout
================================

On run 034's own route stage the clock stage's estimate reads 11.890 mW, 0.427
mW (3.7%) above the routed 11.463 mW. Every class of cells reads within a few
microwatts of its routed figure; the difference is in the wire (3.784 against
3.368 mW), since the global route's lengths of the leaves' short nets on
Metal2 and Metal3 are longer than the detailed route's. The estimate's binned
share is 35.1% against the routed 34.9%. The plan's reading that the estimate
runs 1% low came from the trial's estimate (run 033, 11.347 mW) against the
first full pass's routed figure, two different layouts. On one layout the
estimate runs high, so an attempt's routed figure is expected near its
estimate less about 11% of its wire, and the plan's threshold of 9.88 mW for
going on to routing stands in the specification as about 10.37 mW on the
estimate.

What it decided
===============

- The first attempt aims at the balance cells, the clones and the shared tree's
  tips together: fewer register groups, so fewer tips, clones and arrival
  balance cells, all of which switch in every cycle (run 037).
- The wire of the leaves and the group drivers is gated (ratio 0.30): cutting
  it alone raises the binned share.
- Attempts are compared on the estimate against 11.890 mW, the first full
  pass's own estimate, not against its routed figure.
