###########################
Rana-DMS integration notes
###########################

The demosaic engine is handed to the chip as one hard block in IHP SG13G2, at
one of two levels built from the same RTL and flow library.
``rana_dms`` takes lines of up to 2,048 pixels and runs its pixel path on
``clk_pix`` at 130 MHz (release 1.3, the speed grade; 118 MHz up to release
1.2). ``rana_dms_4k`` takes lines of up to 4,096 pixels, with line memories
twice as deep, and runs ``clk_pix`` at 118 MHz. Each level holds ten kit SRAMs
and about 30,000 standard cells, runs its register port on ``clk_cfg`` at
50 MHz and draws its supply from the chip's TopMetal2 grid through five
TopMetal1 taps per rail. These notes give what you need to place, clock,
feed, test and sign off either level in the chip. What the block does at its
ports and registers is specified for both levels in the Rana-DMS interface
document, and its floorplan and clocking in the Rana-DMS specification.

Every table of figures in these notes is written by ``make
integration-figures`` from a level's final layout and the outputs of its
sign-off run, and is regenerated on the layout that is handed over.
``rana_dms``'s tables are in ``integration_figures.rst`` and
``rana_dms_4k``'s in ``rana_dms_4k_integration_figures.rst``. The first table
of each level names its layout, the commit that it was built from and its
sign-off run. `Figures and their source`_ explains how each number is
obtained.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: source
   :end-before: .. figures: end source

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: source
   :end-before: .. figures: end source


The two levels
==============

``rana_dms_4k`` is a top that holds ``rana_dms`` as instance ``u_core``, port
for port, with line memories of 1,024 words, and has no logic of its own. The
chip sees the same ports with the same budgets. The layout is the derivative's
own, so every figure measured on a layout differs, and so does the pin order.
The table lists what differs. Where a row names a section, both levels'
tables stand in that section, one after the other.

.. list-table:: What differs between the levels
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rana_dms``
     - ``rana_dms_4k``
   * - Lines and frame
     - Up to 2,048 pixels, 2,048 by 1,536 after reset
     - Up to 4,096 pixels, 4,096 by 3,072 after reset
   * - Line memories
     - Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - Cell names
     - The engine is the top, so its cells carry no prefix
     - The engine's registers and memories are named under ``u_core.`` in
       the netlist, the SPEF and timing reports (for example
       ``u_core.u_line_store.g_deep.u_line0.u_macro``). Gates with names that
       synthesis made up, and the cells that the layout adds (clock tree,
       spares, repair and hold buffers), carry no prefix
   * - Pixel clock
     - 130 MHz, 7.692 ns
     - 118 MHz, 8.474 ns. The 130 MHz grade is not offered
   * - ID
     - 0x444D5303
     - 0x444D3403
   * - Floorplan and outline
     - One band of line memories along the north edge, the map memories at
       the west edge, the logic to the south. Outline in `Outline and pins`_
     - Two bands of line memories at the east side, along the north and south
       edges, the logic in the middle band between them and in a west column
       that also holds the map memories. Outline in `Outline and pins`_
   * - Pins and their edges
     - Pin order ``doc/pin_order.csv``
     - Pin order ``doc/pin_order_rana_dms_4k.csv``. The same ports on the
       same edges, at other places and in another order along each edge
   * - Clock entry and tree
     - ``clk_pix`` at the southwest corner. The trunk runs to a distribution
       point under the middle of the memory band
     - ``clk_pix`` at the southwest corner. The trunk runs north in the west
       column and east along the middle band. The west column's registers
       hang on a branch from the trunk's bend
   * - Insertion delay and skew at the ports
     - `Clocks`_
     - `Clocks`_
   * - Latency in time
     - Four line periods and 11 clocks at 7.692 ns, a line period at the
       largest width being at least 1,026 clocks
     - Four line periods and 11 clocks at 8.474 ns, a line period at the
       largest width being at least 2,050 clocks
   * - Supply taps and static drop
     - `Supply`_
     - `Supply`_
   * - TopMetal2 kept free by the block
     - The whole outline of ``rana_dms``
     - The whole outline of ``rana_dms_4k``
   * - Full-load, blanking and binned power
     - `Power`_
     - `Power`_
   * - Memory power by corner
     - ``doc/memory_power.rst``
     - ``doc/rana_dms_4k_memory_power.rst``
   * - Clock power and its bound
     - ``doc/clock_power.rst``, at most 11.0 mW at full load
     - ``doc/rana_dms_4k_clock_power.rst``, at most 10.0 mW at full load
   * - Spare groups
     - 44 groups, 88 spare flops
     - 56 groups, 112 spare flops
   * - Memory BIST length
     - 5,125 ``clk_pix`` cycles
     - 10,245 ``clk_pix`` cycles
   * - Scan chain lengths
     - `Scan`_
     - `Scan`_
   * - Hand-off views
     - ``build/handoff/rana_dms/``, files named ``rana_dms*``
     - ``build/handoff/rana_dms_4k/``, files named ``rana_dms_4k*``

