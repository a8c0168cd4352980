##################################################################
Run 024: trial of the spare groups and revision cells at 7.692 ns
##################################################################

Release 1.4 adds 44 spare groups and the revision cells of ID's revision byte
to the 130 MHz grade (specification, section "ECO readiness"). Before any
detailed route, the new RTL and flow were built at 7.692 ns through synthesis,
the floorplan, the first placement with the spare stage, the clock tree with
its repair and the global route (``make route THREADS=8``), and the congestion
map, the worst paths and the placed picture were read. Two more builds of the
same netlist, each in a copy of the flow that was not committed, give the
comparison:

- *without spares*: the spare stage left out of ``flow/place.tcl`` (the
  revision cells stay, placed by the placer like any cell);
- *first spare stage*: the groups created at their points and left to the
  legalizer with the logic, the first form of ``flow/spares.tcl``.

The committed flow (commit ``7f8c382``) sets each group on legal sites at its
point and holds it there before the logic is legalized; its build is the
column *spares held*. Every build used 8 threads and the placer's seed 1.

Synthesis
=========

With the revision module kept (``set_dont_touch`` on its instance), synthesis
of the otherwise unchanged RTL gave 31,281 cells (30,380 without buffers and
ties) and 1,827,230 um2 with the macros, against 32,506 cells and 1,834,375 um2
for release 1.3's RTL, synthesized again with the same tools the same day.
Synthesis' own estimate of the worst slack is -1.461 ns against -1.315 ns
(ideal clocks, wires by fan-out, before any repair). The registers are the
same 6,078, and the eight revision nets each reach the read multiplexer. The
difference lies in the gates that synthesis sizes and buffers; its cause inside
synthesis was not traced. The equivalence check proves the placed netlist
equal to the RTL.

Placement, clock tree and global route
======================================

.. list-table::
   :header-rows: 1

   * - Figure
     - without spares
     - first spare stage
     - spares held
   * - Spare cells, revision cells
     - 0, 16
     - 616, 16
     - 616, 16
   * - Cell area at the global route (um2), utilization
     - 691,156, 53.56%
     - not measured
     - 699,076, 53.78%
   * - Clock stage: setup / hold slack (ns, estimated wires)
     - +0.157 / +0.004
     - +0.118 / +0.002
     - +0.183 / +0.002
   * - Hold buffers of the clock stage (two passes)
     - 5 + 789
     - 5 + 840
     - 18 + 794
   * - ``clk_pix`` sinks, insertion (ns), skew (ns), ``func_full``
     - 5,928, 1.779 to 2.261, 0.482
     - not kept
     - 6,012, 1.756 to 2.266, 0.510
   * - ``clk_cfg`` sinks, insertion (ns), skew (ns)
     - 160, 0.830 to 0.877, 0.047
     - not kept
     - 164, 0.830 to 0.878, 0.048
   * - Global route: gcell edges short of tracks
     - 0
     - 1 (one track)
     - 0
   * - Global route: setup slack on its wires (ns)
     - +0.248
     - not timed (the stage stops)
     - +0.273
   * - Strap columns of the logic band, horizontal: gcells with no free track
     - 6
     - 6, one of them short
     - 7

Release 1.3's own release build had 14 such gcells, and its clock stage left
setup at +0.071 ns with 12 + 803 hold buffers.

What the first spare stage showed
---------------------------------

- Legalization moved three cells of two channel groups out of their pin strip
  onto the channel's bus tracks: ``spare_pix_chan0_392_flop1`` 44.54 um,
  ``spare_pix_chan0_392_mux`` 42.14 um and ``spare_pix_chan2_654_nor1``
  42.66 um from the nearer memory edge, against the 39 um strip. The own spare
  check failed on it.
- The global route left one gcell one track short: (943.4, 240.3) to
  (950.6, 247.5), on Metal5 in the TopMetal1 strap column beside lane 0's
  gradient logic, where a Metal5 strap of the logic band crosses it. No spare
  cell lies within 100 um of it; the same column band has zero free tracks in
  gcells of all three builds. The spare stage moved no cell before the first
  global placement, so the overflow came from the cells that legalization,
  the tree and the hold repair moved afterwards. On the same clock stage,
  raising the router's rounds to 100, or reserving 0.28 of Metal3 for pin
  access instead of 0.3, left the same gcell short. Lowering the placement
  density to 0.44 broke the configuration clock's tree plan (9 levels against
  7). With the placer's seed 2 the first spare stage routed clean; that was
  not taken, since it rests on one draw.
- The grid point at column 3, row 3 lies in the pixel clock gate cluster,
  which the clock stage holds in place; the legalizer pushed that group aside.

The committed spare stage therefore runs after the clock gate cluster is set,
sets the revision row and each group on legal sites at its point, clear of
every cell already held (column 3, row 3 moves 23 um north, above the
cluster), and holds them, so the logic is legalized around them. With it the
global route is clean and the own spare check passes on the placed layout.

