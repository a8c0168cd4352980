####################################################################
Run 032: release 1.7, the ECO timed on sign-off's extraction
####################################################################

Release 1.7 is release 1.6's layout through the detailed route with the ECO
timed on the same extraction as sign-off (run 031). Its function, pins,
outline, floorplan, clock tree and ID (0x444D5303) are release 1.6's. The
sign-off configuration now holds the grade's margins as goals: setup at least
+0.10 ns and hold at least +0.05 ns, worst over the modes and corners. This
run builds and signs off commit ``f45d152`` from one clean checkout: it is
release 1.7.

Commands
========

Commit ``f45d152``, cloned beside the locked files into a new folder, with
``build/`` a link to an empty folder and ``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Command
     - Wall time
     - Verdict
   * - ``signoff lock``
     - under 1 s
     - LOCK PASS, 0 of 3 locked files missing or changed; the open-items
       list is empty
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 65 min 2 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6; not applicable: frozen,
       rebuilt, levels, faults, record); every own check passed, and the bad
       tree copies each failed their check; make exit status 0
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 15 min 10 s
     - SIGNOFF PASS, 30 passed, record 21 of 21, lock 3 of 3

``make signoff`` built the layout from synthesis to the final stage, ran the
whole sign-off, the own checks, the tests of the bad tree copies, the scan, X
and BIST checks on the final netlist and the hand-off views. ``--record``
wrote ``runs/signoff.csv``. The ``--release`` run used the same build. After
it, ``make clock-power memory-power integration-figures
LAYOUT_COMMIT=f45d152``, ``make paths``, ``make paths-record
PATHS_RECORD=runs/032_paths.rst``, ``make picture`` and ``make
hold-correlation`` wrote the power tables, the integration figures, the worst
paths, the pictures and the correlation from this build, in the same checkout.

Layout
======

The comments of many scripts changed since release 1.6, and the stamps redo
every stage whose inputs changed in content. Every stage up to the detailed
route came out byte for byte as release 1.6's, built from ``4921179`` on the
same machine (run 031), whose final DEF equals run 030's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Release 1.6 (sha256)
     - Release 1.7 (sha256)
   * - synthesized netlist
     - ``b540c3adee8cc565``
     - ``b540c3adee8cc565``
   * - floorplan DEF
     - ``4b5ad6224bb2e90f``
     - ``4b5ad6224bb2e90f``
   * - placed DEF, netlist
     - ``71ff7adc6a2c6681``, ``7c677c6ef1710526``
     - ``71ff7adc6a2c6681``, ``7c677c6ef1710526``
   * - clock tree DEF, netlist
     - ``c1f0a45521521e66``, ``650437e4d1ac7b7e``
     - ``c1f0a45521521e66``, ``650437e4d1ac7b7e``
   * - detailed route DEF, netlist
     - ``a4de9cf0bf4dde64``, ``3639771a48ced91c``
     - ``a4de9cf0bf4dde64``, ``3639771a48ced91c``
   * - final DEF, netlist
     - ``31f5fc05127ac48e``, run 030
     - ``61030c66fffab225``, ``09b83b60e8591b9d``

The final DEF equals the trial's of run 031. The ECO added 109 cells (108 hold
buffers and delay cells, one repair buffer) where release 1.6's added 114,
resized 85 where 1.6's resized 138, and routed 418 nets again where 1.6's
routed 567 (run 031 lists them).

Figures
=======