A line period at full resolution is at least W / 2 + 2 clocks at width W
(Rana-DMS interface document, section Levels). Beyond the four line periods,
the latency is 11 clocks at full resolution and 17 in binned mode in both
levels, the testbench's figures in the sign-off reports of release 1.12 (run 044).

These are the same in both levels:

* The ports, their names, widths, edges and budgets: pixel input 3.4 ns, RGB
  output 4.2 ns, register port 9 ns and the scan ports 40% of the period,
  each counted from the mean clock arrival at the registers.
* The register map and the stream rules, except the fields and values that
  the interface document, section Levels, gives for each level.
* The resets and their minimum length, the interrupt and its use.
* The scan structure: eight chains, seven on ``clk_pix`` and one on
  ``clk_cfg``, shifted at 25 MHz.
* The memory BIST's procedure and its registers.
* The supply: 1.2 V, five TopMetal1 taps per rail at the four corners and the
  centre, the grid on Metal5 and TopMetal1, nothing on TopMetal2.
* Signal routing on Metal1 to Metal5, and the keep-outs.
* The map memories, two ``RM_IHPSG13_1P_256x32_c2_bm_bist``.
* The throughput, two pixels per clock.
* The kinds of hand-off views and the checks that read them back.


Outline and pins
================

The block is a rectangle. The core sits inside the outline, and the band
between them holds the supply ring on Metal5 and TopMetal1.

In ``rana_dms`` the eight line memories stand in a band along the north edge,
the two map memories at the west edge, and the logic fills the south part of
the core. In ``rana_dms_4k`` the line memories stand in two bands at the east
side, memories 0 to 3 along the north edge and 4 to 7 along the south edge.
The logic fills the middle band between them and a column west of them, and
the map memories stand in that column.

The pins sit on three edges, and the north edge has none:

* West: the pixel input, with ``clk_pix`` and ``rst_pix_n`` at the southwest
  corner.
* East: the RGB output. In ``rana_dms_4k`` it lies between the memory bands.
* South: the register port with its interrupt ``cfg_irq``, ``clk_cfg``,
  ``rst_cfg_n`` and the test ports. In ``rana_dms_4k`` they lie west of the
  south memory band.

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge, at the outline. Their order and centres are listed edge by edge
under `Pin order`_. Each level has its own pin order, so take the file of the
level that you place. Coordinates in these notes are those of the layout, in
which the outline's lower left corner is not at the origin. The outline table
gives that corner, and the supply tap table also gives each tap from it.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: outline
   :end-before: .. figures: end outline

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: outline
   :end-before: .. figures: end outline


Clocks
======

``clk_pix`` comes from the sensor interface and enters at the southwest
corner. A buffered trunk takes it to a distribution point, and from there one
ungated tree reaches a copy of the clock gate at every group of registers,
the ungated groups and the memory clock pins. Each group's registers hang
below their gate's copy. In ``rana_dms`` the distribution point lies under
the middle of the memory band. In ``rana_dms_4k`` the trunk runs north in the
west column and east along the middle band to a point between the bands'
middles, and the west column's registers are fed from a branch that leaves
the trunk at its bend, balanced by arrival with the middle band. ``clk_cfg``
enters on the south edge beside the register port and has its own small
tree. The two clocks are asynchronous. In scan shift both run at 25 MHz on
the same ports.

