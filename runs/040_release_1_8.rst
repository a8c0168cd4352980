####################################################################
Run 040: release 1.8, both levels from one commit
####################################################################

Release 1.8 builds ``rana_dms`` and ``rana_dms_4k`` from commit ``ac393b0``.
Each level was built and signed off in a clean clone of that commit beside the
locked files, with ``build/`` a link to an empty folder and ``THREADS=8``; the
two clones ran side by side. ``signoff lock`` passed with four locked files
(both limits, the testbench and the model) and the one pending row on the
locked list. The records of both runs were committed as ``4b9bdb1`` (it
changes ``runs/signoff.csv``, ``signoff/pending`` and records only), and the
release bars ran on each build after a checkout of ``4b9bdb1``.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Command
     - Wall time
     - Verdict
   * - ``make DESIGN=rana_dms signoff-level SIGNOFF_FLAGS=--record``
     - 65 min 40 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6; not applicable: frozen,
       rebuilt, levels, faults, record); every own check passed, the bad tree
       copies each failed their check, the scan, X and BIST checks passed on
       the final netlist, the hand-off views were built and read back; make
       exit status 0
   * - ``make DESIGN=rana_dms_4k signoff-level SIGNOFF_FLAGS=--record``
     - 74 min 28 s
     - SIGNOFF PASS, 29 passed (goals 6 of 6: setup, hold, die area and the
       configuration's others); every own check passed but the clock power
       bound; the bad tree copies, the netlist checks and the hand-off as for
       ``rana_dms``; make exit status 2, on the clock power bound alone
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 14 min 6 s
     - SIGNOFF PASS, 30 passed (record included)
   * - ``signoff run signoff/rana_dms_4k.toml -j 8 --release``
     - 19 min 11 s
     - SIGNOFF PASS, 30 passed (record included)

After the release bars, on the same builds: ``make clock-power
memory-power``, ``make power-check`` again (the release run extracts the
layout again, and the integration figures hold the power check to the newer
extraction), ``make integration-figures LAYOUT_COMMIT=ac393b0``, ``make paths
paths-record``, ``make picture`` and ``make hold-correlation``; on
``rana_dms_4k`` also ``make power-kinds`` and ``make clock-classes`` against
release 1.7's build.

The release candidate
=====================

The first candidate, ``f62a149``, passed the whole sign-off on both levels,
but the own gating check failed on ``rana_dms_4k``:

::

  check: FAIL  172 clock gates of the layout, 101 of them clones, each a copy of an RTL gate: its cell, enable source, scan_en and clock port (4 faults)
  check:       u_core.u_line_store.g_channel\[0\].u_request_gate.u_gate_clone1/GATE comes from remap12221/Y through 1 inverters, u_core.u_line_store.g_channel\[0\].u_request_gate.u_gate/GATE from _26143_/X through 0

The clock stage's setup repair had rebuilt the enables of the request gates
of channels 0 and 3 for their farther clones (a ``nor2`` and an inverter beside
the ``or3`` that drives the gate). The function is the same, and the sign-off
equivalence passed, but a clone is to be a copy of its gate with its enable on
the gate's net. ``ac393b0`` holds the 102 enable nets from their sources to
the gates and clones in the derivative's clock stage; repair then sizes their
buffers only. The candidate's clock power was 10.684 mW and its binned share
34.2%; the candidate's ``rana_dms`` was the release's byte for byte.

Figures
=======

The release notes give every figure against its limit. By level:

``rana_dms``: its final layout equals run 035's byte for byte (final DEF sha256
``cc1f40e8f25f``), so every figure is run 035's: setup +0.308 ns, hold
+0.0659 ns, clock power 10.604 mW, insertion 2.008 ns, skew 0.489 ns, clock slew
119.9 ps at the registers (typical) and 187.0 ps at every tree pin (slow),
utilization 53.89%, 677 hold buffers, IR drop 1.11%, blanking 5.4% and binned
32.4%. Its rows of ``runs/signoff.csv`` are unchanged.

``rana_dms_4k``, against the first full pass (run 034):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Run 034
     - Run 040
   * - Setup / hold
     - +0.10 / +0.05 ns
     - +0.277 / +0.0657 ns
     - +0.285 / +0.0653 ns
   * - Clock power, full load
     - 10.0 mW
     - 11.463 mW
     - **10.679 mW**
   * - Clock slew, every tree pin, slow
     - 0.2 ns
     - **226.8 ps** (7 pins over)
     - 183.5 ps (``clock_shared9284/A``)
   * - Clock slew at the registers, typical
     - 150 ps
     - 116.7 ps
     - 111.9 ps
   * - Insertion / skew over every sink
     - 3.0 / 0.6 ns
     - 2.444 / 0.525 ns
     - 2.757 / 0.481 ns
   * - Gates and clones; arrival balance cells
     -
     - 215; 399
     - 166; 234
   * - Blanking / binned
     - 15% / 35%
     - 6.7% / 34.9%
     - 5.8% / 34.2%
   * - Hold buffers (clock stage and ECO)
     - 1,000
     - 899
     - 990 (860 + 130)
   * - Utilization; cell area
     - 52% to 54%
     - 53.10%; 722,244 um2
     - 53.05%; 719,219 um2
   * - IR drop; worst strap
     - 1.6%; DC limits
     - 1.115%; 48.5%
     - 1.124%; 48.1%
   * - Full-load power; memories (estimate)
     -
     - 78.1; 15.9 mW
     - 77.2; 15.9 mW

The insertion grows by 0.31 ns with the fifth trunk buffer and the west
branch's longer spokes (run 037). The hold buffers rise by 91, to 10 under
the bound: a weakness of this layout, since a later change that moves the
registers' arrivals could pass it.

Power by kind
=============

``040_power_kinds.rst`` splits the own power check's three runs on
``rana_dms_4k``'s release layout by kind (``make power-kinds``, 15 min 28 s;
the kinds add up to the power check's totals within 0.0002%):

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
     - 10.679
     - 2.810
     - 5.151
     - 0.482
     - 8.53
   * - Registers
     - 30.944
     - 0.668
     - 9.551
     - 0.309
     - 15.81
   * - Logic
     - 17.134
     - 0.004
     - 5.427
     - 0.317
     - 8.98
   * - Memory interface
     - 1.644
     - 0.001
     - 0.499
     - 0.303
     - 0.83
   * - Standard cells
     - 60.401
     - 3.483
     - 20.628
     - 0.342
     - 34.15

Against run 034 the clock tree's binned power fell by 0.731 mW and its full
load by 0.785 mW, so its points of the share fell from 9.59 to 8.53 and the
share from 34.95% to 34.15%, within the planned 34.5%. The clock tree is still
the only kind above the share.

``040_clock_classes.rst`` sets the release's routed classes beside release
1.7's scaled to 118 MHz (``make clock-classes``). The gap is +1.185 mW, against
+1.970 mW on the first full pass. By group, each with its wire: group drivers
+0.464 mW (wire +0.334 mW, the nets of groups over 800 um), leaves +0.420 mW,
shared tree and west branch +0.273 mW, trunk +0.058 mW; the balance and delay
cells (+0.028 mW), the clones (-0.026 mW) and the tips are now at release
1.7's level. What is left is mostly in the gated classes (binned rate about
0.30), where a cut alone raises the binned share.


Seen and left alone
===================

- ``rana_dms_4k``'s clock power stays over its bound; runs 036 to 039 and the
  specification's section on the derivative's closure give why.
- The integration figures' check that the own power check is newer than
  sign-off's extraction compares file times, so the power check was run again
  after the release bars re-extracted the same layout, rather than the check
  being relaxed.