What the spares cost at this stage
==================================

Against the same netlist without spares, at the global route:

- area: 7,920 um2 more (0.22 point of utilization). The spares are 10,459 um2;
  the rest of the cells came out 2,539 um2 smaller in this placement;
- clock: 84 more ``clk_pix`` sinks on 30 gates and 4 more ``clk_cfg`` sinks on
  one gate; skew 0.510 against 0.482 ns on the estimated wires;
- hold buffers: 812 against 794 at the clock stage;
- setup: +0.273 ns against +0.248 ns on the global route's wires, within the
  spread of one placement to another on the read data paths (run 020);
- congestion: one more strap column gcell with no free track, none short.

Worst paths
===========

At the clock stage of *spares held*, ``func_full`` and ``func_binned`` at the
slow corner with OCV, propagated clocks and estimated wires, the worst setup
endpoints are line memory read data registers, as in release 1.3: +0.18 ns at
``u_line_store.u_line6.rdata[11]``, ``[15]`` and ``[3]``, each launched by
``u_line_store.u_line6.u_macro``. Hold in the same slow-corner report is
+0.051 ns in both modes.

Placed picture and congestion map
=================================

``runs/spare_trial_map.png`` marks the groups on the global route's layout of
*spares held*: grid groups green, channel groups yellow, the register block's
groups magenta (``clk_cfg``) and blue (``clk_pix``), the revision row red
(``scripts/spare_map.py``). The logic fills the middle of the band and leaves
its east end and corners nearly empty, so several grid groups stand apart from
any cell; the BIST's flops sit about 690 um above the south edge, and its group
with them. The own spare check measured the largest distance from a logic cell
to a group at 298.4 um on the placed layout, from a map memory's tie cell at
the west edge of the map channel (24.5, 512.2) to the middle of the grid group
at column 0, row 2, which the map memory moved to 654.1 um. The congestion map
of the clean global route has no marked gcell.

Not done in this trial: clock power, extraction and sign-off, which belong to
the release run.

The checks seen failing
=======================

The own spare check (``scripts/spare_check.tcl``) and the floorplan check were
run on copies of the placed layout of the *first spare stage*, each edited by
a script. On the unedited copy the spare check failed on the three cells on
bus tracks alone (above), with 44 groups, 1,320 tied inputs, 572 open outputs,
88 flops behind gates of their domains and the revision row giving 0x02, and
the largest distance 295.3 um. Each edit added its own failure:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Edit
     - What the spare check printed (the floorplan check where it covers it)
   * - the 14 cells of ``spare_pix_grid_c3r1`` removed
     - 43 groups; the group short of each cell; each kind short; "602 spare
       cells, 616 planned" (the floorplan check: the same count failures)
   * - the input ``spare_pix_grid_c0r0_nand0/B`` taken off its tie net
     - "1319 spare data, scan and reset inputs held by their own group's
       tielo alone (1 not)", the pin named open
   * - a functional buffer's input moved onto ``spare_pix_grid_c0r0_inv0/Y``
     - "572 spare outputs without a load (1 loaded)"
   * - bit 1's net moved to ``u_bit1_lo``
     - "the revision cells give 0x00, planned 0x02" (the floorplan check: the
       same)
   * - ``spare_pix_grid_c0r0_flop0/CLK`` moved to the ``clk_pix`` port net
     - "ungated from port clk_pix"
   * - ``spare_cfg_regs_flop0`` spliced into chain 7
     - "no spare output reaches a scan input or scan_out (1 do)", "the chains
       hold no spare flop (1 found)" (the floorplan check: "no spare flop on a
       chain (1 of 88 chained)")
   * - a grid cell moved under line memory 4
     - "no spare cell within 5 um of a memory (1 found)" and the logic band
       failure
   * - a channel 1 cell moved into channel 0
     - "outside channel 1", and the distance failed at 317.9 um, since the
       split group's middle moved

The scan check failed on a netlist with a spare flop inserted into chain 0
("spare ... sits on the chain") and on one with a functional flop bypassed
("1 functional scan flops sit on no chain"); the gating check failed with one
spare flop's clock on the port net ("87 of 88 spares gated"); the clock check
failed on the same edit at the clock stage (skew 2.912 ns). The check of the
SPEF in the own checks failed on this layout with release 1.3's parasitics
(3,899 drivers without parasitics, run 025).

On a copy of the first spare stage's clock stage the spare check measured
323.3 um from a repair buffer (``rebuffer8672``) at (116.6, 1684.0), the strip
west of line memory 0 near the north edge, to the channel 0 group at 654 um:
no group reaches that strip. The release layout has no logic cell beyond
300 um (run 025), but a build that puts a buffer there fails the check.
