##########################################################################
Run 039: the third clock power attempt, wider spacing on the ungated tree
##########################################################################

A trial of ``rana_dms_4k`` from a copy of the working tree at ``91df87c``:
run 037's wider groups, with the trunk, the shared tree, the west branch and
the arrival balance cells routed at twice the spacing of Metal4 and Metal5
(run 038's rule, 404 nets), and the routers keeping 0.2 of Metal3;
``THREADS=8`` to the global route, six threads to the ECO. Its code did not
land.

Measure, worked out before the run
==================================

The nets that switch in every cycle hold about 45 mm of wire on Metal4 and
Metal5 (run 036), about 1 mW. Twice the spacing lowers their coupling to the
neighbouring tracks; a fifth of it is about 0.2 mW at a binned rate of 1, which
lowers the binned share. The estimate cannot show it (run 038), so the attempt
was to be judged on the routed layout.

Result
======

The clock stage and the global route were run 037's in every figure (166 gates
and clones, 234 arrival balance cells, middles 2.311 to 2.678 ns), and the
route stage left no gcell over capacity (39 of the middle band's horizontal
gcells at no free track against 51 in run 037). The detailed route passed. The
ECO's first pass added 109 cells and tore 601 nets; the incremental global
route left an overflow of 18 and, after its own reroutes, 4 places over
capacity, and the ECO stopped there:

::

  eco: 109 cells added, 601 nets routed again
  Error: eco.tcl, 103 the updated global routes overflow at 4 places

Run 037's layout, at the default spacing, passed the same ECO with 128 cells
added and 621 nets torn. Once routed at twice the spacing, the ungated nets
leave the ECO's reroutes too few tracks in the middle band. (One earlier start
of this ECO also stopped, with its extraction ending early; run again alone,
the extraction of the same layout finished and wrote its parasitics.)

What it taught
==============

No routed figure was reached, so the spacing's gain is not measured. Wider
spacing on the ungated tree needs tracks that the middle band does not have
at this outline, at least for the ECO's reroutes. It was not taken further.
Run 037's tree is the one that goes on to the release (run 040).
