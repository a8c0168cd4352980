####################################################################
Run 042: release 1.10, an access that meets the set after a pixel reset
####################################################################

Release 1.10 builds both levels from commit ``25c9548``: release 1.9's
function with the last fault at the ports mended (design review, PF-6), and
an ECO step that keeps the hand-off model within its check (PF-8). Each
level was built and signed off in a clean clone beside the locked files, with
``build/`` a link to an empty folder and ``THREADS=8``, the two clones side by
side. ``signoff lock`` passed with three locked files and the one pending row
on the locked list.

The fault and the first mend
============================

An access that needs the pixel domain went ahead of the set that the
configuration half sends after a pixel reset in two cases: taken in the first
``clk_cfg`` cycle in which the pixel domain is seen out of reset, and taken at
the third to fifth edge after ``rst_cfg_n`` rises when the pixel domain also
needs its set. The tests of both (``333f650``, tightened in ``ccd8287``) fail
on release 1.9's RTL at both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - ``+test=resets``, failing checks
     - ``+test=bist``, failing checks
   * - ``880cf2e`` (release 1.9)
     - 16 (``rana_dms``), 17 (``rana_dms_4k``)
     - 48
   * - ``5d18f40`` (first mend)
     - 0
     - 36
   * - ``78ad5ad`` (release 1.10)
     - 0
     - 0

The counts are from runs with the bench's stop raised (``+fail_limit=1000``);
in the sign-off bench each failing run stops at its first failure.

The first mend, ``5d18f40``, held every such access while the pixel domain was
seen out of reset and not yet settled for a cycle. Both tests of 333f650
passed, and ``rana_dms``'s layout of it passed sign-off in a trial. An
acknowledge sweep of its RTL then found the port's bound of 25 ``clk_cfg``
cycles (interface document, Register port) broken after both resets: an
access requested right after ``rst_cfg_n`` rises waited through the status
read and then behind the whole set.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst acknowledge, ``clk_cfg`` cycles
     - ``880cf2e``
     - ``5d18f40``
     - ``78ad5ad``
   * - Zero crossing delay, 118 MHz (both levels)
     - 22
     - 26
     - 21
   * - Zero crossing delay, 130 MHz (``rana_dms``)
     - 20
     - 25
     - 20
   * - Every crossing delayed up to one pixel period, 118 MHz
     - 25
     - 29
     - 24
   * - Same, 130 MHz
     - 23
     - 27
     - 22

Each column is the same sweep: 200 phases of ``clk_pix`` against ``clk_cfg``
at zero delay for each level and clock, the seven lists of crossing delays
(1,004 runs), 520 runs over the gap between the two reset releases, and the
runs with coinciding edges; 2,280 runs for ``78ad5ad``, with no check failure
and its assertion on the set never firing. The record and the layout runs of
``5d18f40`` were stopped.

``78ad5ad`` starts the set in the cycle in which its need is seen, ahead of any
host access, holds an access only while the pixel status is unread after
``rst_cfg_n`` (the third and fourth edges), and refuses it with the error bit
at the fifth edge if the set starts there. After ``rst_cfg_n`` alone it is
carried out from the fifth edge. The interface document states the fifth
edge and the refusal (Requests that meet, row "Access right after
``rst_cfg_n`` rises").

The hand-off model
==================

The record runs of ``e9722e2`` (``78ad5ad``'s RTL) passed sign-off on both
levels, and ``rana_dms_4k`` passed every own check but its clock power, as in
release 1.9. ``rana_dms``'s hand-off model check failed at the slow corner:

::

  compare: FAIL slow_1p08V_125C setup s_axis_tvalid clk_pix: model slack 6.06771 against flat 6.07995, -12.2 ps

The port's worst path ran into the map store's bank address register
through an ``sg13g2_a221oi_1`` driving 0.044 pF at 0.93 ns of slew, the same
slew as the path of PF-7. The final database timed with the model's own
constraints gave the flat slack (6.07995 ns), so the difference lies in the
model's arcs. Of the model's 206 timed setup arcs at that corner, 14 read
more than 2 ps tighter than the flat layout and one more than 8 ps. Of the nets on the input ports' four worst setup
paths each, 14 were over 0.5 ns at the slow corner. ``ebece8d`` buffers such
nets at their driver in the ECO, after ``repair_design``; a trial on
``e9722e2``'s routed layouts gave:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - ECO
     - Hand-off model against the flat layout, largest setup difference
   * - ``rana_dms``
     - 14 nets buffered, then 6 in the second pass; 70 cells added, 358 nets
       routed again
     - -7.56, -8.36, -7.15 ps (slow, typical, fast; ``cfg_addr[1]``), from
       -12.24 ps (``s_axis_tvalid``)
   * - ``rana_dms_4k``
     - 17 nets buffered, then 1, one held net left; 98 cells added, 363 nets
       routed again
     - -7.62, -6.26, -5.56 ps

The first trial stopped on a net held against changes (RSZ-3003), which the
step now leaves.

The release
===========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Command
     - Wall time
     - Verdict
   * - ``make DESIGN=rana_dms signoff-level SIGNOFF_FLAGS=--record``
     - 61 min 32 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6; not applicable: frozen,
       rebuilt, levels, faults, record); every own check passed, the hand-off
       model within 8.36 ps of the flat layout at every corner; the bad tree
       copies each failed their check; make exit status 0
   * - ``make DESIGN=rana_dms_4k signoff-level SIGNOFF_FLAGS=--record``
     - 70 min 10 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6); every own check passed but the
       clock power bound (10.630 mW); the hand-off model within 7.62 ps; make
       exit status 2, on that bound alone
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 13 min 30 s
     - SIGNOFF PASS, 30 passed (record included)
   * - ``signoff run signoff/rana_dms_4k.toml -j 8 --release``
     - 16 min 3 s
     - SIGNOFF PASS, 30 passed (record included)