The neighbours, the sensor interface and color correction, balance their trees
to this block's. Every port budget of the block counts from the mean clock
arrival at its registers, so that mean is the latency that you give the
block's clock pins when you balance the chip's tree. It is the mean of the
register rows in the tables below, and each level has its own. Release 1.6's
tree clocked ``rana_dms``'s registers earlier than release 1.5's (1.861
against 2.021 ns at the slow corner, as sign-off reads them with the 5%
derate, run 030), so a chip balanced to release 1.5 moves its neighbours'
taps by the difference. A chip that moves from one release or level to
another takes the mean of the layout that it receives.

The tables give the insertion delay from each clock port to the register clock
pins and to the memory clock pins, at each corner with that corner's
extracted parasitics. The minimum, mean and maximum are nominal, without
on-chip variation. The skew over a group of sinks is its maximum less its
minimum. The last column is the latest arrival with the block constraints'
late derate of 5%, which the own clock check holds to the insertion limit. In
both levels the memory clock pins are clocked ahead of the registers' mean
arrival (about 0.3 ns at the slow corner on the layouts of release 1.12, run 044),
which eases the memories' hold times on their inputs and gives their read
data time.

The Rana-DMS Block Implementation Specification, Physical Targets, limits the
insertion delay to 3.0 ns and the skew to 0.6 ns at the slow corner. In these
figures each arrival counts from an ideal clock edge at the driver that the
block's constraints place at each port, an ``sg13g2_buf_4``, so it includes
that driver's delay into the port's load. The chip's own driver takes its
place. The kit's fast memory view is characterized at -55 C, so the fast
corner times the memories at -55 C and the cells at -40 C.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: clock
   :end-before: .. figures: end clock

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: clock
   :end-before: .. figures: end clock


Resets
======

``rst_pix_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through the block's own reset synchronizer, so
the chip's reset controller need not synchronize them. Each reset clears its
own domain and leaves the other running. The Rana-DMS interface document,
section Resets, gives the full effect of each reset. Both levels behave alike.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 35 35

   * - Reset
     - Domain
     - Release inside the block
     - Minimum length
   * - ``rst_pix_n``
     - ``clk_pix``
     - Three ``clk_pix`` rising edges after the rise
     - 320 ns, which is 16 ``clk_cfg`` periods, with both clocks running
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - Two ``clk_cfg`` rising edges after the rise
     - 320 ns, which is 16 ``clk_cfg`` periods, with both clocks running

The minimum length covers the synchronization of each reset into the other
domain, so both clocks must run during the reset. ``cfg_irq`` is low from the
moment ``rst_cfg_n`` falls, and stays low after the release until firmware
writes IRQ_ENABLE. The block's constraints bound each reset input to one
pixel period of the level (7.692 ns in ``rana_dms``, 8.474 ns in
``rana_dms_4k``) from the port to its synchronizers, with no hold check. With
``scan_mode`` high the synchronizers are held released.


Interrupt
=========

``cfg_irq`` is a level interrupt, active high, driven straight from a
``clk_cfg`` flop through the port buffer that every output has. Route it to
the chip's interrupt controller as a level input in the ``clk_cfg`` domain.
It has the register port's budget: 9 ns of the 20 ns period for the output
delay, counted from the mean clock arrival at the block's registers, with a
minimum output delay of 0 ns and a 10 fF load, as ``cfg_ack`` and
``cfg_rdata``. A controller on another clock must synchronize it.

Firmware use, from the Rana-DMS interface document, sections Register map and
Interrupt:

1. After ``rst_cfg_n``, IRQ_ENABLE is 0 and ``cfg_irq`` low. Clear any
   pending cause in STATUS (bits 0, 1, 2 and 7, and 8 in revision 0x03, write
   1 to clear), then write IRQ_ENABLE with the causes wanted, in their STATUS
   bit positions.
2. On ``cfg_irq`` high, read STATUS, handle each cause, and clear it by writing
   its bit. ``cfg_irq`` falls at most one ``clk_cfg`` cycle after the clearing
   write's ``cfg_ack`` when no other enabled cause is pending.
3. ``STATUS.bist_end`` tells that a BIST run has ended; its result is in the
   BIST register. After a ``rst_cfg_n`` alone, a run that ended before or
   during the reset is reported again.
4. A cause that comes again in the cycle of its clear keeps ``cfg_irq`` high,
   so the controller never loses it.
