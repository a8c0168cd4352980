#####################################
Run 009: a clock tree built to a plan
#####################################

The pixel clock's tree was built by the tree builder from the port in one call.
Good trees had 19 to 22 levels, and after small netlist changes the builder
built trees of 21 to 33 levels whose insertion delay went over 3.0 ns. The
clock stage now builds the trunk, the distribution levels and spokes to groups
of registers by script, leaves only each group's small tree and ``clk_cfg`` to
the builder, balances the branches itself, and stops on a level count above
the plan. The structure repeats on four placements. It is not closed: the
layout's utilization is 54.73%, over the own check's bound of 54%, and setup
slack fell from +0.747 ns to +0.193 ns.

Cause of the deep trees
=======================

The builder's tree of a deep case was rebuilt with the same command on the
placement of an earlier netlist (``route2/wt/build/e4``, where the stage had
stopped at 3.50 to 3.80 ns), and the path to the deepest sink was listed cell by
cell. The same listing was made on the current placement, where the tree is
22 levels deep.

.. code-block:: text

   current:  levels (cells before the sink): 11 10 12 319 ... 21 519 22 72
             port, 5 inverters 380 to 500 um apart, 2 leaf cells, gate at (1089, 807),
             13 cells, most 100 to 180 um apart, to u_formatter.m_axis_tdata[4] at (1959, 164)
   deep:     levels: 23 9 24 84 25 15 ... 32 699 33 72
             port, 7 cells to (1542, 917), back west to (1074, 917), 6 cells within 50 um
             of the cluster, gate at level 18, 15 cells 100 to 175 um apart to
             u_formatter.m_axis_tdata[31] at (1886, 164)

Three things set the depth. Below a gate the builder crosses the 1.0 to 1.6 mm
from the cluster to the far registers (the formatter, the outer channels) with a
cell every 100 to 180 um, as ``-distance_between_buffers 150`` asks, which is
13 to 15 cells. The builder balances every gated branch against the rest of the
tree, so the deepest branch sets the depth of every sink: no sink of the deep
tree is less than 23 cells from the port. Above the gates its topology is not
fixed. In the good tree it reaches the cluster in 7 cells, in the deep one in 17,
with a detour 430 um east of the cluster and six padding cells beside it. Small
changes move it between the two.

Two more sources of depth showed up once the trunk was built by script. The
ungated flops and the memory clock pins lie all over the die (frame timer at
the west edge, map memories, line memories, lane ends), and one builder tree
over these 115 sinks from the distribution point took 9, 13, 18 and 20 levels on
four placements. The builder also padded single far branches: the tree below
``u_line7``'s read gate, 64 registers 1.1 mm away, took 7 levels in one build
and 14 in the next, the extra cells 4 to 50 um apart.

Structure
=========

``flow/clock.tcl`` now does the following, every cell found by query:

* It reads the buffers' slow-corner Liberty tables and Metal4 and Metal5 wire
  values and takes the buffer and spacing with the least delay per mm,
  ``sg13g2_buf_16`` every 1,350 um (0.224 ns per mm).
* It gathers the sinks of each gate, and the ungated sinks, into groups within
  250 um and gives each group a driver at its middle, behind a spoke of trunk
  buffers from the gate or from the distribution point (199 groups, 200 spoke
  buffers).
* It drives the 65 gates and 12 ungated spokes through two distribution levels
  of at most eight loads, and runs the trunk from the port, east and then north,
  three buffers 906 um apart. Trunk and spokes are routed on Metal4 and Metal5.
* It gives the builder only the groups' nets and ``clk_cfg``'s nets, built
  without timing, and splits 92 group nets that the builder left over eight
  loads.
* It balances every group by delay cells to within 40 ps of the latest middle,
  then the memory clock pins to the registers' mean, as before.
* It counts the cells from each port to every sink against the plan (16 for
  ``clk_pix``, 7 for ``clk_cfg``, derived in the specification's clock tree
  section), and reads each mode's constraints into a mode of its own with a
  slow-corner scene to judge insertion delay and skew at every sink, memories
  included. It stops on any miss before it writes the database.

The first commit of this work (``7de56cd``) kept one builder tree below each
gate and one ungated driver. It closed on the current placement but not on the
others (see below), which led to the spokes of ``18fa16f``.

Budget against the layout
=========================

The specification's budget, against the worst setup path's clock in
``signoff_check``, slow corner, late:

.. list-table::
   :header-rows: 1

   * - Segment
     - Planned
     - Measured
   * - Trunk, port to the distribution point (3 buffers)
     - 0.55 ns
     - 0.54 ns
   * - Distribution levels
     - 0.30 ns
     - 0.27 ns
   * - Gate and fan-out level
     - 0.35 ns
     - 0.48 ns (gate driving four spoke buffers, 0.47 ns slew)
   * - Spoke
     - 0.45 ns
     - 0.28 ns
   * - Balance cells, group driver and tree
     - 0.6 ns
     - 0.84 ns
   * - Insertion, latest sink
     - 2.25 ns estimate, 2.7 ns plan
     - 2.478 ns (own clock check)

Level check and its failing input
=================================

The check was run on a scratch copy of ``flow/clock.tcl`` that puts three
``sg13g2_dlygate4sd3_1`` ahead of the deepest sink before the check. The stage
stopped and wrote no database:

