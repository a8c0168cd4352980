####################################################################
Run 027: release 1.5, the idle interrupt and revision 0x03 in metal
####################################################################

Release 1.5 is release 1.4's layout with the idle interrupt and revision 0x03
made in metal alone (specification, section "Metal-only change: idle
interrupt and revision 0x03 (release 1.5)"; trial: run 026). This run builds
and signs off both from one clean checkout: release 1.4's layout from the
frozen design and flow, and the change on it.

Commands
========

Commit ``25e62a7``, cloned beside the locked files into a new folder, with
``build/`` a link to an empty folder and ``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Command
     - Wall time
     - Verdict
   * - ``signoff lock``
     - under 1 s
     - LOCK PASS, 0 of 3 locked files missing or changed
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 77 min 37 s
     - ``rana_dms``: SIGNOFF PASS, 29 passed (not applicable: frozen,
       rebuilt, levels, faults, record). ``rana_dms_eco``: SIGNOFF PASS, 30
       passed (not applicable: rebuilt, levels, faults, record). make exit
       status 2, on the clock power bound alone, in both
   * - ``signoff run signoff/rana_dms.toml -j 8 --release``
     - 10 min 24 s
     - SIGNOFF PASS, 30 passed, record 21 of 21, lock 3 of 3
   * - ``signoff run signoff/rana_dms_eco.toml -j 8 --release``
     - 12 min 38 s
     - SIGNOFF PASS, 31 passed, record 21 of 21, lock 2 of 2, frozen 11 of
       11

``make signoff`` built release 1.4's layout (synthesis to the final stage),
the change's patched copy and its synthesis, and the change's three stages,
then ran ``signoff-base`` and ``signoff-eco``, each with its own checks and
hand-off views. ``--record`` wrote the ``rana_dms_eco`` rows of
``runs/signoff.csv`` (19 figures) and left its ``rana_dms`` rows as they were.
The ``--release`` runs used the same build.

After the release runs, the own power check, the clock and memory power
tables, the integration figures, the worst paths and the pictures were written
from the change's layout and its release run (``make power-check clock-power
memory-power integration-figures paths eco-picture`` with the change's layout,
sign-off folder and table, ``LAYOUT_COMMIT=25e62a7``), in the same checkout
brought to ``5d7cdef`` and, for the integration figures, ``1d51f13``. Those two
commits mend report scripts only: the power tables' header named the base's
DEF (the change's run reads two DEFs), and the integration figures stopped on
chain 7 with a taken flop on it. The layout stages and the checks that judged
the release are ``25e62a7``'s. ``doc/clock_power.rst``, ``doc/memory_power.rst``
and ``doc/integration_figures.rst`` now give release 1.5.

Layouts
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - sha256
     - Equal to
   * - Release 1.4, final DEF
     - ``3f5bcc93a6a3ddf0...``
     - run 025
   * - Release 1.4, final netlist
     - ``d1bf507cbf9744d3...``
     - run 025
   * - Release 1.5, final DEF
     - ``ab0fd37a748ef6f5...``
     - run 026 and its CI build
   * - Release 1.5, final netlist
     - ``59ebbd4928d2c94d...``
     - run 026

The frozen check of the change's configuration, against release 1.4's final
DEF: ports, base layers (every cell, its place and the fill), clock tree,
pins, pin order, outline, and the wires and vias of TopVia1, TopMetal1,
TopVia2 and TopMetal2, 0 changes each; the three moved clock sinks excepted
and each matched. ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0, the change's own goals; ``nets_rerouted`` is 42.

The change's nets and layers
============================

The stage touched 43 nets (``make eco-layout-check``, ``build/owncheck_eco/nets.txt``):
15 new (``u_cfg_regs.busy_last``, ``u_cfg_regs.idle``,
``u_cfg_regs.idle_enable`` and the 12 gate outputs ``eco_*``), and 28 old
nets whose connections changed: the three groups' tie nets, the two ungated
leaves and the IRQ_ENABLE leaf that take a flop, the held-data gate's two
leaves that lose them, four reset and scan enable nets, ``cfg_we`` and
``cfg_wdata[8]``'s input nets, the status synchronizer's bits 0, 3 and 4,
``irq_enable[3]``, the clear's two access terms, the two read decodes, the
local read select, the old next states of ``cfg_rdata[8]`` and ``cfg_irq``,
revision bit 0's net, and the open net that its tiehi left. 42 of them carry
wires; the open net has none. No other net's record differs, and nothing
outside the nets section of the DEF differs.

.. list-table:: Layers changed, own comparison of the two GDS files (top cell's shapes; vias, which the stream-out places as cells, by number)
   :header-rows: 1

   * - Layer
     - Shapes in 1.4
     - Removed
     - Added
     - Area of the difference, um2
   * - Metal2
     - 226,028
     - 320
     - 498
     - 337.7
   * - Via1
     - 149,658
     - 228
     - 243
     - (vias)
   * - Via2
     - 148,877
     - 170
     - 224
     - (vias)
   * - Metal3
     - 123,787
     - 150
     - 240
     - 407.4
   * - Via3
     - 43,350
     - 38
     - 79
     - (vias)
   * - Metal4
     - 42,618
     - 27
     - 58
     - 291.4
   * - Via4
     - 32,034
     - 13
     - 2
     - (vias)
   * - Metal5
     - 23,792
     - 8
     - 1
     - 40.2

Metal1 changes only in the vias' Via1 pads (the frozen check counts them on
Metal1), and no other layer differs. The 174,686 placed cells and the 359
cell layouts of the two GDS files are equal. ``runs/release_1_5_change.png``
draws the changed area: removed wires dim red, new ones by layer (Metal2 blue,
Metal3 green, Metal4 orange, Metal5 magenta), vias white.

Release 1.4 against release 1.5
===============================

Every figure of the two sign-off reports that differs, and its cause:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - 1.4
     - 1.5
     - Cause
   * - Setup, scan shift, slow / typical / fast
     - +3.758 / +5.346 / +6.247 ns
     - +3.511 / +5.204 / +6.165 ns
     - the crossing path from ``response_error`` to ``cfg_rdata[19]`` passes
       the a221oi (``_26470_``) whose output the clear of bit 8 now loads
       (16.3 to 26.9 fF)
   * - Setup, functional modes, slow
     - +0.218477 ns
     - +0.218476 ns
     - the same read data path; 1 fs
   * - Hold, every mode and corner
     - +0.065 ns (fast)
     - +0.065 ns (fast)
     - unchanged
   * - Clock power (typical, full load)
     - 11.2104 mW
     - 11.2115 mW
     - the two flops moved to ungated leaves now take every edge, where the
       held-data gate kept them still most of the time, and three leaves carry
       new wire
   * - Total power (typical, full load)
     - 77.058 mW
     - 77.064 mW
     - the same, and the new logic
   * - ``clk_cfg`` mean arrival at the registers, slow
     - 0.8150 ns
     - 0.8166 ns
     - the three moved clock sinks arrive at their new leaves, whose other
       sinks see the added load
   * - Registers; timed endpoints; crossings
     - 6,078; 37,849; 134
     - 6,081; 37,873; 135
     - the three flops; the new crossing is ``response_error`` into ``idle``
       through the clear, qualified by the response data, as into
       ``bist_end``
   * - Wire length; vias
     - 3,406,571 um; 340,051
     - 3,407,649 um; 340,150
     - the touched nets' new wires
   * - Synthesized cells; logic cells
     - 31,271; 30,370
     - 31,301; 30,275
     - the patched copy's synthesis, the reference of the change's
       equivalence; the layout's cells are release 1.4's
   * - Bench simulation time
     - 5.8 s
     - 6.8 s
     - the bench's new runs

Every other figure is equal: hold, skew (register skew 0.278 ns), clock
slew (135.7 ps), insertion, IR drop (1.099%), DRC (0), utilization, the
bench's throughput (260 Mpixel/s) and latency (4 lines + 11 full, + 17
binned), coverage of each copy's RTL, and mutants (28 of 30 and 19 of 20).