5. Revision 0x03 (release 1.5, and ``rana_dms_4k`` from its first release)
   adds a fifth cause, ``STATUS.idle`` (bit 8): the stream has stopped and
   the pixel domain is idle and configured. It is set once after each pixel
   reset and power-up, once the settings are committed, and at the end of
   every frame whose next frame starts at least 2 * width + 23 ``clk_pix``
   clocks after its last beat; at the minimum vertical blanking no frame end
   is reported. The Rana-DMS interface document, section "The idle bit",
   gives the events and timing.
6. After both resets, or a ``rst_cfg_n`` that cuts the set sent after a pixel
   reset, an APPLY, MAP access, BIST start or STATUS clear of bit 1 or 2
   waiting or taken at the fifth ``clk_cfg`` edge after ``rst_cfg_n`` rises
   is refused with the error bit, while the set that the configuration half
   sends starts. Wait for ``STATUS.configured`` before the first such access,
   or clear the error bit and repeat it (interface document, Requests that
   meet).

ID[31:16] reads 0x444D in every release and level. ID[15:8] tells the level:
0x53 in ``rana_dms`` and 0x34 in ``rana_dms_4k``. ID[7:0] is the silicon
revision: 0x03 for ``rana_dms`` from release 1.5 and for ``rana_dms_4k``,
0x02 for ``rana_dms`` releases 1.2 to 1.4, 0x01 for releases 1.0 and 1.1. So
``rana_dms`` reads 0x444D5303 and ``rana_dms_4k`` 0x444D3403. From release
1.4 the revision byte is set in metal by revision cells (section `Spare cells
and revision cells`_); ``rana_dms``'s release 1.5 is such a revision (section
`Release 1.5: metal revision 0x03`_). Firmware that checks for the block
compares ID[31:16], reads ID[15:8] as the level and ID[7:0] as the revision.
Revision 0x02 reads bit 8 of STATUS and IRQ_ENABLE as 0, so firmware that
enables the idle cause on revision 0x02 never sees it.


Supply
======

Taps
----

Each rail, ``VDD`` and ``VSS``, has five pins on TopMetal1: one on each corner
of the supply ring and one on the TopMetal1 strap nearest the centre of the
block. They are the only points at which the block takes its supply. Land the
chip's TopMetal2 grid on all ten with TopVia2. The nominal supply is 1.2 V.
The taps of ``rana_dms_4k`` stand at the same places relative to its larger
outline.

The currents are those of the full-load workload, random-texture frames at
full rate with every line memory active, from the sign-off run's static IR
analysis. That analysis feeds each rail at exactly these five taps with an
ideal supply. The Rana-DMS Block Implementation
Specification sets the static drop limit at 1.25 times full-load power, so
size the chip's grid for 1.25 times these currents.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: taps
   :end-before: .. figures: end taps

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: taps
   :end-before: .. figures: end taps

The second table of each level gives the block's own static drop, from the
taps to the cells, with the taps held at the ideal supply. The specification
allows 2% per rail at 1.25 times full load, which is 1.6% at full load, and in
a hierarchy the drops of the levels add. The drop of the chip's grid up to the
taps and the block's own drop together must therefore stay within the chip's
budget.

TopMetal2 and the chip's grid
-----------------------------

The block draws nothing on TopMetal2, and the own TopMetal2 check, which
``make signoff`` runs on each level's final GDS, fails on any shape on that
layer. TopMetal2 over the whole outline of the level belongs to the chip. The
chip's grid must:

* Land on each of the ten TopMetal1 taps, ``VDD`` on ``VDD`` and ``VSS`` on
  ``VSS``, with enough TopVia2 cuts and TopMetal2 width for 1.25 times the tap
  currents within the kit's DC current limits.
