##########################################
Run 015: release 1.1 from a clean checkout
##########################################

Commit ``5150175`` was cloned into a new folder next to the project, with an
empty build folder, and built and judged there on eight threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rana_dms.toml --release -j 8 --out build/signoff_release

The first command ran the flow to GDS, the whole ``signoff run`` with
``--record`` (which wrote ``runs/signoff.csv``), the own checks and the
hand-off views with their read-back, and ended with exit 0. The second judged
the same layout with the release bars. ``make clock-power``, ``make
memory-power``, ``make integration-figures`` and ``make picture`` wrote the
clock and memory power tables, the integration notes' tables and the pictures
from the same build while the second command ran. Later commits hold only
these records, documents and pictures.

The commit holds the changes of run 014 against release 1.0: the leaves sized
for slew, the hub drivers, the memories clocked 0.3 ns early, the scan chains
ordered by the clock tree, the hold repair of misses only and the ECO timed
with sign-off's corner scaling, run twice and sizing paths under 0.55 ns of
setup slack. The RTL, the testbench, the reference model and the outline are
those of release 1.0.

A first clean build of commit ``1c4353b`` ended with exit 2. Its sign-off run
passed (29 checks) and every own check passed, but the hand-off's model check
stopped at each corner:

.. code-block:: text

   liberty: FAIL clk_pix: clock tree arcs 1.79102 and 2.22604 differ from the measured 1.9439 and 2.226

The model's clock tree arcs span every clocked pin, and the memories' clock
pins, now clocked 0.3 ns early, are the earliest; the measurement took the
flops alone. Commit ``5150175`` measures the extremes over every clocked pin,
as the arcs do, and keeps the flops' mean. ``make handoff`` on the same layout
then passed at the three corners, and the release was built again from a new
clone of that commit. Its layout is the same: every sign-off figure of the two
runs is equal.

Stage times
===========

