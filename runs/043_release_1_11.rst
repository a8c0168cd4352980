#########################################################################
Run 043: release 1.11, the derivative on release 1.9's routed layout
#########################################################################

Release 1.11 has release 1.10's function in both levels. ``rana_dms`` keeps
release 1.10's layout: its record run at ``2abc720`` built run 042's final DEF
byte for byte (``d4351375f562``), and ``26d69a1`` changes no input of its flow
or checks. ``rana_dms_4k`` is release 1.9's routed layout with release 1.10's
function put in by a functional ECO, built from ``26d69a1``. Each level was
built and signed off in a clean clone beside the locked files, with
``build/`` a link to an empty folder.

Cause
=====

Release 1.10's netlist differs from release 1.9's by the PF-6 mend, a few
gates in the configuration registers. Any netlist change gives the derivative
a new placement, and release 1.10's took 1,649 clock cells for release 1.9's
1,604, 168 gates and clones for 161, and drew 10.630 mW against 10.401 mW
(sign-off clock figure 10.4013 mW, run 041). The requirements have ECOs go on
from the best routed database, which is release 1.9's.

The base and the patch
======================

``eco/rana_dms_4k_base.patch`` gives back release 1.9's configuration
registers in a copy of the RTL. Synthesized and laid out by this checkout's
flow, the copy gave run 041's synthesized netlist, placed DEF and routed DEF
byte for byte (``64175c14466e``, ``28d68ecb6fbc``, ``1a3a4ab22ef8``).

``scripts/function_patch.py`` compares the base's synthesized netlist with
this RTL's over the inputs of the configuration registers and the bridge.
Registers, clock gates, macros, ports and the tie cells that the RTL names are
fixed points, named alike in both netlists. Other cells are matched by master
and inputs. Synthesis maps the unchanged logic anew, so 124 of the 264 cells'
inputs differ in structure. z3 proves 85 of them equal in function, and the
other 39 move to cells of the new netlist's cones:

::

  function patch: 124 inputs differ in structure, 39 in function
  function patch: 264 fixed cells in the changed part, 39 of their inputs moved, 176 cells added, 131 removed, 1 registers renamed
  function patch: u_core.u_cfg_regs.apply_queued$_DFFE_PP0P_ becomes u_core.u_cfg_regs.status_valid[2]$_DFF_PP0_
  [eqcheck] Verdict: EQUIVALENT (exit 0)

The freed ``apply_queued`` flop, of the same cell, clock and reset, becomes the
new ``status_valid[2]``, so the scan chains and the clock trees keep every
sink. eqcheck proves the patch applied to the base's synthesized netlist equal
to the RTL. On the layout's own netlist after the clock stage it decides
nothing (exit 2, no relation between the registers, on the base's detailed
route too), so the final netlist is judged by sign-off's ``equiv`` and ``rtl``
checks.

``flow/function_eco.tcl`` applies the patch on the routed database: it
removes the patch's logic cells, sweeps the buffers and inverters left without
a load (repair moves buffers within their chains under their synthesized
names, so none is removed by name), places each added cell among the removed
cells of the same inputs, legalizes the added cells alone and routes the
changed nets. The ECO stage then runs on it as on any detailed route.

What was tried
==============

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Patch and placement (trial builds, sign-off ``power`` alone)
     - Sign-off clock figure
     - Seen
   * - Every input that differs in structure (124), cells at the middle of
       their connections
     - 10.4021 mW
     - the map read data's new multiplexers pulled their nets beside the
       trunk's west leg on Metal4, 6 fF more on the trunk once extracted
   * - Inputs that differ in function (39), cells among the removed ones
     - 10.4025 mW
     - trunk as in release 1.9; 21 fF more on the configuration clock's nets
       and 8 fF on the west column's shared tree and group drivers
   * - The same, with the patch's nets one or two free tracks from every wire
     - not reached
     - the global route overflowed (the router dropped the rule on
       congested nets), so no detailed route was made

