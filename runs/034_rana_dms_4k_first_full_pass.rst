####################################################################
Run 034: rana_dms_4k, first full pass at 8.474 ns
####################################################################

The derivative's first full pass: synthesis, floorplan, scan chains,
placement, the clock tree with the west branch balanced by arrival, global and
detailed routing, the ECO and the GDS, then the whole ``signoff run
signoff/rana_dms_4k.toml`` in every mode and corner with the goals
``setup_slack_ns`` at least 0.10 and ``hold_slack_ns`` at least 0.05, every own
check, the bad tree copies, the scan, X and BIST checks on the final netlist
and the hand-off views. The derivative's RTL is frozen at this pass
(specification, section "The 4,096-pixel derivative rana_dms_4k (release
1.8)", subsection "RTL freeze").

Commands
========

A clean clone beside the locked files, ``build/`` a link to an empty folder,
``THREADS=8``, ``make DESIGN=rana_dms_4k signoff-level
SIGNOFF_FLAGS=--record``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Commit
     - Wall time
     - Verdict
   * - ``f7064b6``
     - 72 min 29 s
     - SIGNOFF PASS, 29 passed; the own clock, power and clock power checks
       and the hand-off stopped on 30 drivers without parasitics (below)
   * - ``7947437``
     - 83 min 41 s
     - SIGNOFF PASS, 29 passed (goals 4 of 4; not applicable: frozen,
       rebuilt, levels, faults, record); the own clock check and the clock
       power table miss, both listed in ``signoff/pending``, so make ended
       with exit status 2; every other own check passed, the bad tree copies
       each failed their check, the scan, X and BIST checks passed on the
       final netlist, and the hand-off views were built and read back, their
       pin order equal to ``doc/pin_order_rana_dms_4k.csv``

The first pass ran beside ``rana_dms``'s first build of run 035, and the
second beside its second build. ``make paths`` and ``make picture`` ran on the
second pass's build afterwards.

The first pass and its fault
============================

Sign-off passed on ``f7064b6`` (setup +0.355 ns, hold +0.0657 ns, clock
figure 11.395 mW), but the own checks that read its extraction stopped::

  Error: clock_check.tcl, 11 build/signoff/rana_dms_4k/parasitics/slow_1p08V_125C.spef leaves 30 drivers of the layout without parasitics

29 repair buffers of the clock stage drove nothing, as in run 035: they had
served only clones' test enables, which the stage moves to a branch of their
own after the repair. The clock stage now removes every buffer left without
a load (``d41473b``, 40 removed on this placement), and the second pass ran
from ``7947437``, which adds only ``rana_dms``'s clock plan to that.

Figures
=======