The records were committed as ``18a951e``, with the derivative's pending row
at the new figure. After a checkout of it each level's flow ran again to the
final layout, which came out byte for byte the same (final DEF sha256
``d4351375f562`` and ``4a84c81d0ea2``). After the release bars, on the same
builds: ``make power-check``, ``make clock-power memory-power``, ``make
integration-figures LAYOUT_COMMIT=25c9548``, ``make paths paths-record``,
``make picture`` and ``make hold-correlation``; on ``rana_dms_4k`` also
``make power-kinds``. The worst paths of each mode are in
``042_paths_rana_dms.rst`` and ``042_paths_rana_dms_4k.rst``. The ECO's hold
against sign-off's, over the worst paths of the correlation: -0.1 to +0.4 ps
on ``rana_dms`` and 0.0 to +0.3 ps on ``rana_dms_4k``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rana_dms``, run 041
     - ``rana_dms``, run 042
     - ``rana_dms_4k``, run 041
     - ``rana_dms_4k``, run 042
   * - Setup / hold (ns)
     - +0.301 / +0.0655
     - +0.285 / +0.0659
     - +0.320 / +0.0657
     - +0.358 / +0.0658
   * - Clock power, full load (mW)
     - 10.202
     - 10.575
     - 10.401
     - **10.630**
   * - Gates and clones
     - 184
     - 177
     - 161
     - 168
   * - Hold buffers (clock stage and ECO)
     - 878
     - 810
     - 722
     - 721
   * - Insertion / skew (ns)
     - 2.036 / 0.543
     - 2.055 / 0.494
     - 2.539 / 0.477
     - 2.512 / 0.577
   * - Clock slew, registers typical / tree pins slow (ps)
     - 120.6 / 187.8
     - 119.1 / 184.3
     - 108.9 / 176.9
     - 111.8 / 182.8
   * - Blanking / binned (%)
     - 5.4 / 32.4
     - 5.6 / 32.7
     - 5.4 / 33.9
     - 5.7 / 34.3
   * - Utilization (%)
     - 53.92
     - 54.00
     - 53.04
     - 53.00
   * - IR drop; worst strap (%)
     - 1.14; 52.0
     - 1.11; 57.7
     - 1.13; 58.1
     - 1.11; 49.8
   * - Synthesized cells
     - 31,447
     - 31,505
     - 31,613
     - 31,600
   * - Full-load power; memories, estimate (mW)
     - 76.6; 13.3
     - 76.8; 13.3
     - 76.3; 15.9
     - 76.6; 15.9
   * - Hand-off model, largest setup difference (ps)
     - 4.74
     - 8.36
     - 6.95
     - 7.62

Each level's placement is new, since the netlist changed. ``rana_dms``'s
utilization sits at its own bound's top, 54.00%, with the 76 cells that the
ECO adds; the derivative's clock power rises by 0.229 mW with 7 more gates
and clones, and stays the one open row.

The bench and the mutants
=========================

Every run of the bench passes at both levels; coverage is 100% of 727 lines
and 276 branches. The mutants reach 28 of 30 and 19 of 20 on ``rana_dms``
(survivors 11 and 23, control 107, the same fault as release 1.9's control
106) and 29 of 30 and 19 of 20 on ``rana_dms_4k`` (survivor 24 and control 98,
as in release 1.9).

The tests of PF-6 leave these weaknesses, listed here and not mended:

* After both resets, a MAP write or APPLY carried out at the sixth or seventh
  edge reads ``STATUS.configured`` at 1 in time on an RTL that lets it go
  ahead of the set as well, so "behind that set" is seen only through the
  BIST start; and no RTL tried moved a MAP write to the wrong bank there.
* The interface document does not pin the edge at which ``STATUS.pix_reset``
  first reads 0 after ``rst_pix_n`` rises: both release 1.9's RTL and this one
  carry out an access taken at the second edge after the rise even when the
  pixel domain's own release comes up to 1.3 ns after the first. The bench
  checks refusal only at the first two edges.
* The bound on a refused access is only the port's 25 cycles.

What was not checked
====================

The memories' cycle time, the kit's density rules, the inside of the
memories, dynamic drop, and the hand-off models at other input slews than
0.1 ns, as in release 1.9. The acknowledge sweep ran on the RTL only, with
crossing delays modelled in copies of three files, not on the netlist.
