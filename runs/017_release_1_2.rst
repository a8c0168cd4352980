##########################################
Run 017: release 1.2 from a clean checkout
##########################################

Commit ``bc0b0bd`` was cloned into a new folder next to the project, with an
empty build folder, and built and judged there on eight threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/rana_dms.toml --release -j 8 --out build/signoff_release

The first command rebuilt release 1.1's layout from commit ``5150175`` in
``build/rana_dms/base`` and checked its final DEF against release 1.1's
checksum (``96e3439fddbd...: OK``), synthesized the new RTL, ran the functional
ECO and its timing repair, wrote the final database and GDS, ran the whole
``signoff run`` with ``--record`` (which wrote ``runs/signoff.csv``), the own
checks, the netlist comparison and the ECO report, and the hand-off views with
their read-back. The second judged the same layout with the release bars.
``make paths``, ``make paths-record``, ``make clock-power``, ``make
memory-power``, ``make integration-figures`` and ``make picture`` wrote the
path tables, the power tables, the integration notes' tables and the pictures
from the same build. The final DEF, sha256 ``f397250aedb49f1a...``, equals the one of the
same commit built in the project's own build folder before the release.

The ECO report that the build wrote is ``runs/017_eco_report.rst``.

Stage times
===========

Times from the start of ``make signoff``, from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Takes
   * - Release 1.1's layout rebuilt from ``5150175`` and checked, new synthesis
     - 70 s
     - 70 s
   * - Functional ECO (cones, SAT sweeps, edits, placement, route)
     - 94 s
     - 24 s
   * - Timing repair of the ECO's paths, two passes; final database
     - 105 s
     - 11 s
   * - GDS merge
     - 112 s
     - 7 s
   * - Whole ``signoff run`` (DRC 1,490 s of it)
     - 1,603 s
     - 1,491 s
   * - Own checks, netlist comparison, ECO report, scan, X, BIST
     - 2,311 s
     - 708 s (power about 630 s)
   * - Hand-off views and read-back
     - 2,454 s
     - 200 s
   * - ``make signoff`` in all, exit 0
     - 2,454 s
     - 40 min 54 s

The functional ECO
==================

Synthesis of the new RTL differs from release 1.1's in the structure of 3,052
register input pins' cones. A SAT sweep over a miter of the old and new cones
proved 3,048 of them equal, which left the data inputs of ``cfg_rdata`` bits 0,
1, 2 and 7 as changed, with seven new flops, the IRQ_ENABLE clock gate and the
``cfg_irq`` port as added:

.. code-block:: text

   eco_cones: 3052 register pins and 0 output ports differ in structure, 3048 of them proved equal in function
   eco_cones: 77 nets in the new cones, 41 match an old net in simulation, 28 proved equal
   eco_cones: 4 register pins changed, 8 registers and gates added, 1 ports added, 0 output ports changed, 43 cells in the new cones
   function eco: 53 cells added, 20 removed, 0 old cells moved or resized, 101 fill cells taken out, 110 nets routed again
   function eco timing: 2 cells added, 4 nets routed again
   function eco timing: after, slow corner, worst setup slack 0.554 ns, worst hold slack 0.166 ns
   function eco timing: after, fast corner, worst setup slack 3.467 ns, worst hold slack 0.073 ns
   function eco timing: 0 cells added, 0 nets routed again

The new cones are copied from the new synthesis down to registers, ports and
old nets: 28 old nets of equal function, proved by a second SAT run, stand in
for their cones, which took the new cones from 77 gates to 43. Six new loads
that would have driven an old net past the fan-out limit of eight moved to an
equal net behind a buffer with room; two nets still needed a fan-out buffer,
which the timing repair added. The timing ECO's worst slacks are those of the
flow's merged constraints, equal before and after the ECO (release 1.1's layout:
setup 0.554 ns slow, hold 0.166 ns slow and 0.073 ns fast).