* Keep 5 um between TopMetal2 lines where one of them is wider than 5 um and
  they run side by side for more than 50 um (the kit's rule TM2.bR), in straps
  and rings too.
* Carry no TopMetal2 signal that needs a via into the block, since the block
  has no pin on that layer.

The block has filler cells in its rows but no metal or active fill, and its
own density was not checked against the kit's density rules. The chip's fill
must cover the block's area on every layer that those rules govern, and the
chip's density check must include it. Fill inside the outline adds coupling
to the block's wires that its SPEF does not hold, so time the block again with
the parasitics of the filled layout.


Keep-outs
=========

These hold for both levels, each over its own outline.

* Chip wires and vias stay out of the outline on Metal1 to Metal5 and
  TopMetal1. The LEF abstract obstructs these layers over the whole block.
* Chip cells stay out of the outline.
* Chip signals reach each pin from outside the outline, on the pin's layer.
* TopMetal2 over the block is free for the chip, under the spacing rule above.

Inside the block, every memory has a keep-out on all sides, and the
southwest corner is kept free of memories for the clock root. These concern
the block only.


Spare cells and revision cells
==============================

From release 1.4 the layout carries spare cells, so that a later functional
change can be made in the block's metal alone. They stand in groups of 14
cells (two scan flops with reset, eleven gates and a tie cell), 237.7 um2
each. ``rana_dms`` has 44 groups:

* 28 on a grid of 7 by 4 points over the logic band,
* 12 in the line memory channels, three in each,
* 4 at the middles of the flops of the register file, of each half of the
  register bridge and of the BIST, two of them on ``clk_cfg``.

``rana_dms_4k`` has 56 groups:

* 28 on a grid of 4 by 7 points over the west column,
* 12 on a grid of 6 by 2 points over the middle band,
* 12 in the line memory channels, three in each at 130, 392 and 654 um from
  the channel's mouth,
* 4 at the register file, the register bridge and the BIST, as in
  ``rana_dms``.

Every spare input is tied low by its group's tie cell, and every spare output
is open. The spare gates therefore draw only leakage. The spare flops (88 in
``rana_dms``, 112 in ``rana_dms_4k``) are held in reset, but they are sinks
of the clock trees, so they also draw clock power. Each level's clock power
table gives the switching into their clock pins and their own power, in its
section "Spare flops". The spare flops are on no scan chain. Release 1.5 of
``rana_dms`` took 15 of the cells (section `Release 1.5: metal revision
0x03`_). From release 1.6 on that function is in the RTL, and every spare
cell of both levels is unused. The Rana-DMS specification, section "ECO
readiness (release 1.4)", gives ``rana_dms``'s groups and their places in
full, and section "The 4,096-pixel derivative ``rana_dms_4k`` (release 1.8)"
the derivative's.

ID's revision byte comes from eight pairs of tie cells, a ``tiehi`` and a
``tielo`` for each bit, set side by side in one row beside the register read
multiplexer. A metal change moves a bit's net to the other cell of its pair,
so a later revision may differ from today's 0x03 in ID[7:0] alone.

A change on these cells is made on Metal1 to Metal5 and their vias inside
the outline, and nothing below Metal1 changes. Those layers are the block's
own over the whole outline (section `Keep-outs`_), so the spare groups, the
revision cells and the wires of a later change lie inside the block's
obstruction, and the chip needs no keep-out of its own for them. Keep the
chip's wires and vias off Metal1 to Metal5 and TopMetal1 over the block, as
for any release. A chip revision that takes such a change of the block needs
new masks only for Metal1 to Metal5 and the vias between them, and the chip's
fill over the outline must be made again on the layers that changed.


Release 1.5: metal revision 0x03
================================

This section concerns ``rana_dms`` alone. ``rana_dms_4k`` has had no metal
revision.

Release 1.5 is a revision of release 1.4's masks in metal alone. It adds the
idle interrupt (STATUS[8], IRQ_ENABLE[8] and the fifth cause of ``cfg_irq``)
and sets ID to 0x444D5303. Every cell, its place and every layer below Metal1
are release 1.4's; the change takes 3 spare flops and 12 spare gates of three
spare groups next to the register block, and moves revision bit 0's net to its
``tiehi``. The Rana-DMS specification, section "Metal-only change: idle
interrupt and revision 0x03 (release 1.5)", gives the cells and nets.

* Layers that differ from release 1.4: Metal1 to Metal5 and Via1 to Via4,
  inside the register block's area: every changed wire lies within x 437.7 to
  598.6 um and y 25.6 to 303.9 um of the block (run 027). Every other layer, the supply grid on Metal5 and TopMetal1
  included, the pins and the outline are release 1.4's.
* A chip that moves from release 1.4 to 1.5 needs new masks for those nine
  layers only, and its own fill over the block's outline made again on them.
* The block's pins, pin order, abstract pins and port budgets are unchanged,
  so the chip's wiring to the block stays as it is. Take the timing models,
  SPEF, netlist and constraints of release 1.5, which ``make signoff`` builds
  in a checkout of release 1.5's commit into ``build/handoff_eco/`` (Rana-DMS
  release notes, section "Hand-off views of the releases"), since the block's
  internal wiring and its register logic changed.