Release 1.6's figures come from run 030 and release 1.7's from this run's
record run (sign-off and own checks), at 7.692 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - Figure
     - Release 1.6 (run 030)
     - Release 1.7 (this run)
     - Cause where it moved
   * - Sign-off verdict, record run / release bars
     - SIGNOFF PASS, 29 / 30 checks (no goals on the margins)
     - SIGNOFF PASS, 29 / 30 checks, goals 6 of 6
     - the margins are goals now
   * - Hold, fast corner, ``func_full`` / ``func_binned`` / ``scan_shift``
     - **+0.0496** / +0.0496 / +0.0496 ns, under the +0.05 ns target
     - **+0.0654** / +0.0654 / +0.0660 ns
     - the ECO pads on sign-off's extraction
   * - Worst hold path
     - ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]``
     - ``u_line_store.g_channel[0].high_q[14]`` to ``u_line1``'s
       ``A_DIN[46]``
     - the input port paths now reach the ECO's aim too
   * - Setup, functional, slow corner
     - +0.212 ns
     - +0.220 ns
     - the ECO's sizing sees sign-off's slack
   * - Setup, scan shift
     - +3.379 ns
     - +3.379 ns
     -
   * - Hold buffers, clock stage and ECO
     - 700 (587 + 113)
     - 695 (587 + 108)
     -
   * - Clock power, sign-off's clock figure
     - 10.462 mW
     - 10.459 mW
     - the tree is release 1.6's
   * - Insertion, slow corner, ``clk_pix`` / ``clk_cfg``
     - 2.140 / 0.942 ns
     - 2.140 / 0.942 ns
     -
   * - Skew over every sink, ``clk_pix`` / ``clk_cfg``
     - 0.553 / 0.127 ns
     - 0.553 / 0.127 ns
     -
   * - Register skew, sign-off
     - 0.327 ns
     - 0.329 ns
     -
   * - Clock slew: registers (typical) / every tree pin (slow)
     - 125 / 190.9 ps
     - 124.8 / 191.3 ps
     -
   * - Mean register arrival, ``clk_pix``, slow
     - 1.861 ns
     - 1.861 ns
     -
   * - Full-load power, typical
     - 76.65 mW
     - 76.64 mW
     -
   * - IR drop; worst strap
     - 1.14%; 48.9%
     - 1.14%; 48.9%
     -
   * - Blanking / binned share; gated flops
     - 5.5% / 32.4%; 97.4%
     - 5.5% / 32.4%; 97.4%
     -
   * - Utilization
     - 53.87%
     - 53.85%
     - fewer resized cells
   * - Spare reach
     - 268.5 um
     - 268.5 um
     -
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     -
   * - Equivalence (sign-off equiv and rtl)
     - pass, 6,081 registers
     - pass, 6,081 registers
     -
   * - Coverage; mutants
     - 717/717, 273/273; 28/30, 19/20
     - 717/717, 273/273; 28/30, 19/20
     -
   * - Scan shift, X, BIST checks; ID
     - pass; 0x444D5303
     - pass; 0x444D5303
     -
   * - Pin order; outline
     - equal to ``doc/pin_order.csv``; 2,239.84 x 1,729.66 um
     - equal; equal
     -
   * - LEF pins against release 1.6's
     -
     - 206 equal in direction, use, layer and shapes; 194 byte for byte;
       antenna figures of 12 ``s_axis_tdata`` pins differ
     - the ECO resized other port input cells (below)

The LEF pins
============

The hand-off abstract of release 1.6 was written again from its rebuilt final
layout and compared pin by pin. Twelve pins, all ``s_axis_tdata``, differ in
their antenna figures, and only there. Each of their nets runs from the port
to a delay cell that the hold repair may resize, and release 1.7's ECO resized
a different set of those cells than release 1.6's. For example ``input52``
became ``sg13g2_dlygate4sd3_1`` and moved, so the port's wire was routed
again. A trial that held every port net and every cell on one in the ECO
(``set_dont_touch``, and then the database's own do-not-touch flag) kept those
nets as the detailed route left them. In both, eleven pins still differed, because
release 1.6's own ECO had resized cells on port nets (``input49`` from
``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd2_1``). Byte for byte equality
with release 1.6's antenna figures would need release 1.6's ECO choices, so
the trials were dropped and the release keeps the ECO of ``ea4f9f2``. Sign-off
read the first trial's layout at the same hold and setup slack (+0.0654 and
+0.220 ns).

Not checked
===========

As before: the memories' cycle time at 7.692 ns, the kit's density rules,
the inside of the memories, dynamic drop and the hand-off models at other
input slews than 0.1 ns.