Second pass (``7947437``), sign-off's figures and the own checks', against the
derivative's targets at 8.474 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target
     - Run 034
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, goals 4 of 4
   * - Setup, worst over modes and corners
     - +0.10 ns at least
     - +0.277 ns (``func_full`` and ``func_binned``, slow), at line memory
       5's read register ``rdata[63]``, with no buffer on its ``A_DOUT`` net;
       scan shift +5.419 ns
   * - Hold, worst over modes and corners
     - +0.05 ns at least
     - +0.0657 ns (fast)
   * - Insertion, ``clk_pix`` / ``clk_cfg``, own check, slow
     - 3.0 ns at most
     - 2.444 / 0.918 ns
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.6 ns at most
     - 0.525 / 0.124 ns
   * - Register skew, sign-off
     - within sign-off's bar
     - 0.320 ns
   * - Clock slew at the registers, typical
     - 150 ps at most
     - 116.7 ps
   * - Clock slew at every tree pin, slow
     - 0.2 ns at most
     - **226.8 ps** at ``clock_leaf7439/A``, 7 of 7,955 pins over: missed
   * - Clock power, sign-off's clock figure
     - 10.0 mW at most
     - **11.463 mW**: missed
   * - Tree structure, own check
     - one depth, tips, fan-out 8
     - every gated register at depth 10 (5,931), ungated behind a tip at the
       same depth (107), 10 memory tips, 6,048 sinks
   * - Memory lead over the read registers
     - as far as the skew bound allows
     - 0.209 to 0.344 ns
   * - Mean register arrival, ``clk_pix``, slow
     -
     - 2.312 ns
   * - Hold buffers, clock stage and ECO
     - 1,000 at most
     - 899 (794 + 105)
   * - Static IR drop at full load; worst strap
     - 1.6%; within the DC limits
     - 1.115%; 48.5% of its limit
   * - Blanking / binned standard-cell power
     - 15% / 35% of full load
     - 6.7% / 34.9%
   * - Flops behind clock gates
     - 90% at least
     - 97.3% (5,930 of 6,095)
   * - Utilization; die aspect
     - 52% to 54%; 1.2 to 1.5
     - 53.10%; 1.220
   * - Spare groups; reach
     - 300 um at most
     - 56; 275.8 um
   * - Throughput; latency beyond four lines
     - 236 Mpixel/s; 18 clocks
     - 236.0; 11 (full), 17 (binned)
   * - DRC, LVS, antennas, TopMetal2
     - clean, none
     - 0, match, 0, none
   * - Equivalence, crossings
     - pass
     - pass, 6,095 registers
   * - Coverage; mutants
     - 90%; 26 of 30, 14 of 20
     - 100% lines and branches; 30 of 30, 19 of 20
   * - Full-load power, typical
     -
     - 78.09 mW, memories 15.89 mW (estimate, the kit's memory Liberty)

The own checks not named above passed: gating, spare, grid and current,
TopMetal2, utilization, power, throughput, and the bad tree copies (each
fails its check).

Sign-off's lines
================

::

  PASS  slack        60 of 60 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS rana_dms_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own clock check's line of the miss, the same in all three modes::

  check: FAIL  func_full: clk_pix clock slew at 7955 tree pins up to 226.8 ps (clock_leaf7439/A), at most 200 ps at the slow corner (7 over)

and the clock power table's::

  clock power: FAIL  sign-off clock figure 11.4634 mW against the bound of 10.0 mW at full load

Misses and what comes next
==========================

- *Clock power, 11.463 mW against 10.0 mW.* The trial's estimate by class
  (run 033) puts the excess in the shared tree and west branch, the clones and
  the group drivers. The next pass needs a cheaper tree: fewer clones for
  groups that a neighbouring gate's clone could serve, and a shared tree sized
  for a longer stage where slew allows.
- *Clock slew, 7 tree pins up to 226.8 ps against 0.2 ns.* The group drivers
  are sized on the placement's estimate; routed and extracted, a few of their
  nets come out slower. An ECO step that sizes up a clock driver whose loads
  see more than the plan on the ECO's extraction is the next work.

Both are listed in ``signoff/pending`` with these figures. ``runs/signoff.csv``
holds this pass's figures in the rows ``rana_dms_4k``, and the worst paths are
in ``runs/034_paths.rst``.

.. image:: 034_rana_dms_4k_layout.png
   :width: 640

Surviving mutants
=================

Sign-off's mutant draw leaves four survivors over both levels, each above the
bars. Two survivors of the derivative's first draw got tests before this
pass: a second APPLY swept over the commit's map read after the flush (the
``mapswap`` run) and a start of frame placed around the BIST start (the
``bist`` run). The four left show no effect at the ports, as far as the
specification defines them:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level, mutant
     - Change
     - Why no port shows it
   * - ``rana_dms`` 11
     - a map memory's read register clocked in every cycle
     - the memory's model changes ``A_DOUT`` only at an edge with a read, and
       the map store never reads and writes together, so the register takes
       the same sequence of values
   * - ``rana_dms`` 22
     - ``column_valid`` not reset
     - it copies a reset register one clock later, so it differs only in the
       first clock of a reset, while the window's flags are held in reset; the
       one extra shift of the window rows is overwritten before any output
   * - ``rana_dms`` 107 (control)
     - the bridge's response valid taken from ``ack_seen``
     - the register file reads the response only while waiting for one, and
       no command starts while ``ack_seen`` is high
   * - ``rana_dms_4k`` 98 (control)
     - ``active_bank`` not reset
     - every reset ends in a commit, which writes it before any frame is
       accepted; a map access in the few clocks before that commit may see
       either bank, which the interface leaves open before ``configured``

Not run
=======

The release bars (``--release``), ``make hold-correlation`` and the
integration figures of the derivative were not run, since it is not
released. The bench's cross-level runs (``make cross-level-bench``) ran before
this pass, on the same RTL and bench: each level's bench fails against the
other's top, 5 of 12 runs for ``rana_dms``'s bench and 8 of 12 for
``rana_dms_4k``'s.