* Clocks, resets, scan and BIST connect as in release 1.4. Chain 7 (the
  ``clk_cfg`` chain) is 163 flops long in release 1.5, three more than in
  release 1.4; the test program's chain length for ``scan_in[7]`` to
  ``scan_out[7]`` changes with it.


Scan
====

The block is full scan with mux-D scan flops in eight chains. Chains 0 to 6
shift on ``clk_pix`` and chain 7 on ``clk_cfg``, so no chain crosses clocks.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. To shift, hold
``scan_mode`` and ``scan_en`` high and run both clocks at 25 MHz. ``scan_en``
opens every clock gate. ``scan_mode`` holds the reset synchronizers released
and forces every SRAM enable low, so the memories take no part in scan and are
tested by the memory BIST instead. The scan ports have 40% of the period for
input and output delay, counted from the mean clock arrival at the registers.
In functional operation hold ``scan_mode`` and ``scan_en`` low. The chain
lengths differ between the levels, so the test program takes the table of the
level that it tests.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. figures: end scan

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. figures: end scan

The lengths are traced in the final netlist, from each ``scan_out`` back to its
``scan_in`` through the scan inputs of the flops. The own scan check (``make
checks``) shifts a pattern through every chain of the final netlist in
simulation. The spare flops (section `Spare cells and revision cells`_) are
on no chain.


Memory BIST
===========

The memory BIST runs a March C- test over all ten memories at once, in
``clk_pix``. You start and read it over the register port, so ``clk_pix`` and
``clk_cfg`` must both run and both resets must be released, with
``scan_mode`` low. A run takes 10 * ``LINE_WORDS`` + 5 ``clk_pix`` cycles:
5,125 in ``rana_dms`` and 10,245 in ``rana_dms_4k``. The Rana-DMS interface
document, sections Register map and Memory BIST, gives the registers in full.

#. Stop the pixel input and wait until ``STATUS.busy`` (address 0x006, bit 5)
   reads 0, so that no frame, flush, drain or commit is in progress.
#. Write 1 to bit 0 of BIST (address 0x005). The start is refused, with
   ``STATUS.error`` (bit 0) set, if the pixel domain is busy or the BIST
   already runs. Clear the error bit by writing 1 to it.
#. Poll BIST until ``done`` (bit 1) reads 1. ``running`` (bit 0) reads 1 until
   then. A frame that starts meanwhile is dropped and sets
   ``STATUS.bist_drop``, and map accesses are refused.
#. Read ``fail`` (bit 2) and ``fail_mask`` (bits 25 to 16). Bits 16 to 23 stand
   for line memories 0 to 7 and bits 24 and 25 for map banks 0 and 1. The
   results hold until the next start.
#. Load the pattern map again before the next frame. A passing BIST leaves
   every word of every memory at 0. Load the inactive bank, APPLY with
   ``MODE.bank`` set to it, wait for the commit, and load the other bank. The
   commit is done when ``STATUS.swap_pending`` (bit 3) reads 0, which it can
   still do for up to three ``clk_cfg`` cycles after the APPLY's acknowledge
   before it rises, so wait that long before you poll it.

``rst_pix_n`` during the BIST stops it and clears its results, and the memory
contents are then undefined.


Power
=====

Full load is the testbench's workload run: random-texture frames at full rate
with every line memory active. Standard-cell power is the power of every cell
except the ten memories. The blanking figure is measured from the last output
beat of a frame to the next start of frame, and the binned figure over binned
frames at a quarter of the pixel rate with the cluster taps idle. Each run is
shorter than 50,000 clocks and runs on the final netlist with extracted
parasitics at the typical corner, at the level's pixel clock. The Rana-DMS
Block Implementation Specification limits blanking to 15% and binned mode to
35% of full-load standard-cell power. The memories' share of the full-load
power and of the tap currents comes from the kit's typical Liberty, as
sign-off computes it. The memories' power at the slow and fast corners, from
the kit's Liberty of each corner with the same activity, is in
``doc/memory_power.rst`` and ``doc/rana_dms_4k_memory_power.rst``. The
memories' models hold no figures measured on silicon, so every memory figure
is an estimate.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: power
   :end-before: .. figures: end power

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: power
   :end-before: .. figures: end power

