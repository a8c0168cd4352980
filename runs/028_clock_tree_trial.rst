##################################################################
Run 028: trial of the gate clones and the shared tree at 7.692 ns
##################################################################

Release 1.6 moves the pixel clock gating down to the register groups: each
RTL clock gate is cloned once per group of its registers, and one shared
ungated tree carries the clock from the trunk's end to every clone, to a tip
buffer ahead of each ungated group and to the ten memory clock pins
(specification, section "Clock tree"). Before any detailed route, the new
tree was built on the RTL that carries release 1.5's function (commit
``a32e899``) through the clock tree and the global route, and measured against
release 1.4's tree on the same RTL with the same settings.

Builds
======

- *Release 1.4's tree*: a clean clone of ``a32e899`` (the flow of release
  1.4, the RTL of release 1.5), ``make route THREADS=4``.
- *Release 1.6's tree*: the working checkout at ``9a10f0d`` with ``58edaf0``'s
  report target, ``make route THREADS=4``. Its global route's DEF has the
  SHA-256 ``12f73e7a6ead...``.

Both builds synthesize the same RTL to the same netlist (31,301 cells by
sign-off's count), and use the placer's seed 1.

Figures of each build:

- ``make stage-report STAGE_REPORT_STAGE=<build>/route`` (slack, clock arrival,
  skew and slew in every mode at the slow, fast and typical corners, one
  session each, on the stage's own global route);
- ``make clock-power-estimate STAGE=<build>/route THREADS=6`` (clock power by
  class at the typical corner, with the stage's global routes as parasitics,
  sign-off's activity of the workload's full-load window on the stage's own
  netlist, and the simulator's blanking and binned runs on the same netlist;
  about 12 minutes each);
- ``make util-check OWN_STAGE=<build>/route``;
- the clock stage's own log (cells, clones, levels).

Clock power, estimated
======================

Typical corner, full load unless named, in mW. The release 1.4 column is the
tree of ``a32e899``'s flow. The estimate was calibrated on release 1.4's own
layout (commit ``c7e4f07``): at its global route it reads 11.704 mW, against
11.2115 mW from sign-off's extraction of release 1.5's routed layout, which is
release 1.4's with 43 nets changed (run 027; release 1.4's own figure is 11.2104
mW). Every cell class agrees within 0.006 mW; the wire reads 0.49 mW high
(4.139 against 3.657 mW), because the global routes count 327.8 mm of clock wire where the
extraction has 256.6 mm, most of it in the leaves' short nets (151.7 against
100.5 mm). The tree rebuilt on release 1.5's RTL reads 0.115 mW more than
release 1.4's layout, with 5 more spokes, 5 more hubs and 30 more balance
cells. With sign-off's parasitics and activity, the same power scripts give run
027's 11.2115 mW exactly.

