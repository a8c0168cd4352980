##########################################
Run 013: release 1.0 from a clean checkout
##########################################

Commit ``18312a8`` was cloned into a new folder next to the project, with an
empty build folder, and built and judged there on eight threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rana_dms.toml --release -j 8 --out build/signoff_release

The first command ran the flow to GDS, the whole ``signoff run`` with
``--record`` (which wrote ``runs/signoff.csv``), the own checks and the
hand-off views with their read-back, and ended with exit 0. The second judged
the same layout with the release bars. ``make paths``, ``make paths-record``
and ``make picture`` wrote run 012's tables and the pictures from the same
build while the first command ran its own checks, after its sign-off run had
ended, and ``make integration-figures`` wrote the integration notes' tables
while the second command ran. Later commits hold only these records, documents
and pictures.

The commit holds these changes against run 007: the global route in the
router's own net order with 2.5 um Metal5 straps (run 008), the clock trunk and
tree built by script with the level check (run 009), the reset and BIST checks
of the testbench (run 010), the hand-off views (run 011) and the path report
(run 012). The RTL is that of run 007.

Stage times
===========

Times from the start of ``make signoff``, from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Takes
   * - Synthesis
     - 5 s
     - 5 s
   * - Floorplan, placement with scan, clock tree
     - 27 s
     - 22 s
   * - Global route, detailed route, ECO, final database
     - 44 s
     - 17 s
   * - GDS merge
     - 50 s
     - 6 s
   * - Whole ``signoff run`` (DRC 1,496 s of it)
     - 1,547 s
     - 1,497 s
   * - Own checks: clock, utilization, gating, power, grid, scan, X, BIST
     - 2,222 s
     - 675 s (power 574 s)
   * - Hand-off views and read-back (sign-off's parasitics again, about 103 s)
     - 2,359 s
     - 137 s
   * - ``make signoff`` in all
     - 2,359 s
     - 39 min 19 s

Sign-off
========

.. code-block:: text

   PASS  lock design size structure bench crossings placement equiv antenna
   PASS  coverage grid parasitics electrical slack corners rtl gatesim macros
   PASS  clocks constrained exceptions sdc routing power mutants ir lvs
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the outline: ``die_area_um2`` 3,874,162 um2 within 3,845,000
to 3,920,000 um2.

The release run:

.. code-block:: text

   signoff 1.6d: rana_dms (block, ihp-sg13g2)
   PASS  lock design size structure placement bench grid antenna coverage
   PASS  crossings parasitics electrical slack corners rtl macros equiv gatesim
   PASS  routing power clocks constrained exceptions sdc ir mutants lvs goals
   PASS  drc          3 of 3 items passed, 531 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rana_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 9 min 8 s. Its record check compared the 19 figures of the
``runs/signoff.csv`` that the first run had just written (21 items with the two
that check the list), and each equalled its recorded value.

Own checks
==========

.. code-block:: text

   clock: func_full clk_pix arrival min 2.018 mean 2.141 max 2.293 ns, skew 0.274 ns
   clock: func_full clk_cfg arrival min 0.748 mean 0.814 max 0.876 ns, skew 0.128 ns
   clock: func_binned clk_pix stops before 608 register clock pins, at gates that the mode holds closed
   clock check func_full: 0 failures
   clock check func_binned: 0 failures
   clock check scan_shift: 0 failures
   check: ok    utilization 53.91%, within one point of the planned 53%
   check: ok    5913 of 6071 flops (97.4%) are clocked through sg13g2_slgcp_1, at least 90%
   power: workload           32844    60.115      12.013  100.0%
   power: blanking           20053     2.081       0.003    3.5%    15%
   power: binned             13326    18.408       1.296   30.6%    35%
   check: ok    VSS Metal1     207589 pieces, worst   0.3223 mA against    0.440 mA (0.44 um wide),  73.2% of the limit, at (1157.77, 831.60)
   check: ok    VDD Metal1     212757 pieces, worst   0.2644 mA against    0.440 mA (0.44 um wide),  60.1% of the limit, at (1117.71, 835.38)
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
Liberty and is an estimate. The BIST check runs the memory BIST from the
register port on the final netlist with the kit's cell and memory models; its
count runs from the register write that starts it to the read that sees it
done, which is why it differs from the 5,125 clocks of the interface document.

Hand-off views
==============

.. code-block:: text

   abstract check: outline and 213 pin shapes of 205 pins equal the GDS's, with their labels
   compare: slow_1p08V_125C setup input  largest difference -5.60 ps (s_axis_tlast against clk_pix)
   compare: slow_1p08V_125C hold  output largest difference -2.59 ps (m_axis_tdata[29] against clk_pix)
   compare: slow_1p08V_125C 406 port checks compared, tolerance 10 ps
   compare: slow_1p08V_125C PASS
   compare: typ_1p20V_25C setup input  largest difference -4.67 ps (s_axis_tlast against clk_pix)
   compare: typ_1p20V_25C PASS
   compare: fast_1p32V_m40C setup input  largest difference -2.87 ps (cfg_wdata[3] against clk_cfg)
   compare: fast_1p32V_m40C PASS
   sdc check: build/handoff/rana_dms_func_full.sdc setup 0.6283 hold 0.0998 endpoints 13346
   sdc check: build/handoff/rana_dms_scan_shift.sdc setup 4.5206 hold 0.0998 endpoints 13027
   handoff: every view is built and read back in build/handoff

A difference is the model's slack less the flat layout's, so a negative one is
pessimistic. Each written SDC gave the same slack and endpoint count as the
committed constraints, each timed in a session of its own on the same layout
and parasitics; these sessions' slack differs from sign-off's by 1.6 ps
(0.6283 against 0.6299 ns). The pin order written from the
layout equals the committed ``doc/pin_order.csv``.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (``76d2905``)
     - Release 1.0 (``18312a8``)
   * - Setup, functional modes, slow
     - +0.747 ns
     - +0.630 ns
   * - Setup, scan shift, slow
     - +4.471 ns
     - +4.521 ns
   * - Hold, fast
     - +0.078 ns
     - +0.100 ns
   * - Clock insertion, all sinks, slow (own check)
     - 2.601 ns
     - 2.293 ns
   * - Clock skew, all sinks, slow (own check)
     - 0.368 ns
     - 0.274 ns
   * - Clock latency at registers, mean (sign-off)
     - 2.30 ns
     - 2.04 ns
   * - Clock skew at registers, port skew (sign-off)
     - 0.35 ns, 0.17 ns
     - 0.26 ns, 0.12 ns
   * - Clock slew at registers, typical
     - 63 ps
     - 100 ps
   * - Clock tree levels, port to sink
     - 11 to 22 (tree builder)
     - 9 to 14 (plan 16)
   * - Utilization, placed cells
     - 53.64%, 39,732
     - 53.91%, 40,559
   * - Global route
     - first clean of up to eight net orders
     - one net order, clean
   * - Power at full load, typical
     - 69.8 mW (clock 9.7 mW)
     - 72.7 mW (clock 12.4 mW)
   * - Blanking, binned power
     - 3.3%, 30.5%
     - 3.5%, 30.6%
   * - Static drop
     - 9.84 mV, 0.82%
     - 12.6 mV, 1.05%
   * - Worst strap or via current
     - 31.9% of its limit
     - 73.2% of its limit
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC, LVS, antennas
     - 0, match, clean
     - 0, match, clean

The worst rail current moved to the VSS rail beside the centre tap, where the
clock gate cluster and its distribution buffers stand in the strip that the
Metal5 straps now leave free (AR-9, AR-10). It stays within its limit.

An earlier clean checkout of ``312c68f``, with the route change but the tree
builder's clock tree, also gave SIGNOFF PASS through ``make signoff`` (44 min,
29 passed, lock not applicable because that folder had no locked limits beside
it), with setup +0.770 ns, hold +0.091 ns, drop 1.02% and the worst rail at
46.8%.

What failed and what was not checked
====================================

Nothing failed. Not checked: the kit's density rules (the block has no metal
fill), the inside of the memories, which DRC and LVS take as black boxes,
memory power at any corner but typical, dynamic drop, and the hand-off models at
other input slews than 0.1 ns. The release DRC leaves out the kit's extra rules
for a block of over 10,000 cells; the ``make signoff`` run above ran them and
passed. The utilization margin is 0.09 points, and placement seed 3 gives
54.16% (run 009).
