#####################################
Run 009: a clock tree built to a plan
#####################################

The pixel clock's tree was built by the tree builder from the port in one call.
Good trees had 19 to 22 levels, and after small netlist changes the builder
built trees of 21 to 33 levels whose insertion delay went over 3.0 ns. The
clock stage now builds the whole pixel clock tree by script: the trunk, the
distribution levels, spokes from each gate to groups of registers, each group's
leaf buffers and the balance cells. The builder builds only the tree of
``clk_cfg``. The stage stops on a level count above the plan and on insertion
delay or skew over its limit at any sink. The structure repeats on three
placements. On the committed placement the layout's utilization is 53.91%,
0.09 points within the own check's bound of 54%, and setup slack is +0.630 ns
at the slow corner. On the third placement the layout came out at 54.16%.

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

``flow/clock.tcl`` does the following, every cell found by query. The
specification's clock tree section gives the rules and their derivation.

* It reads the buffers' slow-corner Liberty tables and the wire values. The
  trunk takes the buffer and spacing with the least delay per mm,
  ``sg13g2_buf_16`` every 1,350 um (0.224 ns per mm), three buffers 906 um apart
  from the port to the distribution point.
* It cuts the sinks of each gate, and the ungated sinks, into leaves of at most
  eight within 220 um and the leaves into groups of at most eight within
  500 um, by even cuts across the longer side. Each leaf gets a buffer and each
  group of more than one leaf a driver, and a group more than 150 um from its
  gate gets a spoke of one or two buffers whose first stands at the gate.
* Every cell but the trunk's is the smallest buffer whose delay (0.25 ns) and
  slew (0.2 ns) at the far end of its wire meet the plan at the slow corner, and
  a spoke takes the least area within 0.15 ns plus 0.25 ns per mm.
* It drives the 65 gates and the ungated branches through two distribution
  levels of at most eight loads, and gives the gates' ``SCE`` pins a branch of
  their own from the ``scan_en`` input buffer.
* It balances at a common target, the latest group's middle, with each sink's
  arrival taken as the mean of its slow arrival and its fast arrival scaled by
  2.16. Each gate first gets up to two cells for the delay that all its groups
  lack, then each group up to three cells, to within 50 ps of the target. The
  memory clock pins are then delayed to the registers' mean, as before.
* It counts the cells from each port to every sink against the plan (16 for
  ``clk_pix``, 7 for ``clk_cfg``) and judges insertion delay and skew at every
  sink, memories included, at the slow corner in each mode. It stops on any
  miss before it writes the database.

History of the structure
========================

The first commit of this work (``7de56cd``) kept one builder tree below each
gate and one ungated driver. It closed on the current placement but not on the
others (see the repeat runs), which led to the spokes of ``18fa16f``. That
structure gave every group a ``sg13g2_buf_16`` driver, built spokes of
``sg13g2_buf_16`` at the trunk's spacing, handed the group nets to the builder
and split what it left over eight loads with ``sg13g2_buf_16``, and balanced
every group to within 40 ps at the slow corner. It closed its timing, but the
clock cells took 53,938 um2 on the current floorplan against 20,065 for the
builder's tree of run 008, and the layout's utilization was 54.70%.

The builder, given the group nets of that structure, built 0 to 3 levels for
groups of about the same size and left nets of up to 36 sinks unbuilt (93 nets
split afterwards, 109 with its buffers limited to ``sg13g2_buf_2`` to
``sg13g2_buf_8``). The groups therefore reached their registers through
different depths. The leaves are now cut by the script, and every group has
the same shape.

