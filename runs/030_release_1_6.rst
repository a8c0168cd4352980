####################################################################
Run 030: release 1.6, the pixel clock gates cloned at the groups
####################################################################

Release 1.6 is a new base layout of the 130 MHz grade with release 1.5's
function in the RTL, whose pixel clock tree clones each clock gate once per
register group under one shared ungated tree balanced by arrival
(specification, sections "Clock tree" and "Clock power at its cause (release
1.6)"; trial: run 028). Run 029 built and signed off commit ``9c8ebff``; a
measurement after it found the clock slew over 0.2 ns at 43 clock pins at the
slow corner. Commit ``9183a91`` sizes the leaves for 0.18 ns of estimated slew
and adds that slew to the own clock check. This run builds and signs off
``9183a91`` from one clean checkout: it is release 1.6.

Commands
========

Commit ``9183a91``, cloned beside the locked files into a new folder, with
``build/`` a link to an empty folder and ``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Command
     - Wall time
     - Verdict
   * - ``signoff lock``
     - under 1 s
     - LOCK PASS, 0 of 3 locked files missing or changed
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 56 min 43 s
     - SIGNOFF PASS, 29 passed (not applicable: frozen, rebuilt, levels,
       faults, record); every own check passed, the clock power bound and the
       new slew item included, and the bad tree copies each failed their
       check; make exit status 0
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 10 min 25 s
     - SIGNOFF PASS, 30 passed, record 21 of 21, lock 3 of 3

``make signoff`` built the layout from synthesis to the final stage, ran the
whole sign-off, the own checks, the tests of the bad tree copies, the scan, X
and BIST checks on the final netlist and the hand-off views. ``--record``
wrote ``runs/signoff.csv`` (19 figures). The ``--release`` run used the same
build. After it, ``make power-check clock-power memory-power
integration-figures LAYOUT_COMMIT=9183a91``, ``make paths``, ``make
paths-record PATHS_RECORD=runs/030_paths.rst`` and ``make picture`` wrote the
power tables, the integration figures, the worst paths and the pictures from
this build, in the same checkout. ``runs/release_1_6_layout.png``,
``runs/release_1_6_spare_map.png`` and ``runs/release_1_6_clock_tree.png`` are
copies of the layout picture, the spare map and the map of the pixel clock
tree (shared tree by level, the gates and clones by unit, the ungated and
memory tips).

One target is missed: hold at the fast corner is **+0.0496 ns**, under the
target of +0.05 ns by 0.4 ps, on one input port path in every mode (below).
Sign-off's own hold bar, zero slack with 50 ps of uncertainty, passes. Release
1.6 is therefore not signed off in full.

Layout
======

Final DEF sha256 ``31f5fc05127a...``. The clock stage is run 029's but for the
leaves:

- 65 pixel clock gates and 111 clones; 16 ungated groups behind ``clock_tip``
  buffers; ten memory clock pins behind 12 ``clock_memory_tip`` cells;
- a shared tree of 55 buffers (27 ``sg13g2_buf_4``, 20 ``sg13g2_buf_8``, 6
  ``sg13g2_buf_16``, 2 smaller), 28.6 mm of routed wire, and 219 balance cells
  ahead of its clusters and tips;
- 853 leaves: 646 ``sg13g2_buf_2``, 102 ``sg13g2_buf_4``, 102
  ``sg13g2_buf_1``, 3 ``sg13g2_buf_8`` (run 029: 650, 61, 142, 0);
- every gated register at one depth below the shared tree (5,897 sinks), every
  ungated one behind its tip at the same depth (105); 7 to 12 cells from the
  port to a ``clk_pix`` sink (1 at 7, 8 at 8, 387 at 9, 1,834 at 10, 3,488 at
  11, 294 at 12), planned at most 19;
- the enables repaired as data right after cloning: 127 buffers on 93 nets.

Figures
=======

