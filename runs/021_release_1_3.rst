##################################################################
Run 021: release 1.3, the 130 MHz speed grade, from a clean checkout
##################################################################

Commit ``91a717b`` was cloned beside the lock into an empty folder with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--record`` built the flow from
synthesis to GDS at 7.692 ns, ran the whole ``signoff run`` with ``--record``,
the own checks, the netlist checks and the hand-off views, in 38 min 4 s, and
exited with status 2. ``signoff run signoff/rana_dms.toml --release`` then
ran in 9 min 35 s. Later commits change only records, documents and the clock
power table's generator, which now writes an over-bound figure's table before
it fails.

Verdicts
========

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   OPEN  bench        15 of 16 items passed
           fail run/test=irq: ... bench error: no time left before the aligned start [open: ...]
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed, 1438 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rana_dms (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, rebuilt, levels, faults, record
   clock power: FAIL  sign-off clock figure 11.3184 mW against the bound of 11.0 mW at full load
   make: *** [Makefile:328: signoff] Error 1

   signoff run signoff/rana_dms.toml --release
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL rana_dms (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, rebuilt, levels, faults

Every other check of the sign-off command passed in both runs: lock, design,
size, structure, placement, antenna, grid, crossings, equiv, parasitics,
electrical, slack, corners, macros, rtl, constrained, clocks, exceptions, sdc,
routing, power, ir, lvs, drc and goals. Every own check passed but the clock
power bound: clock insertion and skew in every mode, utilization, gating,
blanking and binned power, strap current and TopMetal2, throughput, the scan
check with each chain's clock, the X check, the BIST on the final netlist, and
the hand-off views, each built and read back, with the pin order written from
the layout equal to ``doc/pin_order.csv``.

The four open checks all come from the locked bench's interrupt run, which
cannot schedule its BIST runs at 7.692 ns (run 019). The same bench with only
that run at 7.686 ns gave, on this commit and layout, 100% line and branch
coverage, 28 of 30 and 19 of 20 mutants and all 24 netlist runs passing.

Release 1.2 against release 1.3
===============================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (run 017, 8.474 ns)
     - Release 1.3 (this run, 7.692 ns)
     - Cause where worse
   * - Sign-off verdict, record run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 25 passed, 4 open
     - the locked bench's interrupt run at 7.692 ns (run 019)
   * - Release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF FAIL, 26 passed, 4 failed
     - as above; nothing may be open at a release
   * - Setup, functional, slow corner
     - +0.667 (full), +0.865 (binned)
     - +0.231 (full and binned)
     - the period is 0.782 ns shorter; the worst path is ``u_line7``'s read
       data, whose 6.5 ns access leaves about 0.25 ns before skew
   * - Setup, scan shift
     - +4.303
     - +3.960
     - the crossing bound is one pixel period, 7.692 ns
   * - Hold, fast corner
     - +0.063 (scan shift +0.077)
     - +0.064 (binned +0.070, scan shift +0.064)
     - 
   * - Hold buffers
     - 811
     - 840 (815 clock stage, 25 ECO)
     - a new tree and the repair at 7.692 ns; within 1,000
   * - Throughput
     - 236.0 Mpixel/s
     - 260.01 Mpixel/s (2.0000 pixels per clock)
     - 
   * - Latency beyond four lines
     - 11 (full), 17 (binned)
     - 11, 17
     - 
   * - Insertion, ``clk_pix`` / ``clk_cfg``
     - 2.397 / 0.889 ns
     - 2.279 / 0.938 ns
     - ``clk_cfg``: its tree is built anew with the layout
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.457 / 0.137 ns
     - 0.465 / 0.122 ns
     - ``clk_pix``: a new tree on a new placement; the read register leaves
       now come 0.40 ns after their memories, below the latest register
   * - Register skew, sign-off
     - 0.28 ns
     - 0.243 ns
     - 
   * - Clock slew at the registers, typical
     - 136 ps
     - 130 ps
     - 
   * - Clock power, full load, typical
     - 9.897 mW (bound 10.0)
     - 11.318 mW (bound 11.0, **over**)
     - the rate (release 1.2's tree at 130 MHz: 10.90 mW) and 7% more clock
       wire on the new placement (run 020)
   * - Full-load power, typical
     - 69.75 mW
     - 77.23 mW (memories 13.28 mW, an estimate)
     - the rate, 130/118
   * - Static IR drop at full load
     - 1.12% (13.4 mV)
     - 1.25% (15.1 mV)
     - current grows with the rate
   * - Worst strap or rail current
     - 53.2% of its limit
     - 61.9% (VSS Metal1 rail beside the centre tap)
     - as above
   * - Blanking / binned power share
     - 3.9% / 31.1%
     - 3.9% / 31.1%
     - 
   * - Gated flops
     - 97.4% (5,917 of 6,078)
     - 97.4% (5,917 of 6,078)
     - 
   * - Utilization
     - 53.48%
     - 53.60%
     - synthesis at 7.692 ns (+6,715 um2, 0.18 point); cells 692,589 um2
       against 688,086 um2 in all
   * - Synthesized cells
     - 31,253
     - 32,506 (31,486 without buffers and ties)
     - synthesis at the faster clock
   * - BIST on the final netlist
     - done after 5,167 clocks
     - done after 5,278 clocks
     - the check counts ``clk_pix`` cycles across ``clk_cfg`` handshakes,
       which take more of the faster clock; the BIST itself is 5,125 cycles
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     - 
   * - Scan
     - 8 chains, 7 x 845 or 846 and 1 x 160
     - the same, every flop on its chain's clock
     - 
   * - Pins, pin order, outline, macros
     - 
     - as release 1.2, pin order equal byte for byte
     - 
   * - Run time, ``make signoff``
     - 40 min 54 s
     - 38 min 4 s
     - 

The path tables of ``runs/012_paths_and_margins.rst`` are renewed from this
layout (``make paths``, ``make paths-record``), and ``doc/clock_power.rst``,
``doc/memory_power.rst``, ``doc/integration_figures.rst`` and the pictures are
written from it.
