#########################################################################
Run 026: trial of the metal-only change of revision 0x03 on release 1.4
#########################################################################

Release 1.5 adds the idle interrupt and sets ID's revision byte to 0x03 in
metal alone on release 1.4's final layout (specification, section "Metal-only
change: idle interrupt and revision 0x03 (release 1.5)"). Before the release
run the change was made, routed in detail, extracted and timed in every mode
and corner, and its own checks and hand-off views were run on it. The base is
release 1.4's final layout as the build of this checkout gives it, final DEF
sha256 ``3f5bcc93a6a3...``, equal to run 025's.

Every run used 8 threads, but the own checks (2) and the hand-off trial (4).

The patched copy
================

``make eco-source`` copies ``rtl/``, ``model/``, ``tb/`` and ``design.json``
under ``build/rana_dms_eco/source`` and applies ``eco/rtl.patch``,
``eco/model.patch``, ``eco/tb.patch`` and ``eco/design.patch``. The design
description of the copy names the copy's files, since sign-off reads the paths
of a design description from the project's root. The unchanged synthesis
script gives 31,301 cells for the copy (release 1.4: 31,271), in 5 s.

``signoff run signoff/rana_dms_eco.toml --only
lock,design,bench,coverage,mutants`` on the copy: lock 2 of 2, design 14 of
14, bench 16 of 16 (12 runs in 36 s with the build), coverage 717 of 717
lines and 273 of 273 branches, mutants 28 of 30 and 19 of 20 in control
logic. The survivors are those of run 010. A run of the same checks from
another folder, with a copy laid out like the project, drew another sample and
caught 27 of 30: a fourth survivor, ``u_mbist.address`` without its reset, is
one that run 010 set aside by rule. The bench's patch fails on
release 1.4's RTL (ID and the idle bit) and on 12 mutants of the patched RTL,
each in the runs that test it (no ``configured`` qualifier: ``resets`` and
``irq``; clear winning over set: ``irq``; enable left out of the OR: ``irq``,
``resets``, ``borders``; bit 8 of STATUS or IRQ_ENABLE read as 0; a set on a
rise or on a level; a refused clear that clears; the bit kept through a
configuration reset; any write with bit 8 clearing; the bit or ``cfg_irq`` a
cycle late).

The layout stages
=================

``make eco-final THREADS=8`` runs the three stages on release 1.4's final
database in 26 s:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Result
   * - change
     - 63 connections made; 43 nets touched, 15 of them new; ``busy_last`` on
       ``clknet_leaf_1_clock_config_ungated8082`` and ``idle`` on
       ``clknet_leaf_2_clock_config_ungated8082`` (8 sinks each),
       ``idle_enable`` on ``clknet_leaf_0__00600_`` (5 sinks)
   * - route
     - 40,059 nets held as special wiring with 755,080 rectangles and vias;
       43 nets routed, 3,604 um of wire (Metal2 1,107, Metal3 1,426, Metal4
       1,069, Metal5 1 um) and 551 vias; 0 violations after the fourth
       round, 0 antenna violations, 11 s
   * - final
     - every one of the 43 nets that differ from the base has other
       connections; nothing outside the nets differs; the flow's own
       estimate gives +0.210 ns of setup and +0.153 ns of hold at the slow
       corner

The final DEF's sha256 is ``ab0fd37a748ef6f5...``. A second build in a clean
checkout (the CI run below) gave the same DEF and the same netlist.

Seen and changed on the way
===========================

* The stage finds the local read select of bit 8 as the A2 input of bit 8's
  read data gate. Bit 7's cone does not read that net but the NOR of the same
  two nets, so the stage checks for that NOR.
* A first version looked for one ungated ``clk_cfg`` leaf with room for both
  flops. The leaves hold 8, 7, 7, 8, 8, 8, 2 and 8 sinks, so none within
  100 um has room for two, and that version took the net one level up
  (``clknet_2_0__f_clock_config_ungated8082``). Each flop now takes its own
  leaf, and both find one with a free place within 34 um, so no flop is
  clocked a buffer early.
* The layout tool refuses to disconnect a pin of a ``dont_touch`` cell or net.
  The spares' logic cells and tie nets and the revision cells are
  ``dont_touch``, so the stage lifts the attribute for each edit.
* The layout tool refuses a special rectangle whose width and height are both
  odd. The base's wiring has such patches (5 by 175 database units); the held
  copy writes each as two overlapping rectangles that cover it exactly.
* The router warned that one pin of a touched net, ``_26494_/A1`` on
  ``_00879_`` (the IRQ_ENABLE decode), was walled in by held wires. It reached
  the pin through the base's own Via1 place, and sign-off's LVS found no open.
  No untouched net had to be rerouted, so ``eco/rerouted_nets.csv`` lists none.
* A route capped at Metal4 was tried, to leave Via4 and Metal5 as in the base.
  The touched nets' old wires on those layers go with the rest of their
  wires, so 13 Via4 and 8 Metal5 shapes changed anyway, and the cap was
  dropped.

First sign-off of the trial layout
==================================

