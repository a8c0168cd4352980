####################################################################
Run 029: first release run of release 1.6 (commit 9c8ebff)
####################################################################

Release 1.6 is a new base layout of the 130 MHz grade with release 1.5's
function in the RTL, whose pixel clock tree clones each clock gate once per
register group under one shared ungated tree balanced by arrival
(specification, sections "Clock tree" and "Clock power at its cause (release
1.6)"; trial: run 028). This run built and signed off commit ``9c8ebff`` from
one clean checkout. Every check passed, but a measurement made after it found
the clock slew over 0.2 ns at 43 clock pins at the slow corner, a target of
the plan that no check measured (section "Clock slew at the slow corner"
below). The flow was mended and the release was built again from commit
``9183a91`` (run 030), which is release 1.6. This record keeps run 029's
figures.

Commands
========

Commit ``9c8ebff``, cloned beside the locked files into a new folder, with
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
     - 49 min 22 s
     - SIGNOFF PASS, 29 passed (not applicable: frozen, rebuilt, levels,
       faults, record); every own check passed, the clock power bound
       included, and the bad tree copies each failed their check; make exit
       status 0
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 13 min 54 s
     - SIGNOFF PASS, 30 passed, record 21 of 21, lock 3 of 3

``make signoff`` built the layout from synthesis to the final stage, ran the
whole sign-off, the own checks (clock, utilization, gating, spare, power, grid,
throughput, clock power), the tests of the bad tree copies
(``make clock-structure-tests``), the scan, X and BIST checks on the final
netlist and the hand-off views. ``--record`` wrote ``runs/signoff.csv`` (19
figures). The ``--release`` run used the same build.

After the release run, the own power check, the clock and memory power
tables, the integration figures, the worst paths and the pictures were written
from this build in the same checkout; they were not committed, since the
release moved to run 030, whose build wrote the committed ones. The worst paths
below come from that ``make paths``.

Layout
======

Final DEF sha256 ``4cd8569a2bee...``. After the trial (run 028), commit
``d54fe8a`` moved the lower map memory's spare group into the map memories'
channel and the memory clock targets to 0.45 ns before the latest register,
after a routed build of the trial's tree read 304 um of spare reach and a skew
over every sink of 0.600 ns (a working build of ``9a10f0d``, whose whole
``signoff run`` passed every check but the record, whose figures it had moved,
and whose own spare check failed on the reach); a working build of
``d54fe8a`` gave this run's clock stage figures. This run's clock stage:

- 65 pixel clock gates and 111 clones, one for each group of gated registers;
  16 ungated groups behind ``clock_tip`` buffers; ten memory clock pins behind
  14 ``clock_memory_tip`` cells;
- a shared tree of 55 buffers (27 ``sg13g2_buf_4``, 20 ``sg13g2_buf_8``, 6
  ``sg13g2_buf_16``, 2 smaller), 28.6 mm of routed wire, and 185 balance cells
  ahead of its clusters and tips;
- every gated register at one depth below the shared tree (5,897 sinks), every
  ungated one behind its tip at the same depth (105) (own clock check, every
  mode); 8 to 12 cells from the port to a ``clk_pix`` sink (8 at 8, 388 at 9,
  3,081 at 10, 2,374 at 11, 161 at 12), planned at most 19;
- the enables repaired as data right after cloning: 126 buffers on 93 nets.

Figures
=======

