##################################################################
Run 023: release 1.3, the release run from a clean checkout
##################################################################

Commit ``34b4ec0`` was cloned into a new folder beside the lock, with
``build/`` a link to an empty folder. It holds the RTL, constraints and flow
of ``91a717b`` (run 021) and the testbench of ``e37c18c`` (run 022); the
commits between change only records, documents and the key of the clock power
item in ``signoff/pending``, which is now ``clock_power_mw``, the form of a
project's own item. ``signoff lock`` passed before the run with three locked
files (the limits, the reference model and the testbench) and no pending row
off the locked list.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8      41 min 55 s, make exit status 2
   signoff run signoff/rana_dms.toml -j 8 --release   10 min 13 s, exit status 0

Both ran on the same build. ``make signoff`` built the flow from synthesis to
GDS at 7.692 ns, ran the whole sign-off with ``--record``, the own checks, the
netlist checks and the hand-off views. Its ``signoff`` recipe ended with status
1 (``Makefile:330``) on the grade's clock power bound alone, as listed in
``signoff/pending``. Every other part passed.

Verdicts
========

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1586 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   throughput: ok    bench figure 260.0 Mpixel/s (2.000 pixels per clock), at least 260.0 required
   clock power: FAIL  sign-off clock figure 11.3184 mW against the bound of 11.0 mW at full load
   handoff: every view is built and read back in build/handoff
   make: *** [Makefile:330: signoff] Error 1

   signoff run signoff/rana_dms.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  lvs          11 of 11 items passed, 607 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rana_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars every check passed: lock, design, size, structure,
placement, bench, grid, antenna, crossings, equiv, parasitics, electrical,
slack, corners, coverage, constrained, clocks, exceptions, sdc, rtl, macros,
routing, gatesim, power, ir, mutants, drc, lvs, goals and record.
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The
``--record`` run left ``runs/signoff.csv`` unchanged (``git status`` clean
after it), so the release run's record check compared the committed file.

Same layout as run 021
======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Against runs 021 and 022
   * - Final DEF, ``build/rana_dms/final/rana_dms.def``
     - equal, sha256 ``fc1f7ab2247499308f0e349c939897122b36968bdf0b9418bcd6182900397989``
   * - Final netlist, ``build/rana_dms/final/rana_dms.v``
     - equal, sha256 ``ff969a954739538e11c7b671326069341ae474a6801c257b91cb731638ccd990``
   * - Hand-off LEF, Liberty at three corners, both netlists, SDC of each
       mode, pin order
     - equal byte for byte to run 022's
   * - Hand-off SPEF at three corners
     - equal but for the ``*DATE`` line
   * - GDS
     - equal but for the dates of the library and its 361 structures (a
       comparison record by record)
   * - ``build/handoff/pin_order.csv``
     - equal byte for byte to ``doc/pin_order.csv``
   * - Sign-off figures, ``report.json``
     - every figure equal to run 022's but ``rtl_simulation_s``, the
       simulator's wall time (6.2 s in run 022, 6.9 s here, 5.0 s in the
       release run)
   * - Own check outputs in ``build/owncheck`` (clock, utilization, gating,
       power, supply shapes, clock power tables)
     - equal byte for byte to run 022's

No figure differs from runs 021 and 022, so there is no finding to trace.
The release run's figures equal those of the record run but the simulator's
wall time.

Release 1.2 against release 1.3
===============================

Release 1.3's figures come from this run. Every figure but the verdicts
equals run 021's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (run 017, 8.474 ns)
     - Release 1.3 (this run, 7.692 ns)
     - Cause where worse
   * - Sign-off verdict, record run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - release 1.2 had a ``frozen`` check for its ECO; release 1.3 freezes
       nothing
   * - Release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
     - as above
   * - Own checks
     - every one passes
     - every one passes but the clock power bound
     - see clock power below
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
     - 260.0 Mpixel/s (2.000 pixels per clock)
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
       come 0.40 ns after their memories, below the latest register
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
     - 32,506 (32,496 in sign-off's count, 31,476 logic cells)
     - synthesis at the faster clock
   * - BIST on the final netlist
     - done after 5,167 clocks
     - done after 5,278 clocks
     - the check counts ``clk_pix`` cycles across ``clk_cfg`` handshakes,
       which take more of the faster clock; the BIST itself is 5,125 cycles
   * - Coverage, mutants
     - lines 100%, branches 100%; 28 of 30, 19 of 20
     - lines 707 of 707, branches 268 of 268; 28 of 30, 19 of 20, the same
       three survivors
     - 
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
     - 41 min 55 s
     - 

Documents from this run
=======================

``make paths`` and ``make paths-record`` ran on this layout with the release
run's parasitics. Every session passed its own sums, and the generator wrote
``runs/012_paths_and_margins.rst`` unchanged: the path tables equal run 021's.
``make picture`` wrote ``doc/layout.png``, ``runs/route_layout.png`` and
``runs/route_congestion.png`` unchanged. ``make clock-power`` and ``make
memory-power`` wrote the same tables; only their headers changed, from the
verdict FAIL of run 021's release run to PASS.

``make integration-figures`` first stopped, since ``build/owncheck/power`` was
older than the release run's parasitics, which the release run had written
again. ``make power-check`` measured it again (blanking 3.9%, binned 31.1%, as
before), and the figures were then written. Only the header and the source
table changed: commit ``34b4ec0`` and verdict PASS. Every figure of the
integration notes and the interface document stays as it was.

Not run, or not checked
=======================

* The clock power bound stays missed at 11.318 mW against 11.0 mW, with the
  four attempts of run 020. It is the project's own item ``clock_power_mw``;
  the sign-off command does not judge it.
* DRC notes: the kit's extra rules were not run (the command leaves them out
  for a release of over 10,000 cells), and density was not checked. DRC and
  LVS take the memories as black boxes.
* The memories' cycle time at 7.692 ns (their views give only a 0.4 ns pulse
  width), dynamic drop, and the hand-off models at other input slews than
  0.1 ns were not checked.
* The netlist runs, coverage and mutants ran at 7.692 ns only.
* Releases 1.0 to 1.2 were not built again. A checkout of each beside the
  present lock fails ``signoff lock``: the locked testbench is release 1.3's,
  and the locked model is release 1.2's.