``signoff run signoff/rana_dms_eco.toml --only`` with every check but the
bench's, power, IR and DRC found three faults:

* ``electrical``: ``load_slew2859`` drove 9 loads against the fanout limit of
  8. The enable's reset pin had joined the reset net of its scan neighbour,
  which had 8 loads. Each spare flop's reset and scan enable now take the
  nearest net of the same buffer tree that has room; the scan enable tree is
  built of inverters, so the search keeps the net's polarity.
* ``goals``: ``cells_removed`` 1. ``u_bit0_lo`` was left with no net at all,
  and a cell without connections is not read. It now takes the open net that
  ``u_bit0_hi`` left, so the unused cell of each pair keeps an open net, as in
  the base.
* ``frozen``: ``layers`` listed Metal1 to Metal5 and Via1 to Via4, the layers
  that the change needs, and each failed with the change's own wires and
  vias (for example 43 changes on Metal1 and Via1). The command's ``layers``
  are the layers that must stay unchanged, so the configuration now lists
  the supply layers above Metal5, and the layers that changed are measured by
  the own GDS comparison.

Equivalence, the register check against the patched RTL (6,081 registers,
109 outputs) and LVS passed in that first run.

Sign-off of the trial layout
============================

``signoff run signoff/rana_dms_eco.toml -j 8 --only`` with every check but
bench, coverage, mutants, gatesim, power and IR, on the layout above: 22
checks passed, none failed. DRC 0 (862 rules), LVS match (174,686
instances, 40,661 nets, 206 ports), antennas 0, ``frozen`` 11 of 11 with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` all
0 and ``nets_rerouted`` 42.

.. list-table:: Worst slack, ns, release 1.4 (run 025) and the trial
   :header-rows: 1

   * - Mode, corner
     - Setup 1.4
     - Setup trial
     - Hold 1.4
     - Hold trial
   * - func_full, slow
     - +0.218
     - +0.218
     - +0.133
     - +0.133
   * - func_full, fast
     - +2.693
     - +2.693
     - +0.065
     - +0.065
   * - func_binned, slow
     - +0.218
     - +0.218
     - +0.133
     - +0.133
   * - scan_shift, slow
     - +3.758
     - +3.511
     - +0.243
     - +0.243
   * - scan_shift, fast
     - +6.247
     - +6.165
     - +0.065
     - +0.065

The scan shift's worst path at the slow corner is the same in both: ``response_error`` of the
bridge's pixel half to ``cfg_rdata[19]``, timed by the crossing's maximum
delay of one pixel period. ``clear_access`` takes its first term from the
a221oi that this path passes (``_26470_``), whose load grew from 16.3 to
26.9 fF, so its delay grew by 0.16 ns and the next stages' by 0.09 ns; the fast
corner's scan shift setup moved by 0.08 ns with it. The functional modes'
worst paths lie elsewhere and did not move.
Clock skew at the registers 0.278 ns, clock slew 135.7 ps, as in run 025.

Other checks on the trial layout
================================

* ``make eco-equiv``: the final netlist is equal to the patched RTL (12 s);
  the same netlist against release 1.4's RTL is not (``cfg_rdata[0]``).
* ``make eco-layout-check``: 43 nets differ, each with other connections;
  the rest of the DEF is equal; in the GDS only Metal2 to Metal5 and Via1 to
  Via4 differ in the top cell's shapes, and the 174,686 placed cells and the
  359 cell layouts are equal. It fails on a copy of the DEF with one
  untouched net's wire moved by 0.48 um, and on one with a spare cell moved.
* Own checks with the table (``ECO_TABLE=eco/spare_use.csv``): the spare
  check passes (cells left: 85 flops, 86 ``inv_2``, 83 ``nand2``, 87
  ``nor2``, 44 ``mux2``, 42 ``a21oi``, 42 ``o21ai``, 44 ``xor2``, 44
  ``buf_2``, 44 tie cells; revision 0x03); gating 6,003 of 6,166 (97.4%);
  the clock check passes in every mode (``clk_cfg`` skew 0.040 ns, insertion
  0.881 ns); the scan check shifts chain 7 at 163 flops; the X check reads
  ID 0x444D5303 on the netlist and on the patched RTL; the BIST check
  passes. Without the table the spare, gating and scan checks fail on the
  changed layout, and with the table they fail on release 1.4's layout and on
  six edited copies of the changed layout that ``tests/eco/bad_layouts.py``
  writes (design review, MO-3).
* Hand-off views from the trial layout, built and read back
  (``make handoff`` with the change's layout and configuration): the three
  models match the flat timing; the pin order equals ``doc/pin_order.csv``;
  the LEF has release 1.4's 206 pins with the same shapes, ``VDD`` and
  ``VSS`` listed first.
* CI: ``.ci/run`` in a clean clone of ``57f014e`` with ``CI=true`` and an
  empty HOME gave "ci: 10 passed, 0 failed" in 6 min 44 s.

What was not run in the trial
=============================

Power, IR drop, gatesim and the clock power table on the changed layout, and
the release bars; the release run (run 027) does them.
