#######################
Run 011: hand-off views
#######################

``make handoff`` built the hand-off views from the final layout of run 007
(commit ``76d2905``, the layout that passed sign-off) into ``build/handoff``,
and read each one back. It ran from an empty ``build/handoff`` on two threads,
with the final database, DEF and GDS already built, and took 5 min 13 s. The
extraction of the three SPEF by sign-off's ``parasitics`` part took 246 s of
that:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 246 s
   handoff: every view is built and read back in build/handoff

``make signoff`` now ends with ``make handoff``. None of the views is
committed; ``doc/pin_order.csv`` is, with ``scripts/pin_order.py``.

Views
=====

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - What it holds
   * - ``rana_dms.gds``
     - The final GDS, merged with the kit's cell and memory layouts, as the
       flow writes it and sign-off judged it.
   * - ``rana_dms.lef``
     - Abstract: outline 2,239.84 x 1,729.66 um with the GDS origin at
       (-0.16, -2.68) in ``FOREIGN``, 203 signal pins with layer and shape,
       ``VDD`` and ``VSS`` with their five TopMetal1 taps each, obstructions on
       Metal1 to Metal5 and TopMetal1 over the whole outline (TopMetal2 free).
       ``ANTENNAGATEAREA`` on the 87 inputs and ``ANTENNADIFFAREA`` on the 116
       outputs, summed over the cell pins on each port's net in the final DEF
       from the cells' LEF.
   * - ``rana_dms_CORNER.lib``
     - Timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, each written in a session of its own from the
       final layout and that corner's SPEF: setup and hold arcs of every input
       against ``clk_pix`` or ``clk_cfg`` (setup only on the two resets),
       clock-to-output arcs of every output, pin capacitances, minimum period
       and pulse width, minimum and maximum clock tree arcs, and the outline's
       area (3,874,161.7 um2). The header gives the insertion delay.
   * - ``rana_dms.v``, ``rana_dms_physical.v``
     - Final netlist without physical-only cells (39,732 instances) and with
       them and the supply connections (174,374: 134,642 fill cells). The
       layout has no decap, tap or antenna diode cell.
   * - ``rana_dms_CORNER.spef``
     - The three corners' SPEF from ``signoff run --only parasitics`` with
       its own ``--out`` (``build/handoff/work/signoff``). They equal the SPEF
       of run 007's sign-off but for the date line.
   * - ``rana_dms_MODE.sdc``
     - Constraints of ``func_full``, ``func_binned`` and ``scan_shift`` as
       written by the timer on the final layout with all three corners and
       their SPEF loaded: no ``source``, no variable, budgets as numbers against
       the register clock pin nearest the mean arrival at all three corners
       (``-reference_pin``).
   * - ``pin_order.csv``
     - Pin order of the final DEF; ``make handoff`` fails if it differs from
       ``doc/pin_order.csv``.

The model's constraints (``flow/handoff_model.sdc``) are the clocks, loads,
derates and crossings of the sign-off modes, without driving cells and with
``scan_en`` and ``scan_mode`` free, so the test ports get their arcs and each
functional arc is the worse of the functional and shift paths. Setup and hold
arcs hold the block's 5% derates. Clock-to-output and clock tree arcs are
nominal, and the reader derates them as cell delays (0.95 and 1.05); each
file's header says so.

Insertion delay at the flops (the memories' clock pins, delayed on purpose,
are left out), from the models' headers, in ns, with an ideal edge at the
clock port and without derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_pix`` min / mean / max
     - ``clk_cfg`` min / mean / max
   * - slow
     - 2.030 / 2.199 / 2.380
     - 0.458 / 0.482 / 0.501
   * - typical
     - 1.264 / 1.372 / 1.454
     - 0.301 / 0.315 / 0.327
   * - fast
     - 0.821 / 0.902 / 0.951
     - 0.204 / 0.217 / 0.227

With the port driver ``sg13g2_buf_4`` on the clock ports, as in the sign-off
constraints, the slow means are 2.295 ns and 0.656 ns, equal to sign-off's
clock arrival figures of run 007 (2.296 and 0.656 ns); that was measured once
by hand on the same layout and SPEF.

Read-back
=========

