##################################################################
Run 025: release 1.4, the release run from a clean checkout
##################################################################

Commit ``c7e4f07`` was cloned into a new folder beside the lock, with
``build/`` a link to an empty folder. It holds the revision cells in the RTL
(``55c800f``), synthesis keeping them (``90895fa``), the spare groups in the
flow (``7f8c382``), the own spare check and the spare class in the own checks
(``2af2e1a``, ``50f1a59``) and the parasitics check that takes the spares'
open outputs apart (``c7e4f07``). ``signoff lock`` passed before the run with
three locked files (the limits, the reference model and the testbench) and no
pending row off the locked list.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8      38 min 32 s, make exit status 2
   signoff run signoff/rana_dms.toml -j 8 --release   9 min 26 s, exit status 0

Both ran on the same build. ``make signoff`` built the flow from synthesis to
GDS at 7.692 ns, ran the whole sign-off with ``--record``, the own checks, the
netlist checks and the hand-off views. Its ``signoff`` recipe ended with status
1 (``Makefile:337``) on the grade's clock power bound alone, as listed in
``signoff/pending``. Every other part passed.

A first release run of commit ``7f8c382``, from a clean checkout the same way,
built the same layout (final DEF and netlist equal to this run's) and ended in
SIGNOFF PASS, but the clock, power and clock power checks and the hand-off
models stopped: the SPEF check in them found 581 drivers without parasitics,
the 572 spare outputs, the eight unused revision cells and one tie cell, whose
nets reach no load and which extraction leaves out. Commit ``c7e4f07`` counts
such open outputs apart, each checked to drive nothing; release 1.3's SPEF on
this layout still fails the check with 3,899 drivers. This run is the one of
record.

Verdicts
========

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  lvs          11 of 11 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1480 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spare check: PASS
   throughput: ok    bench figure 260.0 Mpixel/s (2.000 pixels per clock), at least 260.0 required
   clock power: FAIL  sign-off clock figure 11.2104 mW against the bound of 11.0 mW at full load
   handoff: every view is built and read back in build/handoff
   make: *** [Makefile:337: signoff] Error 1

   signoff run signoff/rana_dms.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  lvs          11 of 11 items passed, 561 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rana_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars every check passed: lock, design, size, structure,
placement, antenna, grid, crossings, equiv, bench, parasitics, electrical,
slack, corners, coverage, rtl, constrained, clocks, exceptions, sdc, macros,
routing, gatesim, power, ir, mutants, drc, lvs, goals and record. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The ``--record``
run rewrote ``runs/signoff.csv`` with this layout's figures, which the release
run's record check compared.

Sign-off's equiv and rtl checks compare the final netlist, spares included,
with the synthesized netlist and with the RTL, and need no entry for the
spares; both passed. The mutants check drew the same three survivors as
release 1.3 (run 010).

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result in this run
   * - Spare (``make spare-check``)
     - PASS: 44 groups (28 grid, 12 channel, 4 register block, 2 of them on
       ``clk_cfg``), each cell kind as planned (88 flops and 88 each of
       ``inv_2``, ``nand2_1``, ``nor2_1``, 44 of each other kind, 616 cells);
       1,320 inputs on their group's tie cell alone, 572 outputs without a
       load; 84 spare flops behind 30 ``clk_pix`` gates and 4 behind one
       ``clk_cfg`` gate; no spare on the eight chains (6,078 flops); none in
       a memory's keep-out, none on a channel's bus tracks (the deepest cell
       23.22 um from its memory, at most 39); the largest distance from a
       logic cell to a group 298.4 um (at most 300); the revision row of 16
       cells with no gap, giving 0x02
   * - Clock
     - ``clk_pix`` insertion 1.769 to 2.277 ns, skew 0.508 ns over 6,012 sinks
       (the 84 spare flops arrive 1.992 to 2.191 ns, so the skew without them
       is the same); ``clk_cfg`` 0.841 to 0.880 ns, skew 0.038 ns over 164
       sinks; every mode, slow corner
   * - Utilization
     - 53.80% (cells 699,827 um2, memories 1,299,796 um2, core
       3,716,982 um2)
   * - Gating
     - 97.4% (6,005 of 6,166 flops, the 88 spare flops all gated); 97.35%
       (5,917 of 6,078) without them
   * - Power
     - blanking 3.6%, binned 30.8% of full load's standard-cell power
   * - Grid
     - worst 63.8% of its limit (VSS Metal1 rail at (1154.76, 831.60)); no
       TopMetal2 shape
   * - Throughput
     - 260.0 Mpixel/s at 7.692 ns
   * - Clock power
     - **11.210 mW against 11.0 mW, over** (listed); the 88 spare flops' clock
       pins on 51 leaf nets take 0.026 mW of it, and their own internal power
       is 0.249 mW, counted with the registers
   * - Scan, unknown values, BIST (final netlist)
     - scan: 8 chains shift (7 x 845 or 846 on ``clk_pix``, 1 x 160 on
       ``clk_cfg``), 6,078 of 6,078 functional flops chained, 88 spare flops
       apart with no fault; no unknown value after reset, ID reads 444d5302;
       BIST done after 5,278 clocks of the check's count

Hand-off views
==============

``make handoff`` built every view from this run and read it back. The
pin order written from the final layout equals ``doc/pin_order.csv`` byte for
byte. The LEF against release 1.3's (run 023): the same 206 pins, each with
the same direction, use, layer and shapes, the same size and origin; the
antenna figures of 110 pins differ, since the wires inside the block are new.

Release 1.3 against release 1.4
===============================

Release 1.4's figures come from this run, release 1.3's from run 023.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.3 (run 023)
     - Release 1.4 (this run)
     - Cause where it moved
   * - Sign-off verdict, record run / release bars
     - SIGNOFF PASS, 29 / 30 checks
     - SIGNOFF PASS, 29 / 30 checks
     - 
   * - Own checks
     - every one passes but the clock power bound
     - the same, the spare check included
     - 
   * - Setup, functional, slow corner
     - +0.231 (full and binned)
     - +0.218 (full and binned)
     - a new placement of a new netlist; the worst paths are still line
       memory read data (below)
   * - Setup, scan shift
     - +3.960
     - +3.758
     - as above
   * - Hold, fast corner
     - +0.064 (binned +0.070, scan shift +0.064)
     - +0.065 in every mode
     - 
   * - Hold buffers
     - 840 (815 clock stage, 25 ECO)
     - 866 (812 clock stage, 54 ECO)
     - the ECO's first pass padded 50 ends on this layout; within 1,000
   * - Throughput, latency beyond four lines
     - 260.0 Mpixel/s; 11, 17
     - 260.0 Mpixel/s; 11, 17
     - 
   * - Insertion, ``clk_pix`` / ``clk_cfg``
     - 2.279 / 0.938 ns
     - 2.277 / 0.880 ns
     - 
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.465 / 0.122 ns
     - 0.508 / 0.038 ns
     - ``clk_pix``: a new tree on a new placement; the spare flops arrive
       within the others' spread, and the skew without them is also
       0.508 ns
   * - Register skew, sign-off
     - 0.243 ns
     - 0.278 ns
     - as above
   * - Clock slew at the registers, typical
     - 130 ps
     - 136 ps
     - as above, within 150 ps
   * - Clock power, full load, typical
     - 11.318 mW (over 11.0)
     - 11.210 mW (over 11.0)
     - a new tree: 13 fewer spoke buffers (0.779 to 0.693 mW) and 36 fewer
       balance cells (0.776 to 0.688 mW), against 23 more leaves (1.527 to
       1.573 mW) and 4 more group drivers (1.107 to 1.162 mW); the spare
       flops' pins take 0.026 mW (``doc/clock_power.rst``)
   * - Clock leaves, leaf wire, sinks per leaf
     - 830, 97.98 mm, 7.14
     - 853, 100.53 mm, 7.05
     - 88 more sinks (the spare flops) at up to eight a leaf, on a new
       placement
   * - Full-load power, typical
     - 77.23 mW
     - 77.06 mW (memories 13.28 mW, an estimate)
     - 
   * - Static IR drop at full load
     - 1.25% (15.1 mV)
     - 1.10% (13.2 mV)
     - the worst point of both lies in channel 2 at about 1,304 to 1,311 um;
       the average drop is the same (9.04 against 9.09 mV), and the cells
       placed around the worst point differ
   * - Worst strap or rail current
     - 61.9% of its limit
     - 63.8% (VSS Metal1 rail)
     - the new placement
   * - Blanking / binned power share
     - 3.9% / 31.1%
     - 3.6% / 30.8%
     - 
   * - Gated flops
     - 97.4% (5,917 of 6,078)
     - 97.4% (6,005 of 6,166)
     - the 88 spare flops are gated
   * - Utilization
     - 53.60% (692,589 um2)
     - 53.80% (699,827 um2)
     - spares +10,459 um2 (0.281 point), revision cells +116 um2; the rest
       3,337 um2 less: synthesis with the revision module kept gives 7,144 um2
       less (run 024), and the repair and hold buffers give part of it back
   * - Synthesized cells (sign-off's count)
     - 32,496
     - 31,271 (30,370 logic cells)
     - synthesis with the revision module kept (run 024)
   * - Wire length
     - 3,458,930 um
     - 3,406,571 um
     - 
   * - Spare groups, largest distance to a logic cell
     - none
     - 44 groups, 298.4 um
     - 
   * - Coverage, mutants
     - lines 707 of 707, branches 268 of 268; 28 of 30, 19 of 20
     - lines and branches 100%; 28 of 30, 19 of 20, the same three survivors
     - 
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     - 
   * - Pins, pin order, outline, macros
     - 
     - as release 1.3, pin order equal byte for byte
     - 
   * - Run time, ``make signoff``
     - 41 min 55 s
     - 38 min 32 s
     - 

Worst paths
===========

``make paths`` and ``make paths-record`` timed this layout with the release
run's parasitics, one corner in each session; every session's worst slack
equals sign-off's to the picosecond. The tables are in
``runs/012_paths_and_margins.rst``, section "Release 1.4".

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Mode, check
     - Slack
     - Path
   * - ``func_full`` and ``func_binned``, setup, slow
     - +0.218
     - ``u_line_store.u_line6.u_macro`` to ``u_line6.rdata[1]``: launch clock
       1.903, memory access 6.863, wires 0.003, capture clock 1.813, setup
       0.317, uncertainty 0.250, CRPR 0.050; the derates take 0.463 ns (the
       next two, ``rdata[59]`` and ``rdata[53]``, +0.224 and +0.227)
   * - every mode, hold, fast
     - +0.065
     - ``g_channel[2].channel_address_q[2]`` to
       ``g_channel[3].channel_address_q[1]/SCD``, a scan link: launch clock
       0.779, clock to output 0.156, capture clock 0.945, hold -0.092,
       uncertainty 0.050, CRPR 0.031
   * - ``scan_shift``, setup, slow
     - +3.758
     - ``u_cfg_bridge.response_error`` to ``u_cfg_regs.cfg_rdata[19]`` under
       the 7.692 ns crossing bound: clock to output 0.460, 7 cells 2.871,
       setup 0.584

Release 1.3's worst functional paths were also line memory read data
(``u_line7``, +0.231 ns); the read data paths set the setup margin in both, and
the 13 ps between them lie within the spread of one placement to another on
these paths (run 020).

Documents from this run
=======================

The following ran on this build after the release run, from the same
checkout:

- ``make power-check``, since the release run had written the parasitics
  again after the record run's own checks; blanking 3.6% and binned 30.8%, as
  in the record run.
- ``make clock-power`` and ``make memory-power``: ``doc/clock_power.rst``
  (11.210 mW, over the bound, written as measured, with the spare flops'
  share) and ``doc/memory_power.rst`` (10.79, 13.28 and 17.20 mW at the slow,
  typical and fast corners, estimates from the kit's Liberty).
- ``make integration-figures`` first stopped on its scan chain part, since the
  scan check's netlist reader now also returns the nets' readers; the
  generator was mended to take the fourth value (a later commit) and then
  wrote ``doc/integration_figures.rst`` from this build.
- ``make paths`` and ``make paths-record``: the tables of
  ``runs/012_paths_and_margins.rst``.
- ``make picture``: ``doc/layout.png``, ``runs/route_layout.png``,
  ``runs/route_congestion.png`` (no gcell short, unchanged) and
  ``doc/spare_map.png``, which marks the groups by kind and the revision row.

Releases 1.3 and 1.2 were built again from their commits in clean checkouts
with empty build folders (``make final THREADS=8``): commit ``34b4ec0`` gave
release 1.3's final DEF byte for byte (sha256 ``fc1f7ab22474...``, as runs
021 to 023), and commit ``bc0b0bd`` gave release 1.2's (sha256
``f397250aedb4...``, as run 017), rebuilding release 1.1's base layout on the
way (its checksum ``96e3439fddbd...`` matched). Neither was signed off again.

Not checked
===========

As in release 1.3: the memories' cycle time at 7.692 ns, the kit's density
rules and extra DRC rules (the block has no metal fill, and sign-off leaves
the extra rules out above 10,000 cells), the inside of the memories, dynamic
drop, the hand-off models at other input slews than 0.1 ns, and netlist runs,
coverage and mutants at other periods than 7.692 ns. The metal-only change
that the spares serve is release 1.5's and was not made, so its routing method
(the specification, section "ECO readiness (release 1.4)") has not run.