A first filter of the inputs by random simulation missed rare differences:
its patches failed the equivalence check (NOT-EQUIVALENT at ``cfg_irq``, then
at ``cfg_rdata[8]``), and z3 took its place. The layout stage's own checks
were seen to fail on bad patches: a removed cell of the wrong kind
("``_26124_`` is sg13g2_or2_1 in the layout, not a kind of sg13g2_xor2_1") and
a removed cell whose loads stay ("net ``_14636_`` has 0 drivers").

The first record run
====================

The record run of ``2abc720`` gave SIGNOFF PASS (29 passed) on
``rana_dms_4k``, but two own checks failed besides the clock power bound:

::

  check: FAIL  each revision bit is driven by exactly one cell of its pair
  check: FAIL  the revision cells give 0x01, planned 0x03
  clock tests: unchanged: FAIL, gating fails on the unchanged copy

The patch took every tie cell of one kind as one source and connected the ID
read multiplexer's new cells to other tie cells than the revision pairs. The
clock structure tests read the clock stage, which holds the base's registers,
against this RTL's netlist. ``26d69a1`` makes the named tie cells fixed
points and gives the tests the netlist that the clock stage was built from.
A trial gave revision 0x03 and every clock structure test as expected, and
the run was made again.

The release
===========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Command
     - Wall time
     - Verdict
   * - ``rana_dms`` at ``2abc720``, ``THREADS=7``: ``make signoff-level SIGNOFF_FLAGS=--record``
     - 55 min 15 s
     - SIGNOFF PASS, 29 passed, goals 6 of 6; every own check passed; make
       exit status 0
   * - ``rana_dms``: ``signoff run --release``
     - 13 min 7 s
     - SIGNOFF PASS, 30 passed (record included)
   * - ``rana_dms_4k`` at ``26d69a1``, ``THREADS=8``: ``make signoff-level SIGNOFF_FLAGS=--record``
     - 56 min 14 s
     - SIGNOFF PASS, 29 passed, goals 6 of 6; every own check passed but the
       clock power bound (10.4019 mW against 10.0 mW); make exit status 2
   * - ``rana_dms_4k``: ``signoff run --release``
     - 15 min 43 s
     - SIGNOFF PASS, 30 passed (record included)

Figures
=======

.. list-table:: ``rana_dms_4k``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.9, run 041
     - Release 1.10, run 042
     - Release 1.11, run 043
   * - Sign-off clock figure
     - 10.4013 mW
     - 10.630 mW
     - 10.4019 mW
   * - Clock cells; gates and clones
     - 1,604; 161
     - 1,649; 168
     - 1,604; 161
   * - Setup; hold
     - +0.320 ns; +0.0657 ns
     - +0.358 ns; +0.0658 ns
     - +0.320 ns; +0.0657 ns
   * - Insertion; skew over every sink
     - 2.539 ns; 0.477 ns
     - 2.512 ns; 0.577 ns
     - 2.539 ns; 0.477 ns
   * - Hold buffers
     - 722
     - 721
     - 722
   * - Blanking / binned
     - 5.4% / 33.9%
     - 5.7% / 34.3%
     - 5.5% / 34.2%
   * - Full-load power
     - 76.3 mW
     - 76.6 mW
     - 76.3 mW
   * - Hand-off models against the flat layout
     - within 6.95 ps
     - within 7.62 ps
     - within 6.21 ps

The clock power by class (``doc/rana_dms_4k_clock_power.rst``) equals release
1.9's table in every class to the printed 0.001 mW but the total, 10.402 mW
for 10.401 mW. The ECO's hold at the fast corner is within 0.0 to +0.4 ps of
sign-off's over its 30 worst paths (``make hold-correlation``). By kind, the
clock tree takes 8.32 points of the binned share of 34.2%
(``runs/043_power_kinds.rst``, ``make power-kinds``).

The patch's inputs were proved with z3 4.13.3 (the system's package); CI does
not run the function stage.


Not checked
===========

* Whether a patch that keeps the configuration clock's neighbours free
  routes: the trial with spacing rules overflowed before it.
* The acknowledge sweep on the netlist; the function is release 1.10's, whose
  RTL was swept (run 042).
* The memories' cycle time, the kit's density rules, the inside of the
  memories, dynamic drop, and the hand-off models at other input slews than
  0.1 ns.
