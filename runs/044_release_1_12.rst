#########################################################################
Run 044: release 1.12, the clock trees sized on the derivative's routes
#########################################################################

Release 1.12 has release 1.10's function in both levels. ``rana_dms`` keeps
release 1.10's layout: its record run at ``068ad0b`` built run 042's final DEF
byte for byte (``d4351375f562``), and no input of its flow or checks changed
since. ``rana_dms_4k`` is release 1.9's routed layout with the functional ECO
of release 1.11 and a new stage, the clock sizing, before the ECO stage. Each
level was built and signed off at ``068ad0b`` in a clean clone beside the
locked files, with ``build/`` a link to an empty folder.

Cause
=====

Release 1.11 drew 10.402 mW of clock power against the derivative's bound of
10.0 mW (sign-off clock figure 10.4019 mW, run 043), 0.6 uW over release
1.9's 10.4013 mW on the same tree. The sign-off power of each tree cell, run
043 against run 041, puts 0.42 uW of the difference on the configuration
clock's tree and 0.12 uW on the pixel clock's, with only one clock net
routed otherwise: the patch's wires add capacitance beside them.

Reading a routed tree at the slow corner on the ECO's extraction (a trial
layout with the configuration tree sized, whose pixel tree is release 1.11's)
gave the headroom that the clock stage leaves. The clock stage sizes the pixel clock's
drivers on global-route estimates, to the level's plan of 0.18 ns with a
margin for wires that come out slower once extracted, and on the routes most
of them come out faster: all 30 16-drive buffers within 51 to 104 ps, the
86 8-drive buffers at 83 ps and the 266 4-drive buffers at 103 ps in the
median. The configuration clock, at 50 MHz, has the pixel trunk's 16-drive
buffer at its ungated registers and the tree builder's 16-drive spokes and
8-drive leaves, its worst pin at 118.4 ps.

The stage
=========

``flow/clock_sizing.tcl`` runs on the function stage's routed database and
times it on the ECO's extraction. For each tree, leaves first and in order of
depth and name, each buffer and inverter takes the smallest drive of its kind
with which

* the nets that its size reaches (its input net, its output net and the
  output nets of the tree cells that it drives) stay within the tree's aim,
  the clock plan's 0.18 ns for the pixel clock and 0.15 ns for the
  configuration clock, or within their slew before the sizing where that is
  higher, and
* no sink below it is clocked later than the tree's latest sink before the
  sizing,

all at the slow corner. Only masters change; the nets that reach the sized
cells' pins are routed again, and the stage stops if a pin of either tree is
then over the ECO's slew aim of 190 ps. The ECO stage follows as before and
repairs hold on the sized trees.

::

  clock sizing: clk_cfg, 30 cells sized
  clock sizing: clk_cfg, on the new routes: 57 cells, 171 sinks, worst pin 116.1 ps, sinks clocked at 0.816 to 0.923 ns, skew 0.106 ns; 618.8 to 275.7 fF of buffer and inverter input capacitance
  clock sizing: clk_pix, 242 cells sized
  clock sizing: clk_pix, on the new routes: 1547 cells, 6082 sinks, worst pin 189.0 ps, sinks clocked at 2.061 to 2.560 ns, skew 0.500 ns; 4491.0 to 3883.5 fF of buffer and inverter input capacitance

Before the sizing the pixel clock's sinks were clocked at 2.061 to 2.539 ns
(skew 0.478 ns) and the configuration clock's at 0.809 to 0.927 ns. The
sizing itself kept the latest sink; the routes laid again for the 433 changed
nets moved it by 21 ps.

What was tried
==============

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Stage (trial builds, sign-off ``power`` and ``timing`` alone)
     - Sign-off clock figure
     - Seen
   * - Configuration clock's tree alone, each cell the smallest drive with
       every pin of that tree within 150 ps (commit ``d842521``)
     - 10.348 mW
     - 45 of 57 cells sized; setup and hold as in release 1.11; clk_cfg mean
       arrival 0.832 to 1.017 ns at the slow corner
   * - Both trees, each cell checked on its own nets against the tree's aim,
       no rule on arrivals
     - 9.728 mW
     - sign-off's register skew figure rose from 0.252 to 0.649 ns, over
       the 0.6 ns bound of the skew over every sink, and its latency from
       2.306 to 2.817 ns; not taken
   * - Both trees with the arrival rule, the reached nets including the
       output nets of every load
     - not reached
     - the loads' data nets, up to 0.5 ns, lifted the slew limit, so a leaf
       took a 1-drive buffer at 326 ps; the stage stopped on its own check,
       "a pin of clk_pix's tree is over 190 ps on the new routes"
   * - Both trees with the arrival rule, reached nets of tree cells only
       (``0f78f31``, the release)
     - 9.787 mW
     - setup +0.358 ns, hold +0.0655 ns, latency 2.342 ns, sign-off's skew
       figure 0.274 ns

