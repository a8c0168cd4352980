####################################################################
Run 031: hold correlation of the ECO with sign-off
####################################################################

Release 1.6's layout (run 030) reads +0.0496 ns of hold slack at sign-off, at
the fast corner, where the ECO that built it read +0.070 ns. This run times
sign-off's worst hold paths in a sign-off session and in the ECO's own session
on the same database, finds the term that differs, moves the ECO onto
sign-off's kind of extraction and runs the changed ECO on release 1.6's
detailed route as a trial.

Commands
========

The layout was rebuilt on a new machine from commit ``4921179`` (release 1.6's
flow) with ``THREADS=8``. Its final DEF (sha256 ``31f5fc05127a...``) and every
stage before it equal run 030's, and ``signoff run --only slack`` on it gave
run 030's figures (hold 0.049572 ns, setup 0.21209 ns).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``make hold-correlation SIGNOFF_OUT=<slack run> CORRELATION_PARASITICS=1``
       (commit ``6bf5c7a``)
     - 35 paths: the 20 worst hold paths at the fast corner in ``func_full``,
       and the worst into registers and into the memories of each path group
   * - ``make final`` with the changed ECO (commit ``ea4f9f2``) on the same
       detailed route
     - ECO +0.066 ns at the fast corner, 109 cells added
   * - ``signoff run --only slack`` on that layout
     - hold 0.065399 ns, setup 0.22005 ns
   * - ``make hold-correlation`` on that layout
     - 30 paths, every one within 0.4 ps of sign-off

The sign-off side loads the fast corner alone, sign-off's fast extraction and
the mode's constraints, as sign-off's own session does. The ECO side reads the
ECO's database with both corners, extracts it and reads the layout constraints
again, as the ECO does before its repair. ``CORRELATION_PARASITICS=1`` adds a
third session, the ECO's, on sign-off's extraction.

The paths side by side
======================

Slack at sign-off and its difference in the ECO's session, by kind of path, on
release 1.6's layout:

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 25 25

   * - Kind
     - Paths
     - Sign-off slack (ns)
     - ECO minus sign-off (ps)
     - ECO on sign-off's extraction, minus sign-off (ps)
   * - Input port to register (``s_axis_tdata``)
     - 19
     - +0.0496 to +0.0696
     - +19.2 to +20.8
     - -0.5 to -0.4
   * - Register to memory input
     - 5
     - +0.0723 to +0.0751
     - +7.8 to +10.2
     - 0.0 to +0.2
   * - Register to register
     - 6
     - +0.0670 to +0.1329
     - +3.3 to +13.1
     - 0.0 to +0.2
   * - Reset release (removal)
     - 5
     - +0.3264 to +0.3372
     - -6.9 to +3.3
     - -0.1 to +0.1

The worst path, ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]``, term
by term (ns; the capture terms are subtracted):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Term
     - Sign-off
     - ECO
     - ECO on sign-off's extraction
   * - Reference register of the port budget
     - ``stage1_bayer[0][1][8]``
     - ``stage1_bayer[0][2][3]``
     - ``pair_q[22]``
   * - Its clock arrival (early): cells + wires
     - 0.6545 + 0.1118 = 0.7663
     - 0.6616 + 0.0679 = 0.7294
     - 0.6475 + 0.1184 = 0.7659
   * - Input delay, port, delay cell
     - 0.0000 + 0.1255 (rise)
     - 0.0000 + 0.1364 (fall)
     - 0.0000 + 0.1254 (rise)
   * - Capture clock (late): cells + wires
     - 0.7451 + 0.1457 = 0.8909
     - 0.7466 + 0.0880 = 0.8348
     - 0.7425 + 0.1484 = 0.8909
   * - Uncertainty, library hold
     - 0.0500, -0.0986
     - 0.0500, -0.0887
     - 0.0500, -0.0987
   * - Slack
     - **+0.0496**
     - +0.0700
     - +0.0491

Cause
=====