Clock sinks: ``bist_done_last``, ``bist_end`` and ``cfg_irq`` hang on the leaf
``clknet_leaf_0_clock_config_ungated7875``, which drives ungated flops alone
(cfg_ack and the reset synchronizers among them). The IRQ_ENABLE gate hangs on
``clknet_leaf_0_clk_cfg`` with the register file's other gates, and drives its
four flops through a new ``sg13g2_buf_1`` leaf buffer, as the old gates drive
theirs through buffers. Two placements of the gate were tried and rejected on
the own clock check: on the gates' leaf without a buffer its flops came 0.09
ns before every old sink (clk_cfg skew 0.223 ns), and behind the mode gate's
delay cell 0.17 ns after the latest (0.292 ns). A first build had put the
ungated flops on the gates' leaf, 0.45 ns early (0.685 ns, over the limit).
With the final choice clk_cfg's arrivals span 0.753 to 0.889 ns (skew 0.137
ns, release 1.1: 0.747 to 0.874 ns, 0.127 ns).

Scan: the seven flops went into chain 7 after ``u_cfg_bridge.u_pix_reset_sync.stable``,
the nearest old chain flop on the same leaf, in the order ``bist_done_last``,
``bist_end``, ``irq_enable[0]``, ``irq_enable[3]``, ``irq_enable[1]``,
``irq_enable[2]``, ``cfg_irq``; chain 7 has 160 flops and shifts clean.

The pin: ``cfg_irq`` on Metal2 at (746.32, 3.04) um, between ``clk_cfg`` and
``scan_en`` on the south edge, 0.2 um wide as the other south pins. Every other
pin keeps its shape and place; ``doc/pin_order.csv`` gains one row, and the
order numbers of the 17 south pins after it move up by one.

Routes: the ECO routed again the 112 nets whose connections changed. The ECO
report compares every net's wiring with release 1.1's: 39,779 of the 39,863
nets in both layouts keep their wiring, 57 of the change's were routed anew,
and 27 nets outside the change have changed wiring with unchanged connections,
23 of them with every changed point within 15 um of an added cell. The detailed router took them up to clear its own rule violations while
it routed the change's nets, and has no way to hold them.

Sign-off
========

The first run:

.. code-block:: text

   PASS  lock design size structure bench equiv crossings placement grid antenna
   PASS  parasitics electrical slack corners frozen coverage rtl macros constrained
   PASS  clocks exceptions sdc gatesim routing power ir mutants lvs
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compared the final layout with the rebuilt release 1.1 layout and
passed its six items, with the additions listed under ``except``; its figures
were 55 cells added, 20 removed, 0 resized, 0 moved. ``equiv`` proved the final
netlist against the new RTL's synthesis and ``rtl`` against the RTL; ``gatesim``
ran the twelve bench runs on the final netlist. The lock check compared the
locked limits and found them equal.

The release run:

.. code-block:: text

   signoff 1.6d: rana_dms (block, ihp-sg13g2)
   PASS  lock design size structure ... (27 more checks)
   PASS  frozen       6 of 6 items passed, 202 s
   PASS  drc          3 of 3 items passed, 680 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 702 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rana_dms: 31 passed; not applicable: rebuilt, levels, faults

It took 11 min 47 s. Its record check compared the figures of the
``runs/signoff.csv`` that the first run had just written, and each equalled its
recorded value. ``signoff/pending`` holds one row under the project's own key
``eco:utilization_margin`` (below), which names no sign-off check.

Own checks
==========

.. code-block:: text

   build/rana_dms/base/source/build/rana_dms/final/rana_dms.def: OK
   clock: func_full clk_pix arrival min 1.940 mean 2.254 max 2.397 ns, skew 0.457 ns
   clock: func_full clk_cfg arrival min 0.753 mean 0.825 max 0.889 ns, skew 0.137 ns
   clock check func_full: 0 failures
   clock check func_binned: 0 failures
   clock check scan_shift: 0 failures
   check: ok    utilization 53.48%, within one point of the planned 53%
   check: ok    5917 of 6078 flops (97.4%) are clocked through sg13g2_slgcp_1, at least 90%
   power: workload           32844    57.170      12.013  100.0%
   power: blanking           20053     2.253       0.003    3.9%    15%
   power: binned             13326    17.754       1.296   31.1%    35%
   check: ok    VSS Metal1     203997 pieces, worst   0.2343 mA against    0.440 mA (0.44 um wide),  53.2% of the limit, at (1158.35, 831.60)
   current check: 0 failures
   netlist compare: 39199 cells identical, 11 changed in pins or master, 20 removed, 55 added, 0 resized, 11 changed pins on 112 nets of the change
   netlist compare: 6 register pins with a changed connection, whose fan-in in the base holds 122 cells, 20 of the 20 removed cells among them
   netlist compare: 22 ports in the base, 23 after the change, 1 recorded as added (cfg_irq)
   netlist compare: PASS, every difference lies inside the change
   eco report: 55 cells added, 20 removed, 0 resized, 0 old cells moved, largest legalization distance 65.2 um
   eco report: 39863 nets in both layouts: 39779 with unchanged wiring, 57 routed again with changed wiring, 27 outside the change with changed wiring
   eco report: 0 records disagree with the layouts
   scan check: chain 7, 160 flops, PASS
   x check: cfg_irq is 1 with STATUS.error pending and enabled
   x check: netlist PASS
   x check: rtl PASS
   bist check: STATUS 000000c0, cfg_irq 1 after the end
   bist check: STATUS 00000040, cfg_irq 0 after clearing bist_end
   bist check: PASS