The abstract and each corner's model were read into the layout tool with the
technology LEF only, on a top that holds one instance of the block and wires
every port to a top port of the same name (``check/top_CORNER.v``, written from
the abstract's pins). The abstract read back with 205 pins, all with shapes,
five TopMetal1 shapes on each supply and obstructions on the six layers. Its
outline and all 213 pin shapes, moved by the ``FOREIGN`` offset, equal the
GDS's extent and pin shapes, each with its label. The antenna areas equal the
layout tool's own figures to 0.0001 um2. The top's port timing is in
``check/readback_CORNER.rpt``. Its slacks count from zero delay at the clock
port's edge, not from the port budgets, so the hold violations that it shows
on register port inputs are no misses of the block.

The comparison (``scripts/compare_liberty.py``) takes the worst setup and hold
slack of every port against each clock on that top, and on the flat final
netlist with the same corner's SPEF, under the same constraints
(``flow/handoff_compare.sdc``): both clocks asynchronous to each other, input
and output delay 0 at the clock port's edge against each clock, 0.1 ns input
slew, the specification's loads, the 5% derates. It fails on a difference over
the tolerance, on a check that only one side times, on a flat path whose arc is
missing from the Liberty, and on a missing capacitance, area, clock tree arc
or setup, hold or clock-to-output arc. It also compares the clock tree arcs,
interpolated at 0.1 ns and derated, with the earliest and latest flop of the
flat layout.

The tolerance is 10 ps. The model stands for the block's timing at the ports,
where the block's smallest hold margin is 78 ps (fast corner, run 007); 10 ps
keeps a model error under an eighth of it. The expected error comes from
interpolating the model's tables between index points that lie 3 to 23 fF and
0.097 to 0.174 ns apart, where the cells' delay is close to linear.

.. list-table:: Model against flat layout, 406 port checks a corner (ps, model slack less flat slack)
   :header-rows: 1

   * - Corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
     - Clock tree arcs
     - Result
   * - slow
     - -4.77
     - +0.10
     - -3.45
     - -0.84
     - within 0.1
     - PASS
   * - typical
     - -3.27
     - +0.10
     - -0.94
     - -0.48
     - within 0.1
     - PASS
   * - fast
     - -3.24
     - +0.08
     - -0.59
     - -0.20
     - within 0.1
     - PASS

Each figure is the largest difference of its kind. The model is never more
than 0.5 ps optimistic (``scan_en`` setup against ``clk_cfg``, 0.44 to 0.48
ps). The mode constraints read back on the final layout at
all three corners with the same worst slack and endpoint count as the
committed constraints, and sign-off's slack figures of run 007:

.. code-block:: text

   sdc: func_full committed: setup 0.7467 hold 0.0780 endpoints 13346
   sdc: func_full written:   setup 0.7467 hold 0.0780 endpoints 13346
   sdc: func_binned committed: setup 0.7467 hold 0.0780 endpoints 13346
   sdc: func_binned written:   setup 0.7467 hold 0.0780 endpoints 13346
   sdc: scan_shift committed: setup 4.4706 hold 0.0780 endpoints 13027
   sdc: scan_shift written:   setup 4.4706 hold 0.0780 endpoints 13027

Once, by hand, OpenSTA read the fast model and linked the read-back top (203
pins), Yosys read the slow model, and OpenSTA timed the written ``func_full``
constraints on the logical netlist with only the fast libraries and SPEF
(setup +3.427 ns, hold +0.078 ns, against sign-off's +3.429 and +0.078).

Failing on a wrong model
========================

``make handoff-fault`` changes one arc of the slow model at a time, reads it
back and requires the comparison to fail; it exits 0 only if all three fail.
The comparison script exits 1 on each:

.. code-block:: text

   handoff-fault: scale s_axis_tdata[0] setup_rising 1.02: the comparison failed, as it must:
   compare: FAIL slow_1p08V_125C setup s_axis_tdata[0] clk_pix: model slack 9.51903 against flat 9.49362, +25.4 ps
   handoff-fault: scale m_axis_tdata[5] rising_edge 1.01: the comparison failed, as it must:
   compare: FAIL slow_1p08V_125C setup m_axis_tdata[5] clk_pix: model slack 4.79318 against flat 4.82707, -33.9 ps
   handoff-fault: drop cfg_wdata[3] hold_rising: the comparison failed, as it must:
   compare: FAIL slow_1p08V_125C cfg_wdata[3]: no hold arc

The abstract check failed on all 213 pin shapes with a ``FOREIGN`` offset of
zero, and ``scripts/pin_order.py`` stopped on a DEF whose ``PINS`` count was
one too high.

Before the finishing scripts
============================

The layout tool's abstract gave the die's upper right corner as its size
(2,240 x 1,732.34 um) on the DEF's coordinates, and its model gave the area of
the placed instances (3,623,565.6 um2). Its clock-to-output arcs carry no
derate, so with the derates left out of the read-back the outputs' slack was
5% of the clock-to-output delay better than the flat layout's (up to 214 ps).
The comparison first took the first path group's slack, not the worst, and so
read ``scan_mode`` 80 ps apart. ``tools/README.rst`` lists the tool's traits.

Not checked
===========

* The flow stages of a clean build: ``make handoff`` was run from an empty
  ``build/handoff`` on the built final layout, and ``make signoff`` was not
  run.
* The models are compared at one input slew (0.1 ns) and the specification's
  loads only. They merge the three modes; no model is written for one mode.
* The mode constraints name inner register pins, so they serve the netlist and
  SPEF. With the models, the budgets are taken against the mean insertion
  delay of the header; that was not exercised.
* The abstract's partial metal areas and antenna ratios are the layout tool's,
  kept as written and not recomputed. The abstract was not placed or routed in
  a top, and the ``FOREIGN`` offset holds only where the reader honours it.
* The models carry no power or noise data.