The first stage of ``d842521`` stopped, as it should, when its aim was set
below the tree's slew before the sizing (100 ps against 118.4 ps) and when
its aim sat between the sized tree's slew and the slew on the new routes
(146.5 ps against 146.7 ps); both were runs of a copy of the stage with the
aim changed.

The release
===========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Command
     - Wall time
     - Verdict
   * - ``rana_dms`` at ``068ad0b``, ``THREADS=7``: ``make signoff-level SIGNOFF_FLAGS=--record``
     - 48 min 53 s
     - SIGNOFF PASS, 29 passed, goals 6 of 6; every own check passed; make
       exit status 0
   * - ``rana_dms``: ``signoff run --release``
     - 15 min 38 s
     - SIGNOFF PASS, 30 passed (record included)
   * - ``rana_dms_4k`` at ``068ad0b``, ``THREADS=8``: ``make signoff-level SIGNOFF_FLAGS=--record``
     - 55 min 16 s
     - SIGNOFF PASS, 29 passed, goals 6 of 6; every own check passed, the
       clock power bound among them; make exit status 0
   * - ``rana_dms_4k``: ``signoff run --release``
     - 18 min 5 s
     - SIGNOFF PASS, 30 passed (record included)

The base stages of ``rana_dms_4k`` gave run 041's routed DEF byte for byte
(``1a3a4ab22ef8``), and the final DEF (``fb8c15294fee``) is the trial
build's.

Figures
=======

.. list-table:: ``rana_dms_4k``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.9, run 041
     - Release 1.11, run 043
     - Release 1.12, run 044
   * - Sign-off clock figure
     - 10.4013 mW
     - 10.4019 mW
     - 9.7870 mW
   * - Setup; hold
     - +0.320 ns; +0.0657 ns
     - +0.320 ns; +0.0657 ns
     - +0.358 ns; +0.0655 ns
   * - Insertion; skew over every sink
     - 2.539 ns; 0.477 ns
     - 2.539 ns; 0.477 ns
     - 2.561 ns; 0.500 ns
   * - Clock slew, registers (typical) / every tree pin (slow)
     - 108.9 / 176.9 ps
     - 108.9 / 176.9 ps
     - 119.5 / 189.0 ps
   * - Configuration clock: insertion; skew
     - 0.919 ns; 0.116 ns
     - 0.928 ns; 0.118 ns
     - 0.923 ns; 0.106 ns
   * - Hold buffers
     - 722
     - 722
     - 698
   * - Blanking / binned
     - 5.4% / 33.9%
     - 5.5% / 34.2%
     - 5.4% / 34.1%
   * - Full-load power
     - 76.3 mW
     - 76.3 mW
     - 75.7 mW
   * - Worst strap against its DC limit
     - 58.1%
     - 58.1%
     - 57.7%
   * - Hand-off models against the flat layout
     - within 6.95 ps
     - within 6.21 ps
     - within 7.63 ps

By class (``doc/rana_dms_4k_clock_power.rst``), the group drivers fall from
1.121 to 0.834 mW, the leaves from 1.691 to 1.481 mW, the ungated tips from
0.079 to 0.023 mW and the gates and clones by 0.049 mW; the wire rises by
0.043 mW. By kind, the clock tree takes 7.98 points of the binned share of
34.1% (``runs/044_power_kinds.rst``, ``make power-kinds``). The ECO's hold at
the fast corner is within -0.1 to +0.3 ps of sign-off's over its 30 worst
paths (``make hold-correlation``). Utilization is 53.01%, spare reach 277.4
um, IR drop 1.13%, gated flops 97.3%, coverage 100%, mutants 29 of 30 and 19
of 20 (survivor 24, control 98, as in run 043).

Not checked
===========

* The acknowledge sweep on the netlist; the function is release 1.10's, whose
  RTL was swept (run 042).
* The memories' cycle time, the kit's density rules, the inside of the
  memories, dynamic drop, and the hand-off models at other input slews than
  0.1 ns.
* The clock sizing on ``rana_dms``, which meets its own bound of 11.0 mW and
  keeps release 1.10's layout.