Sizing each cell for its load alone (``952d6a1``) took the clock cells to
about 26,000 um2 and the utilization to 53.98%, but the ECO inserted 1,157 hold
buffers against 282 for the builder's tree (run 008). The hold repair padded
scan links (``Q`` to the next flop's ``SCD``) for the most part, 585 of the
ECO's buffers. The branches were balanced at the slow corner to within 50 ps
of a common target, but a scan link from lane 0's stage 2 to its stage 3 had
its capture clock 0.13 ns after its launch clock at the fast corner. Cells of
different sizes and loads scale differently between the corners, and there the
capture side had a ``sg13g2_buf_1`` and a ``sg13g2_buf_2`` where the launch side
had ``sg13g2_buf_8``. In ``163bffb`` the balance reads both corners, a gate's
common delay stands ahead of the gate, and leaves and groups may span 220 and
500 um. The layout came to 53.91%, with 999 hold buffers in the clock stage and
1,069 in the ECO.

The gates' test enables were at first on the ``scan_en`` tree that reaches
every flop. The gates are clocked about 1.3 ns before their registers, and in
three of five builds the setup repair left a gate's ``SCE`` at the end of a
chain of 30 buffers (3.8 ns from the port, -0.58 ns), so that the detailed
route stopped on the global route's setup miss.
On their own branch the stage ended at +0.51 to +0.73 ns in every build since.

Budget against the layout
=========================

The specification's budget, against the launch clock of the worst setup path
in ``build/signoff_check`` (sign-off's parasitics, slow corner, without
derates), a window register:

.. list-table::
   :header-rows: 1

   * - Segment
     - Planned
     - ``18fa16f``
     - ``e4c83cd``
   * - Trunk, port to the distribution point (3 buffers)
     - 0.55 ns
     - 0.54 ns
     - 0.51 ns
   * - Distribution levels
     - 0.30 ns
     - 0.27 ns
     - 0.33 ns
   * - Balance cell ahead of the gate
     -
     -
     - 0.12 ns
   * - Gate and fan-out level
     - 0.35 ns
     - 0.48 ns (gate driving four spoke buffers, 0.47 ns slew)
     - 0.33 ns
   * - Spoke
     - 0.55 ns at 1.6 mm
     - 0.28 ns
     - 0.17 ns (one buffer)
   * - Balance cells ahead of the group
     -
     -
     - 0.22 ns (two cells)
   * - Group driver and leaf (``18fa16f``: and the builder's tree)
     - 0.5 ns
     - 0.84 ns with its balance cells
     - 0.38 ns
   * - Insertion, latest sink (own clock check)
     - 2.25 ns estimate, 2.7 ns plan
     - 2.478 ns
     - 2.293 ns

Level check and its failing input
=================================

The check was run on a scratch copy of ``flow/clock.tcl`` of ``e4c83cd`` that
puts three ``sg13g2_dlygate4sd3_1`` ahead of the deepest sink before the check.
The stage stopped and wrote no database:

.. code-block:: text

   demo: three sg13g2_dlygate4sd3_1 ahead of u_window.g_row\[6\].g_kept.row_q\[73\]$_DFF_P_/CLK, 14 cells from the port before
   clock levels: clk_pix 5928 sinks, 9 to 17 cells from the port, planned at most 16; ... 14 50 17 1
   clock tree: func_full clk_pix 5928 sinks, 0 behind closed gates, insertion 2.048 to 3.983 ns, mean 2.166 ns, skew 1.935 ns
   Error: clock_demo.tcl, 946 clock trees off their plan or over their limits: clk_pix has 17 levels,
     planned at most 16; func_full: clk_pix insertion 3.983 ns, at most 3.0 ns; func_full: clk_pix skew
     1.935 ns, at most 0.6 ns; func_binned: ... scan_shift: ...

The same check, with the plan of 16, stopped ``18fa16f`` on the same kind of
input, and it stopped the structure of ``7de56cd`` on three placements (below)
on its own. Sinks behind the cluster-tap gates count as unclocked in
``func_binned`` (608 of 5,928), as the mode's case analysis closes them.

Repeat runs
===========

The clock stage of ``e4c83cd`` (the same script as ``163bffb`` but for a
comment) was run on the committed placement (``make final``, 4 threads) and on
placements with global placement seeds 2 and 3 (``make final BUILD=build/seedN
PLACE_SEED=N``, 3 threads, scratch runs). Figures are the clock stage's, on the
placement estimate, and the layout's from ``make util-check``.

.. list-table::
   :header-rows: 1

   * - Placement
     - Groups
     - Levels, plan 16
     - Insertion (ns)
     - Skew (ns)
     - Setup at the stage (ns)
     - Hold buffers, stage / ECO
     - Utilization
   * - seed 1 (committed)
     - 174
     - 9 to 14
     - 2.048 to 2.275
     - 0.227
     - +0.712
     - 999 / 1,069
     - 53.91%
   * - seed 2
     - 170
     - 9 to 14
     - 2.029 to 2.278
     - 0.250
     - +0.728
     - 1,042 / 912
     - 53.87%
   * - seed 3
     - 192
     - 9 to 14
     - 2.120 to 2.380
     - 0.260
     - +0.555
     - 1,256 / 1,316
     - 54.16%, over 54%

Every run had three trunk buffers, two distribution levels, at most one
fan-out level behind a gate and at most two spoke buffers, and no driver over
the stage delay plan. The configuration clock had 4 to 6 levels against its
plan of 7.

The clock stage of ``18fa16f`` had been run on four placements:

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

Results
=======

Each layout was built by ``make final`` and judged by ``signoff run --only
parasitics,slack,electrical,clocks`` (``e4c83cd``: and ``routing``) and ``make
clock-check`` on that run's parasitics, all passing, and by ``make
util-check``. The first three columns were built on the floorplan before the
2.5 um Metal5 straps of run 008; ``18fa16f`` was built again on the current one
(``build/signoff_base``). ``e4c83cd`` is ``build/signoff_check``,
``build/owncheck_clk``, ``build/owncheck_util`` and ``build/owncheck_gate``.
``163bffb``, ``e4c83cd`` and ``afe5eb0`` differ in comments only, and each rebuilt
the same final DEF (sha256 ``fa94dad0...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 007)
     - ``7de56cd``
     - ``18fa16f``
     - ``18fa16f``, current floorplan
     - ``e4c83cd``
   * - Setup slack, functional modes, slow (ns)
     - +0.747
     - +0.688
     - +0.193
     - +0.718
     - +0.630
   * - Setup slack, scan shift, slow (ns)
     - +4.471
     - +4.563
     - +4.491
     - +4.550
     - +4.521
   * - Hold slack, fast, every mode (ns)
     - +0.078
     - +0.072
     - +0.079
     - +0.081
     - +0.100
   * - Pixel clock arrival min / mean / max (ns)
     - 2.233 / 2.410 / 2.601
     - 2.025 / 2.114 / 2.240
     - 2.297 / 2.381 / 2.478
     - not run
     - 2.018 / 2.141 / 2.293
   * - Pixel clock skew, memories included (ns)
     - 0.368
     - 0.215
     - 0.181
     - not run
     - 0.274
   * - Configuration clock arrival, skew (ns)
     - 0.668 to 0.714, 0.047
     - 0.608 to 0.707, 0.099
     - 0.750 to 0.875, 0.125
     - not run
     - 0.748 to 0.876, 0.128
   * - Sign-off clock_skew_ns / port_skew_ns
     - 0.350 / 0.170
     - 0.205 / 0.099
     - 0.172 / 0.081
     - not run
     - 0.261 / 0.116
   * - Clock slew at registers, typical (ps)
     - 63
     - 48
     - 45
     - not run
     - 100 (limit 150)
   * - Pixel clock levels, port to sink
     - 11 to 22
     - 12 to 16
     - 8 to 14
     - 8 to 14
     - 9 to 14
   * - Hold buffers, clock stage / ECO
     - 975 / 355
     - 1,012 / 776
     - 1,016 / 1,319
     - 996 / 1,034
     - 999 / 1,069
   * - Cell area, utilization
     - 693,934 um2, 53.64%
     - 710,969 um2, 54.10%
     - 734,484 um2, 54.73%
     - 733,270 um2, 54.70%
     - 704,071 um2, 53.91%

On the current floorplan the builder's tree of run 008 gave 692,818 um2
(53.61%): 20,065 um2 of clock cells, and 935 hold buffers in the clock stage
and 282 in the ECO, 15,539 um2.

The clock cells of ``e4c83cd`` take 24,810 um2 against 53,938 for ``18fa16f``
on the same floorplan: 12,888 in 866 leaves (523 ``sg13g2_buf_4``, 164
``sg13g2_buf_8``), 4,249 in 180 spoke buffers (126 ``sg13g2_buf_8``), 3,547 in
164 group drivers, 2,662 in 299 balance cells, 512 in the distribution and the
gates' fan-out, 136 in the trunk and 816 in the configuration clock. Hold
buffers take 22,237 um2 (2,070 cells) against 21,831 (2,030). Against the
builder's tree of run 008, the layout carries 4,745 um2 more of clock cells and
6,698 um2 more of hold buffers.

Worst paths
===========

The worst setup path of ``e4c83cd`` (``make paths``, ``build/paths_clock2``)
runs from ``u_window.g_row[2].g_kept.row_q[67]`` to
``u_lane1.u_interp.stage1_bayer[6][0][11]``, +0.630 ns. Without derates its
clocks arrive 0.019 ns apart (2.047 and 2.027 ns) and the slack is +1.092 ns.
The two registers hang on different gates, so their clock paths part at the
first distribution level and each has about 1.35 ns of its own (1.358 and
1.338 ns without derates). The 5% derate puts the capture clock 0.22 ns before
the launch clock over the whole paths, and the reconvergence credit gives back
0.069 ns for the trunk and the distribution buffer that they share. The derate
on the parts that they do not share, which any tree with its gates at the root
has between registers of different gates, costs the path 0.135 ns. The other
0.33 ns of the 0.46 ns that the derates take is the derate on its 6.6 ns data
path. The next paths are the line memory 5 read paths, +0.767 ns.

The ECO's hold buffers go for the most part to scan links (585 of 1,157 in
``952d6a1``), then to register inputs (156) and the memories' controls.

Trials that did not help
========================

All on the committed placement, scratch runs with 3 threads, each on the
script of its time between ``952d6a1`` and ``163bffb``:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold buffers, stage / ECO
     - Cell area
   * - Stage delay plan 0.3 ns (smaller cells, insertion up to 2.76 ns, skew 0.39 ns)
     - 1,192 / 1,639
     - 704,562 um2
   * - Stage delay plan 0.2 ns (leaves of ``sg13g2_buf_16``)
     - 985 / 859
     - 723,289 um2
   * - Leaves sized for 0.25 ns each, stage plan 0.3 ns
     - 1,145 / 1,650
     - 707,574 um2
   * - Hold margin of the clock stage 0.1 ns (same leaves)
     - 1,305 / 1,636
     - 708,335 um2
   * - Hold margin of the clock stage 0 (the repair still ended at 0.056 ns)
     - 1,023 / 1,180
     - 705,495 um2
   * - A level of region drivers between spokes and groups
     - 1,106 / 1,582
     - 707,874 um2
   * - Leaves cut along the scan chains
     - 1,250 / 1,382
     - 719,667 um2

A balance tolerance of 0.1 ns instead of 50 ps, on ``952d6a1``'s clock stage,
saved 32 of 320 balance cells and left 0.247 ns of skew against 0.206 ns.

What failed and what was not checked
====================================

* Utilization is 53.91% on the committed placement, 0.09 points within the own
  check's 54%, and 54.16% on the placement of seed 3, over the bound. The clock cells are near the builder's tree (24,810 against
  20,065 um2), but the hold repair inserts about 850 more buffers. Their
  cause is the clock skew between scan neighbours at the fast corner, which the
  balance at both corners reduced only a little; it was not closed.
* The worst setup path loses 0.135 ns to the derate on the 1.34 to 1.36 ns of
  clock path that its registers, on different gates, do not share. Grouping
  registers of different gates together is not possible below the gates.
* The repeat runs were routed, but only the committed placement was judged by
  sign-off. Seeds 2 and 3 ran on 3 threads, the committed layout on 4.
* ``make paths`` wrote its reports but no tables: ``scripts/path_report.tcl``
  stopped on a hold path that starts at an input port (``key "cell" not known``).
  The script now gives such a path's start as the port; the tables of the
  final layout are in run 012.
* The whole sign-off, DRC, LVS, static drop, power, the scan and BIST checks
  were not run on these layouts.

Two gaps of the stage check, closed afterwards
==============================================

The level plan was summed from the trunk buffers and distribution levels as
built, so an added trunk buffer or distribution level would have raised the
bound instead of stopping the stage. The plan is now the specification's 16
for ``clk_pix`` and 7 for ``clk_cfg``, and the stage also stops on more than
three trunk buffers or two distribution levels. A sink without an arrival in a
mode was counted as behind a closed gate without a look at the gate. Such a
sink must now lie behind a clock gate whose output has no arrival either, and
only ``func_binned`` may close one. The layout is unchanged (final DEF sha256
``fa94dad0...``, as before). A scratch copy of the stage that allows no closed
gate in ``func_binned`` stopped on the 608 cluster-tap registers behind
``u_lane0.u_cluster_gate`` and ``u_lane1.u_cluster_gate``:

.. code-block:: text

   Error: clock_demo.tcl, 967 clock trees off their plan or over their limits:
     func_binned: clk_pix does not reach u_lane0.u_interp.stage1_cluster\[0\]\[1\]\[7\]$_DFF_P_/CLK,
     behind the closed gate u_lane0.u_cluster_gate.u_gate; ...

The committed layout of this record (final DEF sha256 ``fa94dad0...``) is the
layout of release 1.0; the whole sign-off and the own checks of run 013 passed
it.