The netlist comparison's six register pins are the data inputs of
``cfg_rdata`` bits 0, 1, 2 and 7 and the scan inputs of the two old flops
that now follow a new flop in chain 7; its eleven changed pins are those six
and the old pins that moved to a new fan-out buffer's net or to an equal net
with fan-out room.

Hand-off views
==============

.. code-block:: text

   abstract check: outline and 214 pin shapes of 206 pins equal the GDS's, with their labels
   liberty: slow_1p08V_125C: 204 pins, area 3874161.7 um2, arcs hold_rising 85, max_clock_tree_path 2, min_clock_tree_path 2, min_pulse_width 2, minimum_period 2, rising_edge 117, setup_rising 89
   compare: slow_1p08V_125C PASS
   compare: typ_1p20V_25C PASS
   compare: fast_1p32V_m40C PASS
   sdc check: build/handoff/rana_dms_func_full.sdc setup 0.6669 hold 0.0632 endpoints 13369
   sdc check: build/handoff/rana_dms_func_binned.sdc setup 0.8641 hold 0.0632 endpoints 13369
   sdc check: build/handoff/rana_dms_scan_shift.sdc setup 4.3032 hold 0.0772 endpoints 13044
   handoff: every view is built and read back in build/handoff

The abstract has 206 pins, ``cfg_irq`` among them. Each Liberty model has
``cfg_irq`` as an output with its ``rising_edge`` arc from ``clk_cfg``, and each
mode's SDC gives it the register port's output delays (9 ns and 0 ns) and its
10 fF load. The models' port arcs agree with the flat layout within 10
ps at each corner, ``cfg_irq`` among them. The pin order written from the
layout equals the committed ``doc/pin_order.csv``.

Worst slack of each mode before and after the ECO
=================================================

From the hand-off's constraint check of each mode, which equals sign-off's
slack (release 1.1 from run 015):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow, release 1.1
     - Setup, slow, release 1.2
     - Hold, fast, release 1.1
     - Hold, fast, release 1.2
   * - func_full
     - +0.6669 ns
     - +0.6669 ns
     - +0.0632 ns
     - +0.0632 ns
   * - func_binned
     - +0.8641 ns
     - +0.8641 ns
     - +0.0632 ns
     - +0.0632 ns
   * - scan_shift
     - +4.4047 ns
     - +4.3032 ns
     - +0.0772 ns
     - +0.0772 ns

The worst scan-shift setup path is a clock crossing under its 8.474 ns
``set_max_delay``, from ``u_cfg_bridge.response_error`` to
``u_cfg_regs.cfg_rdata[17]`` through the read-data multiplexer; it binds scan
shift because the functional modes' other paths are tighter. Its slack fell by
0.10 ns because the new cones use again old nets of that multiplexer, which now
drive more loads.