The clock wires differ. The ECO's extraction gave the launch reference's clock
wires 68 ps where sign-off's gave 112 ps, and the capture clock's 88 ps where
sign-off's gave 146 ps: about 40% less wire delay, with much the same cell
delays. The capture clock path to ``beat_pixels[9]`` runs through more wire
than the reference register's, so the ECO's required time fell 46 ps and its
arrival only 26 ps, and the path read 20 ps kinder. Both sessions use the same
rules file and the same 0.88 scaling of capacitance, but the ECO extracted with
the layout tool's own engine and sign-off with OpenROAD's. On the trunk net
``clock_trunk8222``, for example, the layout tool's extraction gave 12
resistors summing to 425 ohm and 0.111 pF, and sign-off's 13 resistors, among
them the 20-ohm via cuts, summing to 637 ohm and 0.106 pF.

The reference register of the port budgets also differs. Sign-off chooses it
in each corner's session at that corner's mean, while the ECO chooses one
register for both corners. With the extractions made equal (last column) that
choice moves the arrival by 0.4 ps, so it is not the cause. The ECO's session
read the worst path 0.5 ps harsher than sign-off then, and every other kind of
path within 0.2 ps. The memory inputs' 8 to 10 ps and the register paths' 3 to
13 ps came from the same extraction, and the ECO's extra 15 ps of hold
allowance on the memories' clock pins had been making up for it.

Fix
===

Commit ``ea4f9f2`` has the ECO write the routed DEF and extract it in an
OpenROAD session of its own with the kit's rules (``flow/extract.tcl``), and
read the SPEF into the layout session with the capacitance scaled for each
corner as before. The memories' extra hold allowance is taken out. The hold
repair keeps its aim of 15 ps past the 50 ps target. The nets that the repair
changes are timed on estimated wires until the next pass routes and extracts
them, and the trial's first pass shows how much that takes. It aimed at
+0.065 ns and read +0.055 ns once its nets were routed, and its second pass
ended at +0.066 ns. The margin is not raised.

Trial on release 1.6's detailed route
=====================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (run 030)
     - Changed ECO (this run)
   * - ECO, fast corner hold, end of the second pass
     - +0.070 ns
     - +0.066 ns
   * - Sign-off hold, worst over the modes
     - **+0.0496 ns**
     - **+0.0654 ns**
   * - Sign-off setup, worst over the modes
     - +0.212 ns
     - +0.220 ns
   * - ECO, slow corner setup, end
     - +0.247 ns
     - +0.211 ns
   * - Cells added by the ECO
     - 114
     - 109 (104 first pass, 5 second)
   * - Cells resized by the ECO
     - 138
     - 85
   * - Nets with new connections or wires
     - 567
     - 418

On the changed layout the 30 paths that sign-off ranks worst (now mostly
register to memory input) are within -0.1 to +0.4 ps of sign-off in the ECO's
session. The ECO's worst setup slack reads +0.211 ns against sign-off's
+0.220 ns, where it read +0.247 against +0.212 ns before. The worst hold path at sign-off is
``u_line_store.g_channel[0].high_q[14]`` into ``u_line1``'s ``A_DIN[46]``, at
+0.0654 ns in both sessions.

The ECO's cells against release 1.6's, from ``scripts/eco_compare.py`` on the
detailed route's DEF and the two final DEFs (fill left out):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells added, by master
     - Release 1.6
     - Changed ECO
   * - ``sg13g2_buf_1``
     - 73
     - 79
   * - ``sg13g2_buf_2``
     - 1
     - 0
   * - ``sg13g2_buf_4``
     - 4
     - 1
   * - ``sg13g2_dlygate4sd1_1``
     - 6
     - 6
   * - ``sg13g2_dlygate4sd2_1``
     - 26
     - 20
   * - ``sg13g2_dlygate4sd3_1``
     - 4
     - 3

64 cells were resized alike in both, and 339 nets were changed by both. The
cells themselves are listed in ``runs/031_eco_cells.csv``, written by
``scripts/eco_compare.py``.

Not checked
===========

The correlation was run in ``func_full`` only, where every mode's worst hold
path lies. The setup paths were not compared term by term.

Both scripts were seen to fail on bad input: ``scripts/hold_correlation.py``
stopped on a report with a misspelt step and on one whose uncertainty was
changed so that the terms no longer give the slack, and
``scripts/eco_compare.py`` stopped on a DEF cut off before its nets.