Release 1.5's figures come from run 027, this layout's from this run's record
run (sign-off and own checks), at 7.692 ns. Release 1.6's are run 030's.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.5 (run 027)
     - Run 029 (``9c8ebff``)
     - Cause where it moved
   * - Sign-off verdict, record run / release bars
     - SIGNOFF PASS, 29 / 30 checks
     - SIGNOFF PASS, 29 / 30 checks
     -
   * - Own checks
     - every one passes but the clock power bound
     - every one passes, the clock power bound included
     - the new tree
   * - Clock power, full load, typical
     - **11.212 mW, over 11.0 mW**
     - **10.360 mW**
     - the spokes, hubs, distribution levels, gate fan-out and balance cells
       ahead of the gates go (1.530 mW of cells) and the wire falls by
       0.756 mW; the shared tree (0.608 mW), the clones (0.583 mW), the tips
       and memory tips (0.170 mW) come in; by class in the table below
   * - Setup, functional, slow corner
     - +0.218 ns (full and binned)
     - +0.277 ns (full and binned)
     - the worst paths are still line memory read data; a new placement and
       tree
   * - Setup, scan shift
     - +3.511 ns
     - +3.298 ns
     - a crossing path under the 7.692 ns bound (below)
   * - Hold, fast corner
     - +0.065 ns every mode
     - +0.065 ns (binned), +0.066 ns (full, scan shift)
     - the ECO pads to 65 ps
   * - Hold buffers
     - 866 (812 clock stage, 54 ECO)
     - 659 (582 clock stage, 77 ECO)
     - the new tree's registers of a gate sit closer in time to one another
   * - Insertion, slow corner, ``clk_pix`` / ``clk_cfg``
     - 2.277 / 0.881 ns
     - 2.098 / 0.936 ns
     - the shared tree and a clone take less time than the distribution
       levels, a gate and a spoke; ``clk_cfg`` is a new tree on a new
       placement
   * - Mean register arrival, ``clk_pix``, slow / typical / fast
     - 2.021 / 1.293 / 0.876 ns
     - 1.845 / 1.181 / 0.800 ns
     - as above; the neighbours balance to this (integration notes)
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.508 / 0.040 ns
     - 0.493 / 0.126 ns
     - memories included; the memories lead by 0.23 to 0.38 ns
   * - Register skew, sign-off
     - 0.278 ns
     - 0.291 ns
     -
   * - Clock slew at the registers, typical
     - 136 ps
     - 136 ps
     -
   * - Full-load power, typical
     - 77.06 mW
     - 76.35 mW (memories 13.28 mW, an estimate)
     - the clock tree
   * - Static IR drop at full load
     - 1.10% (13.2 mV)
     - 1.10% (13.1 mV)
     -
   * - Worst strap or rail current
     - 63.8% of its limit
     - 49.0% (VSS Metal1 rail beside the centre tap)
     - the new placement
   * - Blanking / binned power share
     - 3.6% / 30.8%
     - 5.4% / 32.3%
     - the shared tree switches whenever the clock runs (the plan: about 5%
       and 32%)
   * - Gated flops
     - 97.4% (6,003 of 6,166)
     - 97.4% (6,006 of 6,169; functional 5,918 of 6,081)
     - 
   * - Utilization
     - 53.80%
     - 53.79%
     -
   * - Synthesized cells (sign-off's count)
     - 31,271 (release 1.4's RTL)
     - 31,301 (30,275 logic cells), the patched copy's
     - release 1.5's function in the RTL
   * - Wire length
     - 3,406,571 um
     - 3,344,172 um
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
       antenna figures of 202 pins differ, since the wiring inside is new
     -
   * - ID, revision row
     - 0x444D5303 (metal change)
     - 0x444D5303 from the RTL; the revision row gives 0x03
     -
   * - Run time, ``make signoff``
     - 77 min 37 s (both layouts)
     - 49 min 22 s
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
     - Run 029: cells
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
     - 0.320
   * - Shared tree
     -
     -
     - 55
     - 0.608
   * - Gate clones
     -
     -
     - 111
     - 0.583
   * - Ungated tips
     -
     -
     - 16
     - 0.129
   * - Memory tips
     -
     -
     - 14
     - 0.041
   * - Branch and arrival balance cells
     - 241
     - 0.479
     - 185
     - 0.440
   * - Read register leaf delays
     - (with the balance cells)
     -
     - 13
     - 0.009
   * - Group drivers
     - 169
     - 1.162
     - 167
     - 1.214
   * - Balance cells of one-leaf groups
     -
     -
     - 25
     - 0.090
   * - Leaves
     - 853
     - 1.573
     - 853
     - 1.552
   * - Configuration clock tree
     - 36
     - 0.085
     - 37
     - 0.082
   * - Wire
     -
     - 3.657
     -
     - 2.901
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
     - 1,550
     - **10.360**

The trial's estimate of this tree was 10.800 mW (run 028), 0.44 mW above the
routed figure; on release 1.4's layout the same estimate read 0.49 mW high, in
the wire of the leaves' global routes. The plan's 9.7 to 10.2 mW assumed a
shared tree of about 40 buffers and 25 mm and about 0.1 mW of tip delays; the
tree as built has 55 buffers and 28.6 mm, and 185 balance cells (0.440 mW)
that switch in every cycle, since the delay below a tip ranges from 0.42 to
0.66 ns and each early tip takes a cell.

Worst paths
===========

``make paths`` and ``make paths-record`` timed this layout with the release
run's parasitics, one corner in each session; the tables are in
``runs/029_paths.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Mode, check
     - Slack
     - Path
   * - ``func_full`` and ``func_binned``, setup, slow
     - +0.277
     - ``u_line_store.u_line1.u_macro`` to ``u_line1.rdata[41]``: launch clock
       1.615, memory access 6.823, two cells 0.122, wires 0.020, capture clock
       1.677, setup 0.314, uncertainty 0.250, CRPR 0.051; the derates take
       0.445 ns (the next two, ``u_line1.rdata[49]`` and ``u_line7.rdata[52]``,
       +0.286 and +0.297)
   * - ``func_full`` and ``func_binned``, clock gate enables, setup, slow
     - +0.949 and +0.951
     - ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``; release 1.3's
       budget table gave the enables +0.747 ns with the gates at the root
   * - every mode, hold, fast
     - +0.065 (binned), +0.066
     - ``s_axis_tdata[11]`` to ``u_frame_timer.beat_pixels[11]``: launch
       clock 0.760, input delay 0.002, one cell 0.100, capture clock 0.840,
       hold -0.093, uncertainty 0.050
   * - ``scan_shift``, setup, slow
     - +3.298
     - ``u_cfg_bridge.response_error`` to ``u_cfg_regs.cfg_rdata[19]`` under
       the 7.692 ns crossing bound: clock to output 0.447, 7 cells 3.386,
       setup 0.546 (release 1.5: +3.511 ns on the same path)

The read data paths set the setup margin, as in every release since 1.3.

Clock slew at the slow corner
=============================

The plan holds every clock pin to 0.2 ns of slew at the slow corner; sign-off
holds the registers' clock pins to 150 ps at the typical corner (136 ps here),
and no check measured the slow corner. After this run, the clock trees of the
final layout were walked from each port and every clock pin's slew read with
sign-off's slow-corner extraction (a script outside the repository, then the
own clock check's new item of ``9183a91``):

- this layout: ``clk_pix`` up to 211.0 ps at
  ``u_line_store.g_word[2].macro_word_q[47]``'s clock pin, 43 pins over
  200 ps, all behind six ``sg13g2_buf_1`` leaves of seven to eight sinks that
  the clock stage's estimate had put within 0.2 ns; ``clk_cfg`` up to
  117.3 ps;
- release 1.4's layout (the build of run 027): ``clk_pix`` up to 258.4 ps, 40
  pins over 200 ps.

Commit ``9183a91`` sizes the leaves for 0.18 ns of estimated slew, a tenth
under the plan: 40 of the 142 ``sg13g2_buf_1`` leaves take a larger cell. A
working build of that flow, extracted by ``signoff run --only parasitics``,
read 190.9 ps at most and no pin over 200 ps. The own clock check now holds
every clock tree pin to 0.2 ns at the slow corner; on this run's layout it
fails with 43 pins over, and it passes on that build.

Seen and left alone
===================

- The memories lead their read registers by 0.232 to 0.380 ns against the
  planned 0.40 ns (own clock check): the bound that keeps the skew over every
  sink within 0.6 ns, 0.45 ns before the latest register, sets their targets,
  and the read register leaves are delayed only up to the latest register. The
  read data paths keep +0.277 ns of setup.
- 185 balance cells switch in every cycle ahead of the clusters and tips; a
  tree with less spread below its tips would need fewer. The clock power bound
  holds with 0.64 mW to spare.
- The own equivalence run of the project does not take a netlist with clones
  (run 028); sign-off's equiv and rtl checks prove the final netlist, clones
  included, and ``make equiv`` proves the placed netlist before them.
- The binned share rose from 30.8% to 32.3% of full load, against 35%.
