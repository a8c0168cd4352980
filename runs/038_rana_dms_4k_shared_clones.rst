##########################################################################
Run 038: the second clock power attempt, clones shared between groups
##########################################################################

A trial of ``rana_dms_4k`` from a copy of the working tree at ``91df87c``
with run 037's wider groups, on run 034's synthesis and the trial's
placement, ``THREADS=8``, to the global route, and the clock stage's estimate
(``make clock-power-estimate``). Its code did not land.

Measures, worked out before the run
===================================

- *A clone only where no neighbouring clone's group is within reach.* Up to
  four groups of one gate within 400 um share one clone at their middle,
  which drives each group's driver, so every gated register keeps its depth.
  A set whose clone would drive its entries over the slew plan is split.
  Expected: about 40 fewer tips, 0.5 mW less at about 0.8 of its binned rate.
- *The trunk, the shared tree, the west branch and the arrival balance cells
  at twice the spacing of Metal4 and Metal5* (a non-default routing rule on
  404 nets). Expected: about a fifth of the coupling of about 45 mm of wire
  that switches in every cycle, about 0.2 mW at a binned rate of 1, seen only
  once routed and extracted.
- The routers keep 0.2 of Metal3 (run 037).

Result on the estimate
======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First full pass's route stage
     - Run 037's attempt
     - This attempt
   * - Clock, full load (estimate)
     - 11.890 mW
     - 11.109 mW
     - 11.342 mW
   * - Blanking / binned clock power (estimate)
     - 3.580 / 6.090 mW
     - 2.910 / 5.340 mW
     - 3.109 / 5.545 mW
   * - Blanking / binned share of standard-cell power (estimate)
     - 7.1% / 35.1%
     - 6.0% / 34.3%
     - 6.3% / 34.5%
   * - Gates and clones
     - 215
     - 166
     - 162
   * - Arrival balance cells
     - 399
     - 234
     - 297
   * - Register tips' middles before the balance
     -
     - 2.311 to 2.678 ns
     - 2.159 to 2.753 ns

Only four groups were served by another group's clone: with groups already
800 um wide, most of a gate's groups stand farther apart than 400 um, or their
clone would pass the slew plan. The latest register tip's middle came 0.075 ns
later than in run 037 (2.753 against 2.678 ns); a clone that drives two group
drivers is slower than one that drives one. The balance brings every tip to
the latest less 0.05 ns, and 63 more arrival balance cells (+0.355 mW) cost
more than the four clones saved. The balance then did
not settle: from its fifth round on it added and changed one cell a round until
its tenth.

What it taught
==============

The tip that comes latest sets the balance of every other tip. A measure that
saves a few tips but makes one of them later costs arrival balance cells in
every cycle. Shared clones were not taken further. The wider spacing could not
be judged here, since the estimate takes its wire's capacitance from the
layers' mean, not from the spacing; it was tried on its own in run 039.
