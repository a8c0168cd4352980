####################################################################
Run 041: release 1.9, the port faults of release 1.8 mended
####################################################################

Release 1.9 builds both levels from commit ``880cf2e``: release 1.8's function
with three faults at the ports mended (design review, PF-1 to PF-7). Each
level was built and signed off in a clean clone beside the locked files, with
``build/`` a link to an empty folder and ``THREADS=8``, the two clones side by
side. ``signoff lock`` passed with three locked files and the one pending row
on the locked list.

The first layout
================

The first mend, ``142cef7``, put row 0 word 0 back into the tagger's word
register on a drop. Both levels passed sign-off in their record runs, and
``rana_dms`` passed the release bars (13 min 10 s), but each missed an own
target:

::

  compare: FAIL slow_1p08V_125C setup s_axis_tuser clk_pix: model slack 5.97754 against flat 5.98797, -10.4 ps
  compare: FAIL slow_1p08V_125C setup s_axis_tvalid clk_pix: model slack 6.00634 against flat 6.02039, -14.1 ps
  compare: FAIL typ_1p20V_25C setup s_axis_tvalid clk_pix: model slack 6.64603 against flat 6.65675, -10.7 ps
  clock power: FAIL  sign-off clock figure 11.3352 mW against the bound of 10.0 mW at full load

* ``rana_dms``'s hand-off model read the pixel input's setup up to 14.1 ps
  tighter than the flat layout, against the check's 10 ps. The port's worst
  path ran from the stream checks into the select of the word register's
  3:1 multiplexer, over 32 flops, with a net of 0.93 ns slew (flat slack
  6.020 ns). The flat slack follows the input slew linearly between the
  model's index points, and setting the other inputs' slews to 0 or 0.5 ns
  moved it by under 3 ps, so neither interpolation nor the other ports
  account for the difference.
* ``rana_dms_4k``'s placement set the two lanes the other way round from
  release 1.8 (lane 0 east). Its clock stage took 186 gates and clones for
  166, 930 leaves for 877 and 989 hold buffers, 1,134 with the ECO's, over
  the bound of 1,000, and its clock power rose to 11.335 mW.

``9dcf165`` takes the first group of a frame's classes from the tagger's copy
of the word instead, by a select from the frame timer's counters, so no port
reaches it. A trial of ``rana_dms`` (flow and hand-off views) passed the model
check at every corner, its largest setup difference 4.74 ps (``s_axis_tuser``,
slow). The derivative's global route then left one gcell one Metal2 track
short, at the mouth of the gap between the north band's pairs (1821.8,
1356.3 um; capacity 15, usage 16), where release 1.8's route left six free
tracks on each of Metal2 and Metal4 and 142cef7's five: nets from the channel of memories 2 and 3 to the west column crossed the band
on Metal5 and dropped through the gap. Two changes were tried and not taken:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Global route
   * - Routing capacity of the pair gaps changed on Metal2 and Metal4
     - 9 gcells short (capacity cut to 2), or no change
   * - Metal3 reserve 0.15 for 0.2
     - 2 gcells short, one at the same gap

Parting the lanes
=================

The two lanes are alike, so the wire-length placement stacks them on one spot
(both at x 1,554 um in the trial) and the spreading parts them on small
differences. ``413d1a6`` moves each lane's cells apart after the wire-length
placement, until the lanes' middles stand 1,000 um apart with lane 0 west,
and spreads from there. The derivative's layouts, each run to the final
layout or to a failed global route:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Trial
     - Gates and clones
     - Hold buffers, clock stage
     - Global route
     - Lanes
   * - ``142cef7``, placed as before
     - 186
     - 989
     - clean
     - lane 0 east
   * - ``142cef7``, the two placement steps without parting
     - 188
     - 747
     - 1 gcell short (the same gap)
     - lane 0 east
   * - ``142cef7``, lanes parted
     - 155
     - 763 (880 with the ECO's)
     - clean
     - lane 0 east
   * - ``9dcf165``'s RTL, lanes parted
     - 161
     - 609
     - clean
     - lane 0 west

``880cf2e`` is ``9dcf165``'s RTL with the parted lanes. ``rana_dms`` has no
parting; its final DEF at ``880cf2e`` equals that of the ``9dcf165`` trial
byte for byte (sha256 ``eb78d862f86b``).

The release
===========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Command
     - Wall time
     - Verdict
   * - ``make DESIGN=rana_dms signoff-level SIGNOFF_FLAGS=--record``
     - 66 min 1 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6; not applicable: frozen,
       rebuilt, levels, faults, record); every own check passed, the hand-off
       model within 4.74 ps of the flat layout at every corner; the bad tree
       copies each failed their check; make exit status 0
   * - ``make DESIGN=rana_dms_4k signoff-level SIGNOFF_FLAGS=--record``
     - 73 min 29 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6); every own check passed but the
       clock power bound; make exit status 2, on that bound alone
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 13 min 44 s
     - SIGNOFF PASS, 30 passed (record included)
   * - ``signoff run signoff/rana_dms_4k.toml -j 8 --release``
     - 16 min 29 s
     - SIGNOFF PASS, 30 passed (record included)

