#######################################################################
Run 033: rana_dms_4k trial at placement and global route, 8.474 ns
#######################################################################

The derivative's floorplan (specification, section "The 4,096-pixel
derivative rana_dms_4k (release 1.8)") was tried at placement and at the
global route before the outline was kept, at 8.474 ns at the slow corner, with
scan flops, clock gates, 5% OCV, the SDC's uncertainty and repair in. Two
builds gave the figures:

- *Placement trial*: commit ``418e1dd``, ``make DESIGN=rana_dms_4k route-trial
  THREADS=4``. The placed layout (no clock tree, ideal clocks) is repaired for
  setup in the trial's own session and routed globally there
  (``flow/route_trial.tcl``). It reports every read path term by term, the
  window-to-lane stage 1 paths and the overflow by region.
- *Clock and global route trial*: the flow of ``b2e3177`` (clock tree, hold
  cells and repair after the tree), ``make DESIGN=rana_dms_4k route
  stage-report clock-power-estimate THREADS=4`` into a build folder of its
  own. Its floorplan still had the map memories at the core's west edge.

.. image:: rana_dms_4k_trial_placement.png
   :width: 640

The placement trial's layout: the line memories in the north and south bands
at the east side, the middle band between them, the map memories in the west
column, the pixel input on the west edge and the RGB output on the east edge.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Trial
   * - Core
     - about 2,600 x 2,127 um
     - 2,599.68 x 2,124.36 um
   * - Die, aspect
     - about 2,640 x 2,167 um, 1.218
     - 2,639.68 x 2,164.36 um, 1.220
   * - Middle band
     - about 558 um
     - 553.6 um
   * - Utilization at placement
     - 53%
     - 52.61% (floorplan check), 52.8% (legalizer)

Placement trial
===============

Setup at placement, before any repair, misses by 3.285 ns (38.8% of the
period) in 13 kinds of paths::

  trial placed:    -3.285 ns,   38 endpoints, s_axis_tvalid -> u_core.u_line_store.g_channel[*].channel_address_q[*]/D
  trial placed:    -2.762 ns,  228 endpoints, u_core.u_window.g_row[*].g_kept.row_q[*]/Q -> u_core.u_lane1.u_interp.stage1_bayer[*][*][*]/D
  trial placed:    -2.546 ns,   32 endpoints, s_axis_tvalid -> u_core.u_class_tagger.word_q[*]/D
  trial placed:    -1.097 ns,   46 endpoints, u_core.u_window.g_row[*].g_kept.row_q[*]/Q -> u_core.u_lane0.u_interp.stage1_cluster[*][*][*]/D

These are unrepaired gates driving long nets. The repair in the trial's
session takes the worst slack to +0.238 ns (2.8% of the period) and +0.235 ns
on the global routes, within the 5% target. The flow's placement stage itself
repairs no setup; the repair after the clock tree does.

The worst input paths run from ``s_axis_tvalid`` at the west edge through six
gates to the channel address registers about 1.5 to 2.3 mm away at the east
side. They pass after repair with the 3.4 ns input budget. A register after
the input port would shorten them, but it would add a clock of latency to both
levels and change rana_dms's output timing, so the RTL was left as it is.

Read paths, every line memory, ideal clocks (access derated by 5%):

.. list-table::
   :header-rows: 1

   * - Memory
     - Access (ns)
     - Wire (ns)
     - Setup (ns)
     - Slack (ns)
   * - u_line0
     - 7.649
     - 0.000
     - 0.333
     - +0.242
   * - u_line1
     - 7.651
     - 0.000
     - 0.333
     - +0.240
   * - u_line2
     - 7.652
     - 0.000
     - 0.334
     - +0.238
   * - u_line3
     - 7.646
     - 0.000
     - 0.332
     - +0.245
   * - u_line4
     - 7.650
     - 0.000
     - 0.333
     - +0.241
   * - u_line5
     - 7.650
     - 0.000
     - 0.333
     - +0.241
   * - u_line6
     - 7.649
     - 0.000
     - 0.333
     - +0.242
   * - u_line7
     - 7.646
     - 0.000
     - 0.332
     - +0.246

Every read register stands at its pin (at most 41.9 um away) and no
``A_DOUT`` net holds a buffer, which the placement stage and the floorplan
check both hold. With no buffer the slack is about +0.24 ns against the plan's
+0.097 ns with a ``buf_8`` on the net.

Window to lane stage 1, after the trial's repair: lane 0 +1.444 ns
(``row_q[49]`` to ``stage1_cluster[0][1][11]``, 26 cell arcs, 0.067 ns of
wire), lane 1 +1.196 ns (``row_q[96]`` to ``stage1_bayer[6][1][10]``, 25 cell
arcs, 0.251 ns of wire). None of the worst 200 endpoints of either fails.

Global route of the placement trial: no gcell over capacity. The least free
tracks at the four channel mouths were 5, 5, 5 and 9 vertical and 9, 3, 7
and 10 horizontal, and in the middle band 107 gcells had no free horizontal
track left.

Separate placement regions for the window and for each lane gave 2,329
gcells over capacity along the regions' edges in a first try, since every
window position fans out to both lanes' first stage. The window and both lanes
now share one region: the middle band and a box of the west column beside
the band's west end. Within it the window's cells stand around (1364, 988),
lane 0's around (1012, 1225), reaching into the west column, and lane 1's
around (2190, 1073), as the plan has them.

Clock tree and global route
===========================