The clock network's power is split by class of the tree in
``doc/clock_power.rst`` and ``doc/rana_dms_4k_clock_power.rst``. Its bound at
full load is the level's: 11.0 mW for ``rana_dms`` at 130 MHz and 10.0 mW for
``rana_dms_4k`` at 118 MHz. The derivative's release 1.12 (run 044, commit
``068ad0b``) draws 9.787 mW, within its bound. Its layout is release 1.9's
routed layout with the present function put in by a functional ECO, and its
clock trees' buffers and inverters sized again on the routed wires.


Hand-off views
==============

``make handoff DESIGN=<level>`` builds every view of a level from its final
layout into ``build/handoff/<level>/`` and reads each one back before it
counts as built. ``make signoff`` builds them too, for both levels. The files
carry the level's name. None of the views is kept in the repository.

.. list-table:: Hand-off views in ``build/handoff/<level>/``
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Files
     - Contents
   * - Layout
     - ``<level>.gds``
     - Final layout merged with the kit's cell and memory layouts
   * - Abstract
     - ``<level>.lef``
     - Outline, every pin with its layer and shape, obstructions on Metal1 to
       Metal5 and TopMetal1 over the whole block, the TopMetal1 taps as pins of
       ``VDD`` and ``VSS``, antenna figures on the pins
   * - Timing models
     - ``<level>_slow_1p08V_125C.lib``, ``<level>_typ_1p20V_25C.lib``,
       ``<level>_fast_1p32V_m40C.lib``
     - Setup, hold and clock-to-output arcs of the ports against ``clk_pix``
       and ``clk_cfg``, port capacitances, area and clock insertion delay, from
       the final layout with its parasitics
   * - Netlists
     - ``<level>.v``, ``<level>_physical.v``
     - Final netlist without the physical-only cells, and with them (the fill
       cells, the only ones in the layout) and the supply connections
   * - Parasitics
     - ``<level>_slow_1p08V_125C.spef``, ``<level>_typ_1p20V_25C.spef``,
       ``<level>_fast_1p32V_m40C.spef``
     - Extracted parasitics of the final layout at each corner
   * - Constraints
     - ``<level>_func_full.sdc``, ``<level>_func_binned.sdc``,
       ``<level>_scan_shift.sdc``
     - One file per mode, written by the timer so that it stands alone: port
       budgets resolved to numbers, and no file of any tool sourced
   * - Pin order
     - ``pin_order.csv``
     - Every port with its edge, order along the edge, centre, layer and
       width. It must equal the level's committed pin order
       (``doc/pin_order.csv`` or ``doc/pin_order_rana_dms_4k.csv``)

The abstract and each timing model are read back into the layout tool on an
empty top that instantiates the block, and the model's port timing is
compared with the flat timing of the final layout at each corner. The
hand-off target stops if any view is missing or any comparison fails.


What was not checked
====================

* The kit's density rules, on the block or with fill. The block has no metal
  or active fill.
* The inside of the memories. DRC and LVS take the ten memories as black
  boxes, and their layouts are the kit's.
* The tap currents at any corner but typical. They include the memories'
  typical power, an estimate.
* Dynamic supply drop. The IR analysis is static, at full-load average power.
* The block's timing with the chip's fill, and with the chip's own clock and
  port drivers in place of ``sg13g2_buf_4``.
* Scan test coverage. The own scan check shifts the chains in simulation, but
  no test patterns were generated and no fault coverage was measured. The
  memories are outside the chains.
* The memory BIST with timing. The own BIST check runs it in simulation on the
  final netlist with the memories' behavioural models and no delays.
* The hand-off views in any tool other than the layout tool and the abstract
  check against the GDS, which read them back.
* A change in metal on the spare cells or the revision cells of
  ``rana_dms_4k``, or of ``rana_dms`` after release 1.5. The method is given
  in the Rana-DMS specification.