The records were committed as ``6dcb796``. It holds ``fc3fcea``, a comment
of the derivative's regions file, so after a checkout of ``6dcb796`` the
derivative's flow ran again to the final layout before the release bars: its
final DEF came out byte for byte the same (sha256 ``788768412b9b``).
``rana_dms``'s inputs are unchanged. After the release bars, on the same
builds: ``make power-check`` again, ``make clock-power memory-power``,
``make integration-figures LAYOUT_COMMIT=880cf2e`` (on ``rana_dms_4k``
``LAYOUT_COMMIT=6dcb796``, since the script holds the final stage to the
commit's files and that stage ran again at ``6dcb796``), ``make paths
paths-record``, ``make picture`` and ``make hold-correlation``; on
``rana_dms_4k`` also ``make power-kinds``. The hold correlation is in
``041_hold_correlation.rst`` and the worst paths of each mode in
``041_paths_rana_dms.rst`` and ``041_paths_rana_dms_4k.rst``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rana_dms``, run 040
     - ``rana_dms``, run 041
     - ``rana_dms_4k``, run 040
     - ``rana_dms_4k``, run 041
   * - Setup / hold (ns)
     - +0.308 / +0.0659
     - +0.301 / +0.0655
     - +0.285 / +0.0653
     - +0.320 / +0.0657
   * - Clock power, full load (mW)
     - 10.604
     - 10.202
     - 10.679
     - **10.401**
   * - Gates and clones
     - not read
     - 184
     - 166
     - 161
   * - Hold buffers (clock stage and ECO)
     - 677
     - 878
     - 990
     - 722
   * - Insertion / skew (ns)
     - 2.008 / 0.489
     - 2.036 / 0.543
     - 2.757 / 0.481
     - 2.539 / 0.477
   * - Clock slew, registers typical / tree pins slow (ps)
     - 119.9 / 187.0
     - 120.6 / 187.8
     - 111.9 / 183.5
     - 108.9 / 176.9
   * - Blanking / binned (%)
     - 5.4 / 32.4
     - 5.4 / 32.4
     - 5.8 / 34.2
     - 5.4 / 33.9
   * - Utilization (%)
     - 53.89
     - 53.92
     - 53.05
     - 53.04
   * - IR drop; worst strap (%)
     - 1.11; 55.0
     - 1.14; 52.0
     - 1.12; 48.1
     - 1.13; 58.1
   * - Synthesized cells
     - 31,301
     - 31,447
     - 31,330
     - 31,613
   * - Full-load power; memories, estimate (mW)
     - 76.6; 13.3
     - 76.6; 13.3
     - 77.2; 15.9
     - 76.3; 15.9

``rana_dms``'s hold buffers rise by 201, to 122 under the bound, with its new
placement of the same plan. The derivative's fall by 268 with the parted
lanes.

Power by kind
=============

``041_power_kinds.rst`` splits the own power check's three runs on
``rana_dms_4k``'s release layout by kind (``make power-kinds``; the kinds add
up to the power check's totals). The clock tree stays the only kind above the
binned share:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Kind
     - Full load (mW)
     - Blanking (mW)
     - Binned (mW)
     - Binned to full
     - Points of the binned share
   * - Clock tree
     - 10.402
     - 2.558
     - 4.896
     - 0.471
     - 8.23
   * - Registers
     - 31.023
     - 0.669
     - 9.588
     - 0.309
     - 16.11
   * - Logic
     - 16.382
     - 0.004
     - 5.176
     - 0.316
     - 8.70
   * - Memory interface
     - 1.709
     - 0.001
     - 0.517
     - 0.303
     - 0.87
   * - Standard cells
     - 59.516
     - 3.231
     - 20.176
     - 0.339
     - 33.90

Against release 1.8 (run 040) the clock tree's points of the share fall from
8.53 to 8.23 and the share from 34.15% to 33.90%.

The bench and the mutants
=========================

Every run of the bench passes at both levels; coverage is 100% of 729 lines
and 277 branches. The mutants reach 28 of 30 and 19 of 20 on ``rana_dms``
(survivors 11 and 23, control 106, as in release 1.8) and 29 of 30 and 19 of
20 on ``rana_dms_4k``. The derivative's survivor 24 holds the active bank at
0 in the bank choice of the BIST's capture of row 0 word 0: after a passing
BIST both banks' word 0 is 0, and only a failing map memory could tell the
banks apart there, which the bench cannot make. Control 98 is release 1.8's.

What was not checked
====================

The memories' cycle time, the kit's density rules, the inside of the
memories, dynamic drop, and the hand-off models at other input slews than
0.1 ns, as in release 1.8. The map write of PF-6 stays as in release 1.8
(design review, PF-6); the bench has no test of it.