The clock stage builds the trunk (five ``buf_16`` over 2,812 um from the
southwest corner, east past the map memories, north to mid-height and east to
the distribution point at (1807, 1084)) and the west branch from the bend for
the west column's 100 tips, balanced by arrival with the middle band's tips.
Every register sits at one depth. From ``make stage-report`` on the global
route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func_full / func_binned / scan_shift (ns)
     - Hold, same order (ns)
     - clk_pix insertion, skew over every sink (ns)
     - Slew at registers, at tree pins (ps)
   * - slow
     - +0.384 / +0.362 / +5.613
     - -0.061 / -0.064 / -0.052
     - 2.437, 0.466
     - 177.9, 201.1 (scan_shift 217.8, 217.8)
   * - typical
     - +2.277 / +2.380 / +6.674
     - -0.024 / -0.049 / +0.062
     - 1.572, 0.271
     - 117.9, 141.5
   * - fast
     - +3.181 / +3.122 / +7.287
     - -0.041 / -0.032 / -0.021
     - 1.112, 0.225
     - 85.2, 119.0

On the global route's estimate the slew at the slow corner reached 217.8 ps at
a register clock pin in scan shift and 201.1 ps at a leaf's input, over the
0.2 ns bound. The clock stage's slew targets (drivers 0.18 ns, leaves 0.17 ns)
were set on earlier builds of this trial, whose group drivers reached 228 ps;
on sign-off's extraction of this build's routed layout the own clock check read
199.2 ps at worst, 0.8 ps inside the bound. The hold misses at the global
route are left to the ECO, which pads them on
the routed layout. The read paths with the built tree read +0.384 to +0.500 ns
at the global route, and each of the 512 ``A_DOUT`` nets runs straight to one
register.

Clock power budget by class
===========================

``make clock-power-estimate`` (global routes as parasitics, the workload's
activity on the stage's netlist, typical corner) reads 11.347 mW at full load
against the derivative's bound of 10.0 mW. The estimate read release 1.4's
layout 0.49 mW high (run 028), so the routed figure is expected near 10.9 mW,
still over the bound. By class, in mW:

.. list-table::
   :header-rows: 1

   * - Class or load
     - Cells
     - Full load
     - Blanking
     - Binned
   * - Trunk
     - 5
     - 0.110
     - 0.110
     - 0.110
   * - Clock gates
     - 71
     - 0.285
     - 0.119
     - 0.217
   * - Shared tree
     - 51
     - 0.409
     - 0.409
     - 0.409
   * - West branch
     - 44
     - 0.333
     - 0.333
     - 0.333
   * - Branch and arrival balance cells
     - 208
     - 0.440
     - 0.440
     - 0.440
   * - Clock gate clones
     - 147
     - 0.701
     - 0.259
     - 0.552
   * - Ungated tips, memory tips
     - 24
     - 0.137
     - 0.137
     - 0.137
   * - Group drivers, one-leaf balance cells, read leaf delays
     - 273
     - 1.292
     - 0.053
     - 0.398
   * - Leaves
     - 879
     - 1.685
     - 0.060
     - 0.508
   * - Configuration clock tree
     - 44
     - 0.074
     - 0.074
     - 0.074
   * - Wire
     -
     - 3.765
     - 1.058
     - 1.796
   * - Flop and memory clock pins
     -
     - 2.115
     - 0.073
     - 0.632
   * - Total
     - 1,746
     - 11.347
     - 3.126
     - 5.606

The plan's bound scales release 1.7's 80.5 pJ a cycle to 118 MHz and allows
5% for the longer trunk and the west branch. On the same estimator release
1.7's tree reads 84.0 pJ a cycle and the derivative's 96.2 pJ: the shared tree
and the west branch take 42% more a cycle, the 147 clones 34% more, the group
drivers 12% and the leaves 9%. The tree over two memory bands and a west
column reaches more groups over longer distances, so the bound is not met by
sizing alone. The job went on to the first full pass with the bound listed
as a miss; a cheaper shared tree and fewer clones are the next work.

Standard-cell power of the stage's netlist in the simulator's runs: blanking
6.4% of the workload's (limit 15%), binned 34.6% (limit 35%).

After the trial
===============

Two faults of the trial's layout were fixed before the first full pass
(commit ``f7064b6``):

- The detailed route of the clock trial left 16 faults on TopVia1 (10 cut
  spacing, 6 cut short), all on ``VSS`` at x 442.6 to 443.9 um beside the map
  memories' east edge. A TopMetal1 strap crossed the memories' keep-out edge
  and kept a sliver east of it, where the memory grid's Metal5 to TopMetal1
  vias and the rails' via stacks overlapped. The map memories now move east by
  whole sites until their keep-out clears every strap by 2 um (4.80 um).
- With the memories moved, the global route left one gcell over capacity at
  (1109 to 1116, 1097 to 1104) in the middle band, beside the window's
  boundary with lane 0; a placement density of 0.44 left two. Of the band's
  zero-headroom gcells, most lay at the window's boundaries with the lanes (x
  900 to 1200 and 1700 to 2000 um) along the band's middle, where the shared
  tree's spokes and the trunk's east leg also run. The routers now keep 0.25
  of Metal3 in the derivative (0.3 in rana_dms): the global route then has no
  gcell over capacity (71 of the band's horizontal gcells at no free track),
  and the detailed route has no violation, setup +0.366 ns at the global route.

Not run in the trial: the stage report of the placement trial at the fast
corner, and a measurement of the clock power on extracted parasitics (the
first full pass measures it).