.. code-block:: text

   demo: chain of three buffers ahead of u_formatter.m_axis_tdata\[5\]$_DFF_P_/CLK, 14 cells from the port
   clock levels: clk_pix 5928 sinks, 8 to 17 cells from the port, planned at most 16
   clock tree: func_full clk_pix 5928 sinks, 0 behind closed gates, insertion 2.334 to 4.188 ns, mean 2.398 ns, skew 1.854 ns
   Error: clock_demo.tcl, 653 clock trees off their plan or over their limits: clk_pix has 17 levels,
     planned at most 16; func_full: clk_pix insertion 4.188 ns, at most 3.0 ns; func_full: clk_pix skew
     1.854 ns, at most 0.6 ns; func_binned: ... scan_shift: ...

The same check also stopped the structure of ``7de56cd`` on three placements
(below), on its own. Sinks behind the cluster-tap gates count as unclocked in
``func_binned`` (608 of 5,928), as the mode's case analysis closes them.

Repeat runs
===========

The clock stage of ``18fa16f`` was run on the current placement (``make
clock``, 4 threads), on the current scripts' placement with global placement
seed 2, and on the placements of two earlier netlists whose builder trees had
32 and 33 levels (scratch runs, 2 threads). Figures are the clock stage's,
on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Placement
     - Groups
     - Levels, plan 16
     - Insertion (ns)
     - Skew (ns)
     - One builder tree, levels and insertion
   * - current
     - 199
     - 8 to 14
     - 2.334 to 2.478
     - 0.144
     - 22, 2.34 ns
   * - seed 2
     - 202
     - 9 to 14
     - 2.529 to 2.684
     - 0.155
     - ``7de56cd``: 28, 4.20 ns, stops
   * - earlier netlist e4
     - 216
     - 9 to 15
     - 2.516 to 2.688
     - 0.173
     - 33, 3.80 ns; ``7de56cd``: 21, 3.37 ns, stops
   * - earlier floorplan fp_old
     - 216
     - 9 to 14
     - 2.434 to 2.574
     - 0.140
     - 32, 3.22 ns; ``7de56cd``: 25, 3.46 ns, stops

The trunk had three buffers in every run and the configuration clock 4 to 7
levels against its plan of 7. On fp_old the stage's setup repair ended at
-0.867 ns, which belongs to that older netlist and floorplan; on seed 2 it ended
at +0.224 ns.

Results
=======

Each layout was built by ``make final`` and judged by ``signoff run --only
parasitics,slack,electrical,clocks`` and ``make clock-check`` on that run's
parasitics, all passing, and by ``make util-check``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 007)
     - ``7de56cd``
     - ``18fa16f``
   * - Setup slack, functional modes, slow (ns)
     - +0.747
     - +0.688
     - +0.193
   * - Setup slack, scan shift, slow (ns)
     - +4.471
     - +4.563
     - +4.491
   * - Hold slack, fast, every mode (ns)
     - +0.078
     - +0.072
     - +0.079
   * - Pixel clock arrival min / mean / max (ns)
     - 2.233 / 2.410 / 2.601
     - 2.025 / 2.114 / 2.240
     - 2.297 / 2.381 / 2.478
   * - Pixel clock skew, memories included (ns)
     - 0.368
     - 0.215
     - 0.181
   * - Configuration clock arrival, skew (ns)
     - 0.668 to 0.714, 0.047
     - 0.608 to 0.707, 0.099
     - 0.750 to 0.875, 0.125
   * - Sign-off clock_skew_ns / port_skew_ns
     - 0.350 / 0.170
     - 0.205 / 0.099
     - 0.172 / 0.081
   * - Clock slew at registers, typical (ps)
     - 63
     - 48
     - 45
   * - Pixel clock levels, port to sink
     - 11 to 22
     - 12 to 16
     - 8 to 14
   * - Hold buffers, clock stage / ECO
     - 975 / 355
     - 1,012 / 776
     - 1,016 / 1,319
   * - Cell area, utilization
     - 693,934 um2, 53.64%
     - 710,969 um2, 54.10%
     - 734,484 um2, 54.73%

The worst setup path of ``18fa16f`` runs from ``u_window.g_row[5]`` to
``u_lane0.u_interp.stage1_bayer[6][0][11]``, 7.3 ns of logic with a 1.07 ns
``nor2_1`` on a net of 100 fF. Its capture clock comes 0.28 ns before its launch
clock, since the two registers hang on different groups that are balanced only
to within 40 ps on the placement estimate. The worst hold paths are into the
line memories' address pins, as before.

The area comes from the structure. Against the old tree's 20,251 um2, the
clock cells take 53,515 um2: 17,611 in the builder's group trees, 11,476 in
split drivers, 9,027 in group drivers and 9,072 in spokes (all ``sg13g2_buf_16``),
5,347 in balance cells and 982 in the trunk and distribution. Hold buffers take
23,908 um2 against 16,653. Their cause was not analysed; a likely one is that
neighbouring registers of different groups share little of their clock path.

What failed and what was not checked
====================================

* Utilization is 54.73% (``18fa16f``) and 54.10% (``7de56cd``), over the own
  check's 54%. Group drivers and splits of the smallest buffer that drives
  eight clock pins (``sg13g2_buf_4``) and fewer, larger groups were tried and
  gave 54.54%, with more balance and hold cells.
* Setup slack of ``18fa16f`` is +0.193 ns, against +0.747 ns before.
* The repeat runs were not routed, and only the current placement was judged by
  sign-off.
* The whole sign-off, DRC, LVS, static drop, power, the gating and scan checks
  were not run on these layouts.