Release 1.5's figures come from run 027, release 1.6's from this run's record
run (sign-off and own checks), at 7.692 ns; run 029's are given where they
differ and explain a change.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Figure
     - Release 1.5 (run 027)
     - Release 1.6 (this run)
     - Cause where it moved
   * - Sign-off verdict, record run / release bars
     - SIGNOFF PASS, 29 / 30 checks
     - SIGNOFF PASS, 29 / 30 checks
     -
   * - Own checks
     - every one passes but the clock power bound
     - every one passes, the clock power bound and the slow-corner clock
       slew included
     - the new tree; the slew item is new in ``9183a91``
   * - Clock power, full load, typical
     - **11.212 mW, over 11.0 mW**
     - **10.462 mW** (run 029: 10.360 mW)
     - the spokes, hubs, distribution levels, gate fan-out and balance cells
       ahead of the gates go; the shared tree, the clones and the tips come
       in; the larger leaves add 0.108 mW over run 029 (table below)
   * - Setup, functional, slow corner
     - +0.218 ns (full and binned)
     - +0.212 ns (full and binned; run 029: +0.277 ns)
     - line memory read data, as in every release since 1.3
   * - Setup, scan shift
     - +3.511 ns
     - +3.379 ns
     - the crossing path under the 7.692 ns bound
   * - Hold, fast corner
     - +0.065 ns every mode
     - **+0.0496 ns every mode, under the +0.05 ns target** (run 029:
       +0.065 ns)
     - an input port path; the ECO read +0.070 ns (below)
   * - Hold buffers
     - 866 (812 clock stage, 54 ECO)
     - 700 (587 clock stage, 113 ECO; run 029: 659)
     -
   * - Insertion, slow corner, ``clk_pix`` / ``clk_cfg``
     - 2.277 / 0.881 ns
     - 2.140 / 0.942 ns
     - the shared tree and a clone take less time than the distribution
       levels, a gate and a spoke
   * - Mean register arrival, ``clk_pix``, slow / typical / fast
     - 2.021 / 1.293 / 0.876 ns
     - 1.861 / 1.190 / 0.807 ns
     - as above; the neighbours balance to this (integration notes)
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.508 / 0.040 ns
     - 0.553 / 0.127 ns
     - memories included, which lead their read registers by 0.23 to
       0.39 ns; run 029: 0.493 ns
   * - Register skew, sign-off
     - 0.278 ns
     - 0.327 ns
     - the larger leaves are faster than the others of their groups
   * - Clock slew at the registers, typical
     - 136 ps
     - 125 ps
     - the larger leaves
   * - Clock slew at every tree pin, slow corner
     - 258.4 ps (release 1.4's layout, measured after run 029; not checked
       before)
     - 190.9 ps, at most 200 ps (run 029: 211.0 ps, 43 pins over)
     - leaves sized for 0.18 ns of estimated slew
   * - Full-load power, typical
     - 77.06 mW
     - 76.65 mW (memories 13.28 mW, an estimate)
     - the clock tree
   * - Static IR drop at full load
     - 1.10% (13.2 mV)
     - 1.14% (13.6 mV)
     -
   * - Worst strap or rail current
     - 63.8% of its limit
     - 48.9% (VSS Metal1 rail beside the centre tap)
     - the new placement
   * - Blanking / binned power share
     - 3.6% / 30.8%
     - 5.5% / 32.4%
     - the shared tree switches whenever the clock runs
   * - Gated flops
     - 97.4% (6,003 of 6,166)
     - 97.4% (6,006 of 6,169; functional 5,918 of 6,081)
     -
   * - Utilization
     - 53.80%
     - 53.87%
     - the larger leaves and hold buffers
   * - Synthesized cells (sign-off's count)
     - 31,271 (release 1.4's RTL)
     - 31,301 (30,275 logic cells)
     - release 1.5's function in the RTL
   * - Wire length
     - 3,406,571 um
     - 3,336,061 um
     - the spokes' wire goes
   * - Spare groups, largest distance to a logic cell
     - 44 groups, 298.4 um
     - 44 groups, 268.5 um
     - the lower map memory's group moved into the map memories' channel
   * - Coverage, mutants
     - 100% lines and branches; 28 of 30, 19 of 20
     - lines 717 of 717, branches 273 of 273; 28 of 30, 19 of 20, the same
       three survivors
     -
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     -
   * - Pins, pin order, outline, macros
     - as release 1.2
     - pin order equal to ``doc/pin_order.csv`` byte for byte; the LEF's 206
       pins equal release 1.5's in direction, use, layer and shapes; the
       antenna figures of 103 pins differ, since the wiring inside is new
     -
   * - ID, revision row
     - 0x444D5303 (metal change)
     - 0x444D5303 from the RTL; the revision row gives 0x03
     -
   * - Run time, ``make signoff``
     - 77 min 37 s (both layouts)
     - 56 min 43 s
     -

Clock power by class
====================

Typical corner, full load, from each release run's power table
(``doc/clock_power.rst``); the wire and pin rows hold the switching power into
them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class or load
     - Release 1.5: cells
     - mW
     - Release 1.6: cells
     - mW
   * - Trunk
     - 3
     - 0.065
     - 3
     - 0.074
   * - Distribution levels
     - 12
     - 0.158
     -
     -
   * - Balance cells ahead of the gates
     - 63
     - 0.209
     -
     -
   * - Gate fan-out
     - 1
     - 0.009
     -
     -
   * - Spokes
     - 95
     - 0.693
     -
     -
   * - Hub drivers
     - 44
     - 0.461
     -
     -
   * - Clock gates
     - 71
     - 0.343
     - 71
     - 0.318
   * - Shared tree
     -
     -
     - 55
     - 0.599
   * - Gate clones
     -
     -
     - 111
     - 0.576
   * - Ungated tips
     -
     -
     - 16
     - 0.129
   * - Memory tips
     -
     -
     - 12
     - 0.039
   * - Branch and arrival balance cells
     - 241
     - 0.479
     - 219
     - 0.513
   * - Read register leaf delays
     - (with the balance cells)
     -
     - 3
     - 0.002
   * - Group drivers
     - 169
     - 1.162
     - 167
     - 1.165
   * - Balance cells of one-leaf groups
     -
     -
     - 25
     - 0.090
   * - Leaves
     - 853
     - 1.573
     - 853
     - 1.660
   * - Configuration clock tree
     - 36
     - 0.085
     - 37
     - 0.083
   * - Wire
     -
     - 3.657
     -
     - 2.898
   * - Flop clock pins
     -
     - 2.309
     -
     - 2.307
   * - Memory clock pins (estimate)
     -
     - 0.007
     -
     - 0.007
   * - Total
     - 1,588
     - **11.212**
     - 1,572
     - **10.462**

The trial's estimate of run 029's tree was 10.800 mW (run 028), 0.44 mW above
its routed 10.360 mW; on release 1.4's layout the same estimate read 0.49 mW
high, in the wire of the leaves' global routes. The plan's 9.7 to 10.2 mW
assumed a shared tree of about 40 buffers and 25 mm and about 0.1 mW of tip
delays; the tree as built has 55 buffers and 28.6 mm, and 219 balance cells
(0.513 mW) that switch in every cycle, since the delay below a tip ranges
widely and each early tip takes a cell. The leaves sized for the slow-corner
slew add 0.108 mW to run 029's leaves and 0.073 mW of balance cells.

Worst paths
===========

``make paths`` and ``make paths-record`` timed this layout with the release
run's parasitics, one corner in each session; the tables are in
``runs/030_paths.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Mode, check
     - Slack
     - Path
   * - ``func_full`` and ``func_binned``, setup, slow
     - +0.212
     - ``u_line_store.u_line1.u_macro`` to ``u_line1.rdata[61]``: launch clock
       1.663, memory access 6.793, one cell 0.139 (a buffer that the repair
       put on the read data net for its load), wires 0.010, capture clock
       1.641, setup 0.316, uncertainty 0.250, CRPR 0.051; the derates take
       0.445 ns
   * - ``func_full`` and ``func_binned``, clock gate enables, setup, slow
     - +0.950
     - ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``; release 1.3's
       budget table gave the enables +0.747 ns with the gates at the root
   * - every mode, hold, fast
     - +0.0496 (path report +0.050)
     - ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]``: launch clock
       0.766 (the port's reference register), input delay 0.002, one cell
       0.123, capture clock 0.891, hold -0.099, uncertainty 0.050
   * - ``scan_shift``, setup, slow
     - +3.379
     - ``u_cfg_bridge.response_error`` to ``u_cfg_regs.cfg_rdata[18]`` under
       the 7.692 ns crossing bound: clock to output 0.436, 7 cells 3.327,
       setup 0.533 (release 1.5: +3.511 ns to ``cfg_rdata[19]``)

The read data paths set the setup margin, as in every release since 1.3. With
the derates, this path's memory clock arrives 0.022 ns after its read
register's (run 029's worst: 0.062 ns before).

Hold at the fast corner
=======================

The ECO aims every end at 65 ps of hold slack on its own extraction, and reads
+0.070 ns after its second pass. Sign-off reads +0.0496 ns on the input port
path ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]`` in every mode.
The input delays count from the register nearest the mean clock arrival, which
sign-off chooses at each corner; the likely cause, not traced in this job, is
that the ECO's choice of that register, made once with both corners loaded,
differs from sign-off's at the fast corner. In release 1.0 the choice made
before extraction hid up to 15 ps of the pixel inputs' hold from the ECO
(``flow/eco.tcl``); here the ECO reads 20 ps more than sign-off. The block keeps zero slack with its 50 ps
of hold uncertainty, which sign-off's bar holds, but the specification's target
of +0.05 ns is missed by 0.4 ps. A repair would give the input registers the
ECO's memory allowance of 15 ps or more; it was not made or run in this job.

Seen and left alone
===================

- The memories lead their read registers by 0.234 to 0.392 ns against the
  planned 0.40 ns (own clock check): the bound that keeps the skew over every
  sink within 0.6 ns, 0.45 ns before the latest register, sets their targets.
  The read data paths keep +0.212 ns of setup.
- The skew over every sink is 0.553 ns against 0.6 ns, memories included; run
  029's was 0.493 ns. The larger leaves clock their registers earlier than the
  others of their groups, and the register skew at sign-off rose from 0.291 to
  0.327 ns.
- 219 balance cells switch in every cycle ahead of the clusters and tips; a
  tree with less spread below its tips would need fewer. The clock power bound
  holds with 0.54 mW to spare.
- The project's own equivalence run does not take a netlist with clones (run
  028); sign-off's equiv and rtl checks prove the final netlist, clones
  included, and ``make equiv`` proves the placed netlist before them.
