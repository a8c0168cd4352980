####################################################################
Run 035: rana_dms from this checkout, a new base layout at 7.692 ns
####################################################################

The line store chooses its memory by ``LINE_WORDS``, which puts a generate
scope (``g_shallow``) into the line memories' instance paths, so ``rana_dms``
from this checkout cannot rebuild release 1.7's netlist byte for byte.
Release 1.7 stays built from ``f45d152`` (run 032). This run builds
``rana_dms`` from this checkout as a new base layout of the same function,
pins, pin order, outline, floorplan and clock tree, and signs it off against
every target of release 1.7 at 7.692 ns. Its RTL was proved equal to release
1.7's before the flow ran (the RTL change's equivalence proof, exit 0).

Commands
========

A clean clone beside the locked files, ``build/`` a link to an empty folder,
``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Command
     - Wall time
     - Verdict
   * - ``make DESIGN=rana_dms signoff-level SIGNOFF_FLAGS=--record`` at
       ``b2e3177``
     - 55 min 22 s
     - SIGNOFF PASS, 29 passed; own checks failed (below)
   * - the same at ``7947437``
     - 72 min 39 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6; not applicable: frozen,
       rebuilt, levels, faults, record); every own check passed, the bad tree
       copies each failed their check, the scan, X and BIST checks passed on
       the final netlist, and the hand-off views were built and read back;
       make exit status 0

The second clone ran beside the derivative's first full pass (run 034), so
the wall time is longer than run 032's 65 minutes. ``make paths`` and ``make
picture`` ran on the same build afterwards.

First build and its faults
==========================

The first build (``b2e3177``) passed the whole sign-off run, but three own
checks and the hand-off failed:

::

  check: FAIL  utilization 54.02%, planned 53%, within 52.0% to 54.0%
  Error: power_check.tcl, 10 build/signoff/rana_dms/parasitics/typ_1p20V_25C.spef leaves 18 drivers of the layout without parasitics
  Error: handoff_model.tcl, 14 build/handoff/rana_dms/rana_dms_slow_1p08V_125C.spef leaves 18 drivers without parasitics

Two causes:

- *Unloaded buffers.* The clock stage repairs the gates' enables as data,
  which also buffers the scan enable's net while the clones' test enables are
  on it, and then moves the test enables to a branch of their own. On this
  placement 17 repair buffers served only clones' test enables and were left
  driving nothing; extraction writes no parasitics for their nets, so the
  power, clock power and hand-off steps, which allow ten, stopped. Release
  1.7's layout has none (its only unloaded output is a synthesis tie cell,
  which both layouts keep). The clock stage now removes every buffer left
  without a load after the branch is built, repeating while a removal leaves
  another (27 removed on this placement), commit ``d41473b``.
- *An extra level of the tree.* This checkout's placement is not release
  1.7's: the netlist's memory names carry the generate scope, and the placer
  puts registers about 16 um apart at the median. The shared tree's second
  level of clusters, at release 1.7's span of 1,100 um, came to ten clusters
  over the distribution point's fan-out of eight, where release 1.7's had
  eight exactly, so the stage added a level of fan-out at the distribution
  point and two spoke segments. Every register then arrived 0.5 ns later
  (insertion 2.566 ns), setup at the ECO read +0.114 ns, and the extra
  buffers took utilization to 54.02%. ``rana_dms``'s clock plan now sets the
  second span to 1,300 um (commit ``7947437``): eight clusters, no extra
  level, 7 to 12 cells from the port as in release 1.7.

Figures
=======

Sign-off's figures and the own checks' of the second build, at 7.692 ns,
against release 1.7's (run 032). Both are SIGNOFF PASS in the record run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.7 (run 032)
     - This checkout (run 035)
     - Where it moved
   * - Setup, functional, slow corner
     - +0.220 ns
     - +0.308 ns
     - another placement
   * - Hold, fast corner
     - +0.0654 ns
     - +0.0659 ns
     - the ECO's aim, as before
   * - Setup, scan shift
     - +3.379 ns
     - +3.424 ns
     -
   * - Hold buffers, clock stage and ECO
     - 695 (587 + 108)
     - 677 (638 + 39)
     -
   * - Clock power, sign-off's clock figure (bound 11.0 mW)
     - 10.459 mW
     - 10.604 mW
     - 182 gates and clones against 176
   * - Insertion, ``clk_pix`` / ``clk_cfg``, own check, slow corner
     - 2.140 / 0.942 ns
     - 2.008 / 0.842 ns
     -
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.553 / 0.127 ns
     - 0.489 / 0.118 ns
     -
   * - Register skew, sign-off
     - 0.329 ns
     - 0.247 ns
     -
   * - Clock slew: registers (typical) / every tree pin (slow)
     - 124.8 / 191.3 ps
     - 119.9 / 187.0 ps
     -
   * - Mean register arrival, ``clk_pix``, slow, own check
     - 1.861 ns
     - 1.895 ns
     -
   * - Memory lead over their read registers
     - 0.234 to 0.392 ns (run 030)
     - 0.228 to 0.353 ns
     -
   * - Full-load power, typical
     - 76.64 mW
     - 76.64 mW
     -
   * - IR drop; worst strap against its limit
     - 1.14%; 48.9%
     - 1.11%; 55.0% (VSS Metal1)
     -
   * - Blanking / binned share; gated flops
     - 5.5% / 32.4%; 97.4%
     - 5.4% / 32.4%; 97.3% (5,918 of 6,081)
     -
   * - Utilization (own bound 54%)
     - 53.85%
     - 53.89%
     -
   * - Spare groups; reach
     - 44; 268.5 um
     - 44; 268.5 um
     -
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     -
   * - Equivalence, coverage, mutants
     - pass; 717/717, 273/273; 28/30, 19/20
     - pass; 100%, 100%; 28/30, 19/20
     -
   * - Throughput; latency beyond four lines
     - 260 Mpixel/s; 11 and 17
     - 260 Mpixel/s; 11 and 17
     -
   * - Scan shift, X, BIST checks; ID
     - pass; 0x444D5303
     - pass; 0x444D5303
     -
   * - Pin order; outline
     - equal to ``doc/pin_order.csv``; 2,239.84 x 1,729.66 um
     - equal; equal
     -

Every target of release 1.7 holds. The chip's neighbours balance their trees
to the mean register arrival, which moves from 1.861 to 1.895 ns at the slow
corner on this layout; the integration notes give release 1.7's figures,
since this layout is not released.

Sign-off's lines
================

::

  PASS  slack        60 of 60 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths are in ``runs/035_paths.rst``. ``runs/signoff.csv`` holds
this run's figures in the rows ``rana_dms``.

Not run
=======

The release bars (``--release``), ``make hold-correlation`` and the integration
figures were not run on this layout, since it is not a release. The hand-off
abstract was not compared with release 1.7's.