Figures and their source
========================

``make integration-figures`` writes the tables of these notes from a level's
final layout and the outputs of its sign-off run. It reads the final DEF and
netlist, the sign-off report, the extracted parasitics of each corner, the
grid currents of the IR analysis, the own power check and the level's pin
order. It takes the level, its memories and the core's instance path from
the level's settings (``flow/<level>/config.mk``). It stops, and leaves the
committed tables as they were, on any missing input, any value that it cannot
read, and any input that belongs to another layout or level.

.. list-table:: Commands of the generated tables
   :header-rows: 1
   :widths: 44 28 28

   * - Command
     - ``rana_dms``
     - ``rana_dms_4k``
   * - ``make DESIGN=<level> integration-figures``
     - ``doc/integration_figures.rst``
     - ``doc/rana_dms_4k_integration_figures.rst``
   * - ``make DESIGN=<level> memory-power``
     - ``doc/memory_power.rst``
     - ``doc/rana_dms_4k_memory_power.rst``
   * - ``make DESIGN=<level> clock-power``
     - ``doc/clock_power.rst``
     - ``doc/rana_dms_4k_clock_power.rst``

Give ``BUILD``, ``SIGNOFF_OUT`` and ``OWN_OUT`` where the layout, its sign-off
run and its own checks are not in the default folders, and ``LAYOUT_COMMIT``
when the layout was not built from the checked-out commit.
``INTEGRATION_FIGURES``, ``MEMORY_POWER_TABLE`` and ``CLOCK_POWER_TABLE``
send a table elsewhere than ``doc/``.

* Layout, level and commit. The final DEF must hold the level's design and be
  the one whose checksum the sign-off report lists, and the report must have
  judged the level's top. The named commit must hold exactly the source files
  that the final stage recorded as its inputs and that the sign-off report
  lists. Neither records a commit, so any commit with the same files passes.
* Outline. The outline is the DEF's die area and the core is the extent of its
  rows.
* Memories. The DEF must place the level's line and map memories, named under
  the core's instance path, and the timer must find a clock pin of ``clk_pix``
  on each of them.
* Pins. The counts per edge and the tables by edge come from the pin order.
  Every row of the pin order must match a pin shape of the DEF in layer and
  centre, and every pin shape must have its row, so a pin order of another
  layout stops the run.
* Clock insertion delay. The timer reads the final DEF, the corner's
  libraries, the sign-off run's SPEF of that corner and the level's
  ``func_full`` constraints, with the clocks propagated, one corner per
  session. For each register and memory clock pin it takes the arrival of
  the rising clock edge at the port, once with the constraints' derate and
  once without it. The nominal mean at the registers must agree with the
  sign-off report's mean clock arrival of that corner within 5 ps.
* Supply taps. The taps are the DEF's ``VDD`` and ``VSS`` pin shapes on
  TopMetal1, and every feed point of the IR analysis in the sign-off
  configuration must lie inside one of them. The IR analysis lists the current
  of every grid segment. A tap's current is the sum over the segments that
  leave the TopMetal1 nodes inside its pin. No cell draws current from
  TopMetal1, so this is the whole current that the tap feeds. The five taps of
  a rail must add up to the full-load power over the supply voltage within
  0.5%. The drop is the sign-off report's worst drop of each rail.
* Scan chains. The chains are traced in the final netlist by the own scan
  check's tracer. Together they must hold exactly the scan flops that the DEF
  places. The shift frequency comes from the scan shift constraints.
* Power. The full-load figure of the whole block is the sign-off run's, with
  its memory and clock network shares. The standard-cell figures come from the
  own power check, which must have measured the level, whose results must be
  newer than the final netlist and the typical SPEF that they measured and
  whose log must end with no failure. Each share is taken from the powers.


Pin order
=========

The pins of each edge are listed in order, from west to east on the south edge
and from south to north on the west and east edges. Coordinates are the
centres of the pin shapes, and the width is measured along the edge.

.. rubric:: ``rana_dms``

.. include:: integration_figures.rst
   :start-after: .. figures: pins
   :end-before: .. figures: end pins

.. rubric:: ``rana_dms_4k``

.. include:: rana_dms_4k_integration_figures.rst
   :start-after: .. figures: pins
   :end-before: .. figures: end pins