Times from the start of ``make signoff``, from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Takes
   * - Synthesis
     - 8 s
     - 8 s
   * - Floorplan, placement with scan, clock tree with the scan order
     - 47 s
     - 39 s
   * - Global route, detailed route, ECO in two passes, final database
     - 70 s
     - 23 s
   * - GDS merge
     - 78 s
     - 8 s
   * - Whole ``signoff run`` (DRC 1,616 s of it)
     - 1,695 s
     - 1,617 s
   * - Own checks: clock, utilization, gating, power, grid, scan, X, BIST
     - 2,386 s
     - 691 s (power 588 s)
   * - Hand-off views and read-back (sign-off's parasitics again, 96 s)
     - 2,518 s
     - 132 s
   * - ``make signoff`` in all
     - 2,518 s
     - 41 min 58 s

Sign-off
========

.. code-block:: text

   PASS  lock design size structure crossings equiv bench grid antenna placement
   PASS  coverage parasitics electrical corners slack macros rtl constrained
   PASS  clocks gatesim exceptions sdc routing power ir mutants lvs
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the three locked files, the testbench and the
reference model among them, and found them equal. The goals include the
outline: ``die_area_um2`` 3,874,162 um2 within 3,845,000 to 3,920,000 um2.

The release run:

.. code-block:: text

   signoff 1.6d: rana_dms (block, ihp-sg13g2)
   PASS  lock design size structure ... (26 more checks)
   PASS  drc          3 of 3 items passed, 641 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 680 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rana_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 11 min 26 s. Its record check compared the 19 figures of the
``runs/signoff.csv`` that the first run had just written, and each equalled
its recorded value.

Own checks
==========

.. code-block:: text

   clock: func_full clk_pix arrival min 1.940 mean 2.254 max 2.397 ns, skew 0.457 ns
   clock: func_full clk_cfg arrival min 0.747 mean 0.813 max 0.874 ns, skew 0.127 ns
   clock: func_binned clk_pix stops before 608 register clock pins, at gates that the mode holds closed
   clock check func_full: 0 failures
   clock check func_binned: 0 failures
   clock check scan_shift: 0 failures
   check: ok    utilization 53.46%, within one point of the planned 53%
   check: ok    5913 of 6071 flops (97.4%) are clocked through sg13g2_slgcp_1, at least 90%
   power: workload           32844    57.161      12.013  100.0%
   power: blanking           20053     2.244       0.003    3.9%    15%
   power: binned             13326    17.741       1.296   31.0%    35%
   check: ok    VSS Metal1     203887 pieces, worst   0.2343 mA against    0.440 mA (0.44 um wide),  53.2% of the limit, at (1158.35, 831.60)
   check: ok    VDD Metal1     208599 pieces, worst   0.1676 mA against    0.440 mA (0.44 um wide),  38.1% of the limit, at (372.41, 510.30)
   current check: 0 failures
   check: ok    no TopMetal2 shape in the block
   check: ok    TM2.bR holds, 5 um beside lines wider than 5 um that run side by side for over 50 um
   scan check: chain 0, 845 flops, PASS
   ...
   scan check: chain 6, 846 flops, PASS
   scan check: chain 7, 153 flops, PASS
   x check: netlist PASS
   x check: rtl PASS
   bist check: BIST reads 00000002, done after 5167 clk_pix cycles
   bist check: PASS

The power figures are standard-cell power on the final netlist with sign-off's
typical parasitics, from the testbench's workload, blanking and binned runs,
each under 50,000 cycles. The memories' power comes from the kit's typical
Liberty and is an estimate; ``doc/memory_power.rst`` gives it at the slow and
fast corners too (9.80 and 15.61 mW, against 12.05 mW typical).

Hand-off views
==============

.. code-block:: text

   abstract check: outline and 213 pin shapes of 205 pins equal the GDS's, with their labels
   compare: slow_1p08V_125C clk_pix min_clock_tree_path 1.7562 ns (model, derated) against 1.7562 ns (flat), -0.0 ps
   compare: slow_1p08V_125C clk_pix max_clock_tree_path 2.3978 ns (model, derated) against 2.3978 ns (flat), -0.0 ps
   compare: slow_1p08V_125C setup input  largest difference -2.47 ps (s_axis_tlast against clk_pix)
   compare: slow_1p08V_125C 406 port checks compared, tolerance 10 ps
   compare: slow_1p08V_125C PASS
   compare: typ_1p20V_25C setup input  largest difference -3.08 ps (cfg_wdata[3] against clk_cfg)
   compare: typ_1p20V_25C PASS
   compare: fast_1p32V_m40C setup input  largest difference -2.75 ps (cfg_wdata[8] against clk_cfg)
   compare: fast_1p32V_m40C PASS
   sdc check: build/handoff/rana_dms_func_full.sdc setup 0.6669 hold 0.0632 endpoints 13346
   sdc check: build/handoff/rana_dms_func_binned.sdc setup 0.8641 hold 0.0632 endpoints 13346
   sdc check: build/handoff/rana_dms_scan_shift.sdc setup 4.4047 hold 0.0772 endpoints 13028
   handoff: every view is built and read back in build/handoff

A difference is the model's slack less the flat layout's, so a negative one is
pessimistic. Each written SDC gave the same slack and endpoint count as the
committed constraints, each timed in a session of its own on the same layout
and parasitics. The binned mode's setup slack is higher than the full mode's
(sign-off: +0.865 against +0.667 ns), since the worst full-mode paths end in the
registers of the cluster taps, which binned mode holds idle. The pin order written from the
layout equals the committed ``doc/pin_order.csv``.

Figures of release 1.0 and release 1.1
======================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``18312a8``)
     - Release 1.1 (``5150175``)
   * - Setup, functional modes, slow
     - +0.630 ns
     - +0.667 ns
   * - Setup, scan shift, slow
     - +4.521 ns
     - +4.405 ns
   * - Hold, fast, every mode
     - +0.100 ns
     - +0.063 ns
   * - Throughput, latency
     - 236.0 Mpixel/s, 4 lines + 11 and + 17
     - 236.0 Mpixel/s, 4 lines + 11 and + 17
   * - Clock insertion, every sink, slow (own check)
     - 2.293 ns
     - 2.397 ns
   * - Clock skew, every sink, slow (own check)
     - 0.274 ns
     - 0.457 ns
   * - Clock latency at registers, mean (sign-off)
     - 2.04 ns
     - 2.15 ns
   * - Clock skew at registers, port skew (sign-off)
     - 0.26 ns, 0.12 ns
     - 0.28 ns, 0.13 ns
   * - Clock slew at registers, typical (limit 150 ps)
     - 100 ps
     - 136 ps
   * - Hold buffers, clock stage and ECO
     - 2,070
     - 811
   * - Utilization, placed cells
     - 53.91%, 40,559
     - 53.46%, 39,220
   * - Outline
     - 3,874,162 um2
     - 3,874,162 um2
   * - Wire length
     - 3,350 mm
     - 3,322 mm
   * - Full-load power, memories, clock
     - 72.7 mW, 12.0 mW, 12.4 mW
     - 69.7 mW, 12.0 mW, 9.9 mW
   * - Memory power, slow and fast corners (estimates)
     - 9.79 mW, 15.61 mW
     - 9.80 mW, 15.61 mW
   * - Static drop
     - 1.05% (12.6 mV)
     - 1.12% (13.4 mV)
   * - Worst supply rail current, of its limit
     - 73.2%
     - 53.2%
   * - Blanking and binned standard-cell power, of full load
     - 3.5%, 30.6%
     - 3.9%, 31.0%
   * - Flops behind clock gates
     - 97.4%
     - 97.4%
   * - Scan chains, BIST on the final netlist
     - 8 shift clean, done after 5,167 clocks
     - 8 shift clean, done after 5,167 clocks
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
   * - Coverage, mutants
     - 100% and 100%, 28 of 30 and 19 of 20
     - 100% and 100%, 28 of 30 and 19 of 20

Figures that got worse, with their causes (run 014): the setup slack of scan
shift and the hold slack, since the ECO now pads hold only to its target; the
skew over every sink, since the memories are clocked 0.3 ns early on purpose;
the clock latency and the slew at the registers, since the leaves are sized to
the slew plan; the static drop, since the cells within 100 um of its worst
point in the third line memory channel draw 0.595 mW against 0.516 mW, a group
driver among them; and the blanking
and binned shares, since full-load power fell more than theirs did.

What failed or was not checked
==============================

* The first clean build failed its hand-off model check, as above.
* The path tables of run 012 belong to release 1.0 and were not written again.
* Seeds 2 to 5 were routed and measured by the ECO's timing and the own
  utilization check only (run 014), not by sign-off.
* Not checked, as in release 1.0: the kit's density rules, the memories'
  insides, dynamic drop, and the hand-off models at other input slews than
  0.1 ns.