Own checks
==========

``make signoff-eco`` ran them on the change's layout with
``ECO_TABLE=eco/spare_use.csv`` and the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Clock (every mode)
     - PASS: ``clk_pix`` insertion 2.277 ns, skew 0.508 ns over 6,012 sinks;
       ``clk_cfg`` insertion 0.881 ns, skew 0.040 ns over 164 sinks, the
       three taken flops at 0.862, 0.869 and 0.876 ns
   * - Utilization
     - PASS, 53.80%
   * - Gating
     - PASS, 6,003 of 6,166 flops (97.4%) behind clock gates; the two flops
       on ungated leaves counted so, the enable behind IRQ_ENABLE's gate
   * - Spare
     - PASS: 44 groups, 616 cells; 15 taken cells of their kinds, their 38
       inputs driven by logic and 15 outputs loaded; 1,282 inputs of unused
       spares tied and 557 outputs open; taken flops on chain 7 and clocked
       as the table says; largest distance 298.4 um; revision row 0x03.
       Cells left: 85 flops, 86 ``inv_2``, 83 ``nand2_1``, 87 ``nor2_1``, 44
       ``mux2_1``, 42 ``a21oi_1``, 42 ``o21ai_1``, 44 ``xor2_1``, 44
       ``buf_2``
   * - Power
     - PASS: blanking 3.6%, binned 30.8% of full load
   * - Grid
     - PASS: worst strap or via at 63.8% of its DC limit, as in 1.4; no
       TopMetal2
   * - Throughput
     - PASS, 260.0 Mpixel/s at 7.692 ns
   * - Clock power
     - FAIL on the listed bound: 11.2115 mW against 11.0 mW; the 85 unused
       spare flops' clock pins take 0.0258 mW of it
   * - Scan, X, BIST on the final netlist
     - PASS: 8 chains, chain 7 163 flops; ID reads 0x444D5303 after reset
       on the netlist and on the patched RTL; BIST done after 5,278 clocks
   * - Layout comparison
     - PASS: 43 nets differ, each with other connections; only Metal1 to
       Metal5 and their vias differ; placed cells equal
   * - Equivalence (own)
     - PASS, the final netlist against the patched RTL
   * - Hand-off views
     - built in ``build/handoff_eco`` and read back: the three models match
       the flat timing within 2.6 ps; the written constraints give the
       committed ones' slack; the pin order equals ``doc/pin_order.csv``;
       the LEF's 206 pins equal release 1.4's in direction, use, layers,
       shapes and antenna figures

Release 1.4's own checks gave run 025's verdicts and figures, the clock
power bound failing at 11.2104 mW.

Worst paths
===========

``make paths`` on the change's layout with its release run's parasitics,
one session for each mode and corner:

.. include:: 027_paths.rst

Not run
=======

As for release 1.4: the memories' cycle time at 7.692 ns, the kit's density
and extra rules, the memories' insides, dynamic drop, the hand-off models at
other slews, and netlist runs at other periods. Release 1.5's own checks did
not run the clock power attempts again; its bound stays listed.