Figures of release 1.1 and release 1.2
======================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``5150175``)
     - Release 1.2 (``bc0b0bd``)
   * - Setup, full and binned, slow
     - +0.667 ns, +0.865 ns
     - +0.667 ns, +0.865 ns
   * - Setup, scan shift, slow
     - +4.405 ns
     - +4.303 ns
   * - Hold, fast: functional, scan shift
     - +0.063 ns, +0.077 ns
     - +0.063 ns, +0.077 ns
   * - Throughput, latency
     - 236.0 Mpixel/s, 4 lines + 11 and + 17
     - 236.0 Mpixel/s, 4 lines + 11 and + 17
   * - ``clk_pix`` insertion and skew, every sink, slow (own check)
     - 2.397 ns, 0.457 ns
     - 2.397 ns, 0.457 ns
   * - ``clk_cfg`` arrival span and skew, every sink, slow (own check)
     - 0.747 to 0.874 ns, 0.127 ns
     - 0.753 to 0.889 ns, 0.137 ns
   * - Clock latency at registers, register skew, port skew (sign-off)
     - 2.15 ns, 0.28 ns, 0.13 ns
     - 2.15 ns, 0.28 ns, 0.13 ns
   * - Clock slew at registers, typical (limit 150 ps)
     - 136 ps
     - 136 ps (136.41)
   * - Clock power, full load, typical (limit 10.0 mW)
     - 9.893 mW
     - 9.897 mW
   * - Utilization (bound 53.5%), placed cells
     - 53.46%, 39,220
     - 53.48%, 39,255
   * - Hold buffers
     - 811
     - 811 (the ECO needs none)
   * - Wire length
     - 3,322 mm
     - 3,326 mm
   * - Full-load power, memories (estimate)
     - 69.74 mW, 12.05 mW
     - 69.75 mW, 12.05 mW
   * - Static drop, worst rail current of its limit
     - 1.12% (13.4 mV), 53.2%
     - 1.12% (13.4 mV), 53.2%
   * - Blanking and binned standard-cell power, of full load
     - 3.9%, 31.0%
     - 3.9%, 31.0%
   * - Flops behind clock gates
     - 97.4% (5,913 of 6,071)
     - 97.4% (5,917 of 6,078)
   * - Scan chains, BIST on the final netlist
     - 8 shift clean (chain 7: 153), done after 5,167 clocks
     - 8 shift clean (chain 7: 160), done after 5,167 clocks
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
   * - Coverage, mutants
     - 100% and 100%, 28 of 30 and 19 of 20
     - 100% and 100%, 28 of 30 and 19 of 20 (the same three survivors)
   * - Testbench runs, sign-off's bench time
     - 11 runs
     - 12 runs (``irq`` added)

Figures that got worse, with their causes:

* Utilization, 53.46% to 53.48% (bound 53.5%, met): the interrupt's cells, 902
  um2, less the 20 removed, 189 um2. Release 1.2 was to keep this margin; it
  stands in ``signoff/pending`` under the project's own key
  ``eco:utilization_margin``. Three attempts: the new synthesis's cones with old
  nets of equal structure used again, +1,069 um2 net; with old nets proved equal
  in function by a SAT run used again too, +762 um2; with new loads moved to
  equal nets that have fan-out room and the new flops clocked with their
  neighbours, so that no hold buffer is needed, +713 um2. The seven flops alone
  take 445 um2 (0.012 point), and the ECO may move or remove no other cell.
* Clock power, 9.893 to 9.897 mW (limit 10.0 mW, met): three ungated flops, a
  clock gate and a leaf buffer join the ``clk_cfg`` tree at 50 MHz.
* ``clk_cfg`` skew, 0.127 to 0.137 ns (limit 0.6 ns): the leaf that takes the
  three ungated flops drives 8 sinks instead of 5, and its latest sink comes 15
  ps later.
* Scan-shift setup, +4.405 to +4.303 ns: the crossing path above, whose old
  nets now also feed the new cones.
* The clock slew at the registers stays 136 ps (the ECO adds no load to a
  ``clk_pix`` leaf), and the hold slack stays +0.063 ns.

What failed or was not checked
==============================

* On the layout of ``6e0b6dd`` the ECO report stopped on a record kind that it
  did not know (the leaf buffer below the new gate); a release build of that
  commit was stopped before its own checks, and commit ``bc0b0bd`` reads the
  record. Its layout is the same.
* The router routed again nets outside the change (above); the flow cannot
  hold their wires.
* The bench's interrupt checks leave the ranges that the interface document
  leaves open (README, "Closed and open").
* Not checked, as in release 1.1: the kit's density rules, the memories'
  insides, dynamic drop, and the hand-off models at other input slews than
  0.1 ns.