.. list-table::
   :header-rows: 1

   * - Class or load
     - Release 1.4's tree: cells
     - mW
     - Release 1.6's tree: cells
     - mW
   * - Trunk
     - 3
     - 0.065
     - 3
     - 0.074
   * - Distribution levels
     - 12
     - 0.154
     - none
     -
   * - Balance cells ahead of the gates
     - 59
     - 0.200
     - none
     -
   * - Clock gates (RTL instances)
     - 71
     - 0.346
     - 71
     - 0.320
   * - Gate fan-out
     - 2
     - 0.013
     - none
     -
   * - Spokes
     - 100
     - 0.718
     - none
     -
   * - Hub drivers
     - 49
     - 0.479
     - none
     -
   * - Shared tree
     - none
     -
     - 55
     - 0.611
   * - Gate clones
     - none
     -
     - 111
     - 0.582
   * - Ungated tips
     - none
     -
     - 16
     - 0.129
   * - Memory tips
     - none
     -
     - 24
     - 0.044
   * - Branch and arrival balance cells
     - 253
     - 0.530
     - 181
     - 0.430
   * - Group drivers
     - 170
     - 1.135
     - 167
     - 1.216
   * - Balance cells of one-leaf groups
     - none
     -
     - 25
     - 0.090
   * - Read register leaf delays
     - 9
     - 0.006
     - 5
     - 0.004
   * - Leaves
     - 862
     - 1.569
     - 853
     - 1.559
   * - Configuration clock tree
     - 38
     - 0.087
     - 37
     - 0.083
   * - Wire
     -
     - 4.200
     -
     - 3.344
   * - Flop clock pins
     -
     - 2.307
     -
     - 2.307
   * - Memory clock pins (the kit's typical memory Liberty)
     -
     - 0.007
     -
     - 0.007
   * - Total at full load
     - 1,628
     - **11.819**
     - 1,548
     - **10.800**
   * - Blanking, the whole block (share of full load)
     -
     - 3.7%
     -
     - 5.6%
   * - Binned, the whole block (share of full load)
     -
     - 30.9%
     -
     - 32.4%

The new tree is 1.019 mW below release 1.4's on this estimate, more than the
0.8 mW that the trial asks, and the blanking and binned shares stay within 15%
and 35%. The shared tree (55 buffers, 32.5 mm of estimated wire, switching in
every cycle) and the clones take 1.19 mW of cells; the spokes, hubs,
distribution levels and balance cells ahead of the gates that go took 1.56 mW,
and the wire falls by 0.86 mW. Blanking rises by the shared tree's power, as
the plan expects: the gates at the root used to stop their spokes too.

Timing and clock figures, estimated
===================================

Global route of each stage, worst of the three modes unless named; setup and
hold from each mode's constraints with their derates and uncertainties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's tree
     - Release 1.6's tree
   * - Setup, slow corner (func_full, func_binned)
     - +0.237, +0.244 ns
     - +0.320, +0.331 ns
   * - Setup, fast corner
     - +2.574 ns
     - +2.548 ns
   * - Hold, fast corner (func_full, func_binned, scan_shift), before the ECO
     - -0.036, -0.038, -0.033 ns
     - -0.033, -0.033, +0.054 ns
   * - Hold, slow corner
     - -0.067 ns
     - -0.070 ns
   * - Insertion, slow corner (func_full)
     - 2.235 ns
     - 2.054 ns
   * - Register mean arrival, slow / typical / fast (func_full)
     - 2.127 / 1.394 / 0.973 ns
     - 1.923 / 1.270 / 0.888 ns
   * - Skew over every sink, memories included, slow corner
     - 0.468 to 0.524 ns
     - 0.514 to 0.522 ns
   * - Spread over the registers alone, slow corner
     - 0.205 to 0.255 ns
     - 0.208 to 0.229 ns
   * - Clock slew at the registers, typical corner
     - 145.5 to 155.3 ps
     - 145.2 to 154.2 ps
   * - Largest clock slew at any tree pin, slow corner
     - 240.9 ps (a balance cell's input)
     - 233.1 ps (a register's clock pin)
   * - Global route overflow
     - 0
     - 0
   * - Utilization (own check)
     - 53.86%
     - 53.70%
   * - Gates and clones
     - 71 gates (65 on ``clk_pix``)
     - 65 pixel clock gates and 111 clones, 176 in all, one for each group of
       gated registers
   * - Cells from the port to a ``clk_pix`` sink, and sinks at each count
     - 8 to 14: 4 at 8, 21 at 9, 640 at 10, 2,430 at 11, 1,922 at 12, 916 at
       13, 79 at 14 (planned at most 16)
     - 8 to 12: 3 at 8, 412 at 9, 3,195 at 10, 2,253 at 11, 149 at 12
       (planned at most 18); every gated register at one depth below the shared
       tree (clone, group cell, leaf), balance cells aside

The estimated slew figures of both trees are alike and above what sign-off
reads on the routed layout (135.7 ps at the registers in run 027): a global
route's estimate puts the leaves' short nets on longer paths than the
detailed route. The hold misses before the ECO are of the same size in both
trees; the ECO repairs them on the routed layout.

The new tree's registers arrive 0.20 ns earlier than release 1.4's at the slow
corner: the shared tree's two levels and the clone take about the time of the
distribution levels, the gate and a spoke. The plan's 2.65 ns for
the new tree counted a longer shared tree.

Attempts
========

Each variant was built to the global route from the same placement; only the
last is committed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock power, estimate
     - Setup, slow
     - What changed, and why
   * - A: clusters of 450 and 800 um, each cluster buffer sized for 0.15 ns
       (commit ``677367a``)
     - 11.613 mW
     - +0.222 ns
     - The first tree: 69 shared buffers, 55 of them ``sg13g2_buf_16``, with
       1.51 mW of cells switching in every cycle and 36.5 mm of wire. Not
       enough: 0.21 mW below release 1.4's tree.
   * - B: clusters of 450 and 1,100 um, sized for the stage plan of 0.25 ns
       with each branch's reach timed apart from the net's length; shared tree
       balanced at its tips' clock pins cluster by cluster; group cells
       resized toward the median delay below a tip; the enables repaired after
       the tree (not committed)
     - 10.733 mW
     - -0.009 ns
     - The repair of the enables on the global route's estimate also
       buffered read data nets of the line memories, one by 0.42 ns.
   * - C: as B, with the enables repaired right after cloning on the
       placement estimate (commit ``9a10f0d``)
     - 10.800 mW
     - +0.320 ns
     - The trial's tree.

A tree balanced by the registers' middles at each tip put a delay cell ahead
of every tip of a cluster but the one whose group was slowest, 170 to 270
cells switching in every cycle; balancing the shared tree at the tips' own
clock pins first leaves 181 balance cells in all.

Decision
========

The new tree is 1.019 mW below release 1.4's tree on the same estimate, with
blanking at 5.6% and binned at 32.4% of full load, and setup and hold are
within reach of their targets (setup +0.320 ns at the global route against
+0.237 ns for release 1.4's tree, hold misses of the same size that the ECO
repairs). The job goes on to detailed routing with commit ``9a10f0d``'s clock
stage.

Seen and left alone
===================

- The first variant's build was taken once through ``make final`` (46 s)
  before its power estimate existed; that layout was deleted unread.
- The project's own equivalence run, given the clock stage's netlist with its
  111 clones, ended without an answer (exit 2, the clones' registers without
  partners), also with the tool's settings for copied and enabling clock
  gates. ``make equiv`` proves the placed netlist, before the clones, and
  sign-off's equiv and rtl checks prove the final netlist; the tool script was
  left unchanged.
- The own clock check, on a stage without extraction, estimates from the
  placement and read the new tree's skew as 0.82 ns where the global route gave
  0.52 ns. The tests of bad tree copies judge only its structure part
  (``CLOCK_CHECK_PARTS=structure``); the release judges insertion and skew on
  sign-off's extraction.
- The trial tree has 181 balance cells that switch in every cycle. The delay
  below a tip ranges from 0.42 to 0.66 ns; resizing the groups' cells on the
  global route's timing moved few of the outliers, which sit at the smallest
  or largest size or at the slew limit.
