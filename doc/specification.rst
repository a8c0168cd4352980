######################
Rana-DMS specification
######################

``rana_dms`` is the demosaic engine of the camera processor. It takes the raw
stream of a 3-megapixel phase-detect sensor, two 12-bit pixels per clock, and
returns two 36-bit RGB pixels per clock. At 118 MHz this is 236 Mpixel/s, and at
the 130 MHz of the speed grade (release 1.3) 260 Mpixel/s. The
sensor's Bayer array carries masked phase-detect (PD) pixels and, at full
resolution, 2x2 clusters of one color. A pattern map that you load over the
register port gives the kind and color of every site, so one block serves every
sensor mode. The block is flat and is built in IHP SG13G2 from ten SRAM macros
and about 30,000 standard cells.

What you see at the ports and registers is specified in the Rana-DMS interface
document.

The same sources build a second sign-off level, ``rana_dms_4k``, for a
12-megapixel sensor with lines of up to 4,096 pixels. It holds this engine with
line memories twice as deep. Its sizes, floorplan, clock tree, read path and
targets are in section "The 4,096-pixel derivative rana_dms_4k (release 1.8)".
The other sections describe ``rana_dms``, and the derivative follows them
wherever its own section does not say otherwise.


Data flow
=========

Pixels enter on the west edge as a valid-only AXI4-Stream video stream, which
cannot be stalled. Each beat carries two pixels of one line, the even column in
the low half. The frame timer counts rows and columns, checks the stream, and
adds the padding beats and flush lines that the window needs at the right and
bottom edges of the frame. The class tagger looks each pixel up in the active
bank of the pattern map and attaches its 4-bit class. From there on every pixel
travels as a 16-bit entry made of its class and its value.

The line store writes each line into one of eight line memories and reads the
eight previous lines back in step with the live line. The window spans 9 rows
by 10 columns of entries. Rows three lines above and below the centre are read
by no tap, so they hold no registers. Two lanes work on the window side by side. Lane 0
computes the even column of a beat and lane 1 the odd column. Each lane has a
gradient unit, which picks the direction of least change, and an interpolation
unit, which forms the three color planes along that direction. The formatter
packs both pixels into one 72-bit RGB beat on the east edge.

The register port on the south edge runs on its own 50 MHz clock. You use it to
load the pattern map, to set the frame width, the last line and the mode, and to
run the memory BIST. From release 1.2 it has a level interrupt, ``cfg_irq``,
for the errors and the end of a BIST run, and ID carries the silicon revision.
From release 1.4 the revision byte comes from revision cells that a change in
metal alone can set (section "ECO readiness (release 1.4)").

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Frame timer
     - ``dms_frame_timer``
     - Row and column counters, pending and active settings, padding beats,
       flush lines, stream checks
   * - Class tagger
     - ``dms_class_tagger``
     - Map word prefetch, class of each pixel, class remap
   * - Map store
     - ``dms_map_store``
     - Two 256x32 macros (``u_map0``, ``u_map1``), bank select, load path from
       the bridge
   * - Line store
     - ``dms_line_store``
     - Eight 512x64 macros (``u_line0`` to ``u_line7``), write packer, read
       scheduler, read registers, row rotation, word unpack
   * - Window
     - ``dms_window``
     - 9 rows by 10 columns of 16-bit entries
   * - Lane
     - ``dms_lane``
     - One gradient unit and one interpolation unit, two instances
   * - Gradient unit
     - ``dms_gradient``
     - Same-color gradients in ``NUM_DIRECTIONS`` directions, minimum select
   * - Interpolation unit
     - ``dms_interp``
     - Class-driven operand select, PD infill, cluster taps, missing colors
       along the chosen direction
   * - Formatter
     - ``dms_formatter``
     - 72-bit output word, ``tuser`` and ``tlast``, output register
   * - Registers
     - ``dms_cfg_regs``
     - Register file and interrupt in ``clk_cfg``
   * - Revision cells
     - ``dms_revision``
     - A ``tielo`` and a ``tiehi`` for each bit of ID[7:0] (release 1.4)
   * - Bridge
     - ``dms_cfg_bridge``
     - Four-phase request and acknowledge handshake into ``clk_pix``
   * - Memory BIST
     - ``dms_mbist``
     - March C- over all ten macros, in ``clk_pix``
   * - Wrappers
     - ``dms_sram_512x64``, ``dms_sram_256x32``, ``dms_clock_gate``,
       ``dms_sync``, ``dms_reset_sync``
     - Kit macros, ``sg13g2_slgcp_1`` clock gate, two-flop synchronizer, reset
       synchronizer with scan bypass

.. list-table:: Data widths
   :header-rows: 1
   :widths: 50 50

   * - Point in the data flow
     - Bits per clock
   * - Pixel input
     - 24 (two 12-bit pixels)
   * - Tagger output
     - 32 (two 16-bit entries)
   * - Line memory word
     - 64 (four entries)
   * - Read bus of the line store
     - 512 (eight words)
   * - Window
     - 1,120 stored (70 of its 90 entries)
   * - RGB output
     - 72 (two pixels of 36 bits)

``NUM_DIRECTIONS`` sets how many directions each lane evaluates, from 2 to 8.
The first synthesis set it to 7, the value that comes nearest 30,000 cells
(31,297 cells, against 28,191 at 6). Directions are taken in table order, so
seven directions are the four of the plan and three of the four knight-move
directions. Throughput does not depend on it.


Demosaic algorithm
==================

The algorithm is exact to the bit, and the reference model and the RTL must
agree on every output pixel.

Neighbourhood and terms
-----------------------

Each output pixel at row r and column c is computed from the 9 by 9
neighbourhood N(dy, dx), where dy and dx run from -4 to 4. A positive dy points
to a later row (down) and a positive dx to a later column (right). Lane L reads
N(dy, dx) from window row 4 + dy and window column 4 + L + dx, where window row 0
is the oldest row and row 8 the live row.

Each entry has a 12-bit value and a 4-bit class. The class codes are listed in
the Rana-DMS interface document. The terms used here are:

* The *plane* of an entry is R for color R, G for colors Gr and Gb, and B for
  color B. The centre N(0, 0) has plane pc.
* An entry is *usable* when its kind is normal or cluster, that is when class
  bit 3 is 0. PD entries and positions outside the frame are never usable, so
  they are never operands.
* A *pair vector* t = (dy, dx) names two entries, the plus member N(dy, dx) and
  the minus member N(-dy, -dx).

Tap tables
----------

Each direction d has four pair vectors t0 to t3. A centre of the cluster kind
uses the cluster taps Q_d. Every other centre uses the Bayer taps B_d. Cluster
centres occur only at full resolution, because the tagger turns clusters into
normal sites in binned mode. A lane evaluates directions 0 to n - 1, where n is
``NUM_DIRECTIONS``.

.. list-table:: Bayer taps B_d
   :header-rows: 1

   * - d
     - Name
     - t0
     - t1
     - t2
     - t3
   * - 0
     - H
     - (0, 1)
     - (0, 2)
     - (1, 1)
     - (1, -1)
   * - 1
     - V
     - (1, 0)
     - (2, 0)
     - (1, 1)
     - (1, -1)
   * - 2
     - D1
     - (1, 1)
     - (2, 2)
     - (1, 0)
     - (0, 1)
   * - 3
     - D2
     - (1, -1)
     - (2, -2)
     - (1, 0)
     - (0, 1)
   * - 4
     - K1
     - (1, 2)
     - (2, 4)
     - (0, 1)
     - (1, 0)
   * - 5
     - K2
     - (1, -2)
     - (2, -4)
     - (0, 1)
     - (1, 0)
   * - 6
     - K3
     - (2, 1)
     - (4, 2)
     - (1, 0)
     - (0, 1)
   * - 7
     - K4
     - (2, -1)
     - (4, -2)
     - (1, 0)
     - (0, 1)

.. list-table:: Cluster taps Q_d
   :header-rows: 1

   * - d
     - t0
     - t1
     - t2
     - t3
   * - 0
     - (0, 2)
     - (0, 4)
     - (2, 2)
     - (2, -2)
   * - 1
     - (2, 0)
     - (4, 0)
     - (2, 2)
     - (2, -2)
   * - 2
     - (2, 2)
     - (4, 4)
     - (2, 0)
     - (0, 2)
   * - 3
     - (2, -2)
     - (4, -4)
     - (2, 0)
     - (0, 2)
   * - 4
     - (2, 4)
     - (2, 4)
     - (0, 2)
     - (2, 0)
   * - 5
     - (2, -4)
     - (2, -4)
     - (0, 2)
     - (2, 0)
   * - 6
     - (4, 2)
     - (4, 2)
     - (2, 0)
     - (0, 2)
   * - 7
     - (4, -2)
     - (4, -2)
     - (2, 0)
     - (0, 2)

All directions share eight ring pairs, taken in this order:
(0, 1), (1, 0), (1, 1), (1, -1), (0, 2), (2, 0), (2, 2) and (2, -2).

Gradient
--------

The gradient of direction d uses the taps T_d of the centre's kind. Term j, for
j = 0 and 1, uses pair t_j. The term is valid when both members are usable and
have the same plane as each other, whichever plane that is. Its value is
``|plus - minus|`` in 12 bits.

The gradient g_d has 13 bits. It is the sum of the two terms when both are
valid, and twice the valid term when only one is. The direction is invalid when
neither term is valid. Cluster directions 4 to 7 list the same pair as t0 and
t1, so their gradient is twice that pair's term.

Direction choice
----------------

Each lane chooses the valid direction with the smallest gradient. A tie goes to
the lower direction number. When no direction is valid, the lane uses
direction 0.

Estimates
---------

The estimate E_d[X] of plane X along direction d is drawn from a list of 12
candidate pairs, t0 to t3 of T_d followed by the eight ring pairs.

* A pair is *full* for X when both members are usable and of plane X. Its value
  is ``(plus + minus + 1) >> 1``.
* A pair is *half* for X when exactly one member is usable and of plane X. Its
  value is that member's value.

E_d[X] is the value of the first full pair in the list. When no pair is full, it
is the value of the first half pair. When no pair is half either, it is 0.

The interpolation unit may search in four passes: full pairs among the four
taps, then full pairs among the ring, then half pairs among the taps, then half
pairs among the ring. The result is the same, and the ring passes can then be
shared by all directions of a lane. Estimates for every direction are formed
alongside the gradients, so the chosen direction only selects among them.

Output and infill
-----------------

For each plane X the output is the centre's own value when X is pc and the
centre is usable. Otherwise it is E_d[X] for the chosen direction d. The output
pixel is R, G and B in that order, 12 bits each.

A normal centre keeps its own value and takes its two missing planes along the
chosen direction. A cluster centre does the same with the cluster taps. A PD
centre is not usable, so all three planes are estimated, its own plane among
them. It is infilled from neighbours of its own plane like a defect.

Borders and fallback
--------------------

Window positions outside the frame (rows below 0 or above the last line, and
columns below 0 or at or beyond the width) carry class 4'b1111 and are never
usable. The block does not mirror at the borders. Near an edge the terms and
pairs that reach outside simply drop out, and the rules above supply the
fallback: direction 0 when no direction is valid, a half pair when no pair is
full, and 0 when no pair is even half.


Pipeline and latency
====================

The window shifts by two columns on each input beat and on each padding or flush
beat that the frame timer makes. Everything after the window is a fixed-length
pipeline that advances every clock and carries a valid bit in each stage, so a
gap in the input never holds data inside it.

.. list-table:: Pipeline from the input port to the output port
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Clocks
   * - Input register, with the class of each pixel
     - 1
   * - Line store rotation (the live entries wait in a register)
     - 1
   * - Window entry
     - 1
   * - Gradient, with the estimates formed alongside
     - 3
   * - Direction and class select, infill
     - 2
   * - Formatter and output register
     - 1
   * - P, total
     - 9

The output beat for centre columns c and c + 1 of row r is formed when input
beat (c + 4, c + 5) of row r + 4 enters, or the padding or flush beat that
stands for it. That beat comes two beats after the pixel's own column of row
r + 4. The latency of a pixel is therefore four line periods, plus two beat
periods, plus P.

.. list-table:: Latency against the bound of 4 lines + 18 clocks
   :header-rows: 1

   * - Mode
     - Beat period
     - Two beat periods
     - Latency
     - Margin
   * - Full resolution
     - 1 clock
     - 2 clocks
     - 4 lines + 11 clocks
     - 7 clocks
   * - Binned
     - 4 clocks
     - 8 clocks
     - 4 lines + 17 clocks
     - 1 clock

Binned mode sets the limit, so P must stay at 10 or below. The last two beats
of each row lean on padding beats, which follow the line at one per clock, and
the last four rows lean on flush lines, which run at one beat per clock right
after the last line. Both come earlier than the cadence would bring them, so
these pixels leave sooner.

The bound holds only for streams that keep the cadence given in the Rana-DMS
interface document. A line period is counted from the start of one line to the
start of the next. The testbench's latency figure is the exit time less the
entry time less four line periods, taken over the worst pixel, and only runs
whose stream keeps the cadence report it.


Memories
========

Line store
----------

Line memory k holds every line n with n mod 8 = k. A word holds four entries,
entry e at bits [16e + 15 : 16e], each entry being the class in bits [15:12]
and the pixel in bits [11:0]. A 2,048-pixel line therefore fills the 512 words
of one macro. Beat b of a line carries columns 2b and 2b + 1, and word w holds
beats 2w (entries 0 and 1) and 2w + 1 (entries 2 and 3).

The schedule is driven by the odd beats of each line:

* When odd beat 2w - 1 is accepted at the port, the memories read word w + 1.
  Six of the eight take part. The two that serve window rows 1 and 7 of the
  line that the read is for are left idle, because no tap reads those rows. The
  request is formed from ``s_axis_tvalid`` and the frame timer's
  state and is loaded into the macro input registers at the edge that captures
  the beat. At the end of a line the address wraps to words 0 and 1 of the
  next line. Flush beats start the same reads from the timer's state.
* Each memory has a word register that takes the read register's value at the
  rotation edge of each odd beat. It holds word w during beats 2w and 2w + 1
  for any beat period of one clock or more.
* After odd beat 2w + 1 of a real line n, the write packer writes word w of
  line n into memory n mod 8 at the following edge. Flush lines write nothing.
* Window row k, for k from 0 to 7, takes memory (R + k) mod 8, where R is the
  live row index. The row is marked outside when line R - 8 + k is below 0 or
  above the last line. Window row 8 is the live row.
* Padding beats enter as outside in all nine rows. The two padding beats of a
  line fill the four columns left of the centre when the next line's first
  output is due, so no other marking is needed at a line start. The width must
  be at least 16.

At full rate the reads fall on the capture edges of odd beats and the writes on
the edges between them, so no macro is ever asked for two accesses in one
clock. The memory that takes line n holds line n - 8, and each of its words is
read four beats before it is overwritten.

Map store
---------

The map is 64 rows by 32 columns of 4-bit classes, held in 256 words of 32 bits.
One word holds eight classes and serves four beats. The tagger reads the active
bank once every four beats, ahead of need. At the end of every line that is not
the last of the frame, it prefetches word 0 of the next map row. At the end of
the last line it prefetches word 0 of row 0 from the active bank, which is used
when no settings are committed before the next frame.

The tagger also keeps word 0 of row 0 of the active bank in a register of its
own, loaded with every fetch of that word and with the BIST's last read of
address 0 (the final up(r0) element, which changes no word). The first group of
every frame, row 0 group 0 by the frame timer's counters, takes its classes
from that register, and the word register serves the groups after it. A frame
therefore never waits for its first word, and a start of frame is taken in the
next clock after a drop, whatever word the dropped frame left in the tagger. No
pixel input reaches the select, which comes from the counters alone. The BIST gives the stores back to the
tagger and the line store in the last cycle of a run, in which the march has
drained and makes no access, so a start of frame at the edge at which
``running`` falls is taken too. The end of a run also fetches the word from the
active bank, which a start of frame may cut short, and that fetch holds
``busy`` high for four clocks, so the end of the run sets ``STATUS.idle``.

A commit of new settings fetches word 0 of row 0 from the pending bank. When
that word lands, the new settings become active and the word becomes the
tagger's first word. The register port reads and writes only the inactive bank
and the tagger reads only the active one, so the two never meet on one macro.

Macros and read timing
----------------------

Each macro sits in a wrapper (``dms_sram_512x64`` or ``dms_sram_256x32``). Tie
cells beside the macro hold ``A_DLY`` high and ``A_BM`` at all ones, and the
``A_BIST_*`` pins are tied low with ``A_BIST_EN`` low. ``A_MEN`` is the store's
enable gated by ``scan_mode``. The wrapper carries an assertion that ``A_MEN``
is never high in a clock without a read or a write. The BIST reaches the macro
through a multiplexer ahead of the store's input registers, so the BIST also
tests those registers and the read registers. The two macros of a channel share
one write data bus, since only one line memory is written at a time.

At the slow corner ``A_DOUT`` of the 512x64 macro arrives 6.4 to 6.6 ns after
``A_CLK``. Against a period of 8.474 ns, less 0.25 ns of uncertainty and 6.93 ns
of derated macro delay (5% on 6.6 ns), about 1.3 ns remain for the wire and the
setup time; at the speed grade's 7.692 ns about 0.5 ns remain, less the clock
skew between the macro and its read register (section "Speed grade: 130 MHz"). Every read data bit therefore goes straight into a read register
placed at its pin, with no logic in between, and the rotation into window row
order is the next stage. The read register captures one edge after a read and
sits behind its own clock gate. The 256x32 map macros are read the same way
(5.1 to 5.3 ns).


Clocks, resets and gating
=========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional modes
     - Scan shift
     - Source
   * - ``clk_pix``
     - 118 MHz, 8.474 ns; 130 MHz, 7.692 ns in the speed grade (release 1.3)
     - 25 MHz, 40 ns
     - Sensor interface, enters at the southwest corner
   * - ``clk_cfg``
     - 50 MHz, 20 ns
     - 25 MHz, 40 ns
     - Enters on the south edge beside the register port

The timing modes are ``func_full``, ``func_binned`` and ``scan_shift``.
``func_binned`` has the same clocks as ``func_full`` and adds case analysis that
holds the binned-mode setting at 1 and the cluster-tap clock gate enable at 0.
Setup uncertainty is 0.25 ns and hold uncertainty 50 ps in every mode.

The two clocks are asynchronous. Every signal between them passes through a
``dms_sync`` two-flop synchronizer or is request data that the four-phase
handshake holds stable while it is sampled. These paths, and the paths from the
asynchronous reset inputs, are bounded by a maximum delay of one pixel period
(8.474 ns; 7.692 ns in the speed grade, in every mode) with clock latency
ignored. They have no setup relation of their own,
and the bound keeps the bits of a held request settled within one pixel clock,
so the receiving half never samples a mix of old and new values.

Each domain has its own reset synchronizer (``dms_reset_sync``). The
configuration reset asserts at once and releases after two ``clk_cfg`` edges.
The pixel reset is staged. It is sampled as data, the SRAM enables are forced
low at the second ``clk_pix`` edge, and the rest of the domain is reset from a
register at the third edge. The SRAM input registers have no asynchronous reset.
This order keeps a reset from changing a macro's inputs inside its setup and
hold window, so the map and line memories keep their contents. The effect and
minimum length of each reset are given in the Rana-DMS interface document.

The synchronizer through which each half of the bridge watches the other
domain's reset has no reset of its own, so a reset of one domain alone never
shows the other as in reset. The register file's status synchronizer is cleared
by the configuration reset, and a flag two edges behind it marks when
``configured`` is read again. The set that follows a pixel reset starts in the
cycle in which the pixel domain is first seen out of reset with that flag set
and ``configured`` at 0, ahead of any host access, which also covers a
configuration reset that cuts that set before its commit. An access that needs
the pixel domain waits while the flag reads 0 with the pixel domain seen out of
reset. If the set starts as the flag rises, that access is refused with the
error bit rather than held behind the set, which keeps its acknowledge within
the register port's bound.

The bridge refuses a BIST start from the frame timer's state in the clock in
which it takes the start, not from the registered idle level, so a frame whose
start is taken at that edge or earlier refuses it. A frame and a BIST run
therefore never meet, and no frame is aborted for the BIST.

Every pipeline stage, the window, each macro's read registers, the write packer,
the tagger and the formatter sit behind a ``dms_clock_gate`` whose enable is
that stage's valid. The cluster-tap registers have their own gate, enabled by
the stage's valid and the beat's own full-resolution bit. The binned bit travels
with each beat, so the last pixels of a frame finish in the mode they started
in. At least 90% of the flops are gated. In vertical blanking every gate closes
once the pipeline drains, and only the clock trunk, the shared tree up to the
gates' clock pins (section "Clock tree"), the counters and the configuration
domain toggle.


Test
====

The design is full scan with mux-D scan flops in eight chains. Chains 0 to 6
run on ``clk_pix`` and chain 7 on ``clk_cfg``, so no chain crosses clocks. No
chain ends on the first stage of a synchronizer. The scan ports are declared in
the RTL, where ``scan_out`` is tied to 0. The flops are swapped to scan flops
after the floorplan and stitched by location after the first global placement,
by a script, because the placer has no scan commands. The spare flops of
release 1.4 are on no chain (section "ECO readiness (release 1.4)").

The clock stage orders the pixel clock's chains again once the tree is built.
A link between two branches of the tree joins flops whose clocks part below the
distribution point and drift apart at the fast corner, so it needs hold repair
wherever the capture flop is clocked later than the launch flop. Ordered by
location, 2,122 of the 5,911 links crossed from one gate's registers to
another's. The flops under one leaf buffer therefore follow each other, then the
leaves of a group, the groups of a gate or of the ungated branch, and the gates,
each in a short path from where the last part ended. Each group or gate is
entered by a flop clocked no later than the last one at the fast corner, where
such a flop lies within 150 um more wire. The sequence is cut into the seven
chains of equal length, and the configuration clock's chain keeps its order.
The configuration clock's chain holds its 160 flops, the interrupt's included
(release 1.2 put those seven into it by its functional ECO; release 1.3 builds
the chain with the rest). The own scan check proves from the netlist that every
flop of a chain is clocked from the port that the constraints time the chain
against: ``clk_pix`` for chains 0 to 6, ``clk_cfg`` for chain 7.
On the committed placement 5,092 of the 5,911 links stay under one leaf and 65
cross gates, against 2,436 and 2,122 in the order by location. The final layout
has no hold buffer ahead of a scan input, where the same flow without the new
order has 18, and the scan wire grows from 132 mm to 163 mm (run 014).

``scan_en`` drives the test enable of every clock gate. ``scan_mode`` holds every
reset synchronizer released and forces every ``A_MEN`` low, so shifting never
enables a macro. Scan shift runs at 25 MHz on both clock ports, and the scan
ports have 40% of the period for input and output delay.

The testbench runs at the pixel clock period that it is given as
``+period_ns``. Where the interrupt run needs the two clocks to stand as they
stood before, it waits whole common repeats of the two clocks,
lcm(``clk_pix`` period, 20 ns). It aims a clear and an enable
of ``STATUS.bist_end`` at the ``clk_cfg`` edge where a BIST run ends, so it
starts each run of its series the fewest whole repeats after the last whose
span holds one BIST run at the bench's period (5,125 cycles) and the writes,
waits and 10 ns guard of its trial, taking the latest end that the interface
document allows and the access latencies that the bench measures; the run's
note gives the spacing. Its search of ``stream_error`` and ``bist_drop``
against their clears starts each round at the first repeat point at least
10 ns after the last round. The workload run's throughput figure is in
Mpixel/s at the bench's own pixel clock (run 022).


Floorplan and clocking
======================

.. note::

   The outline below was kept after the synthesis that set
   ``NUM_DIRECTIONS``, from a trial placement with the clock tree and repair
   (run 002), and is frozen with the RTL.

Outline and sizes
-----------------

Utilization is the area of standard cells (fill and decap excluded), taps and
macros over the core area. The macro sizes come from the kit's LEF views.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 34 26 40

   * - Item
     - Size
     - Derivation
   * - Line memory macro
     - 784.48 x 191.34 um
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Map macro
     - 416.64 x 118.78 um
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - Macro area
     - 1.300 mm2
     - 8 x 0.1501 mm2 + 2 x 0.0495 mm2
   * - Standard cells, estimate
     - 0.66 mm2
     - After scan swap, clock tree, hold cells and repair
   * - Core area
     - 3.70 mm2
     - (1.300 + 0.66) / 0.53
   * - Core outline
     - 2,200 x 1,690 um
     - Aspect 1.30, within 1.2 to 1.5
   * - Macro band
     - 2,000.7 x 784.5 um
     - 4 x (2 x 191.34 + 110) + 3 x 10 wide
   * - Margin beside the band
     - 96.2 um west, 102.9 um east
     - (2,200 - 2,000.7) / 2, then the band moves 3.36 um east so that no
       memory edge leaves a sliver of a 7.2 um routing gcell
   * - Logic band height
     - 905.5 um
     - 1,690 - 784.5
   * - Vertical tracks per channel
     - 458
     - 2 x 229, from 110 um at 0.48 um pitch on Metal2 and Metal4

The band fits across the whole allowed aspect range. At 3.70 mm2 the core is
2,107 um wide at aspect 1.2 and 2,356 um at aspect 1.5.

Macro placement
---------------

The eight line memories stand in a band along the north edge. They are turned so
that their pin edges run north to south, and they form four pairs that face each
other across 110 um channels, with 10 um between pairs. Each channel holds the
read registers of its two macros beside their pins, their address and write
registers near the control pins at mid-height, and the read bus that runs south
to the window.

A channel carries 128 read bits, 64 shared write bits, and two addresses with
their enables, about 230 vertical wires in all. That is half of its 458 tracks
on Metal2 and Metal4. The rest is left for pin access, the clock and the SRAM
hold cells. The channel width is confirmed by a global route with no overflow
before the outline is frozen.

The channels open onto the logic band, and the window sits below their mouths
near the middle of the die. Lane 0 and lane 1 sit on either side of the window's
south half, and the formatter at the east edge beside the output pins. The
tagger and the frame timer sit at the west edge beside the input pins, with the
two map macros south of them, unturned, their pin edges facing each other
across a channel. The registers, the bridge and the BIST sit at the south edge
beside the register port. The southwest corner is kept free of macros for the
clock root.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Pixel input, ``clk_pix`` and ``rst_pix_n`` at the southwest corner
     - 29
   * - East
     - RGB output
     - 75
   * - South
     - Register port, ``cfg_irq``, ``clk_cfg``, ``rst_cfg_n``, test ports
     - 100

Signals route on Metal1 to Metal5. The supply grid uses Metal5 (the ring, the
straps over the map memories and the logic band's straps) and TopMetal1.
TopMetal2 belongs to the chip and is not used.

Clock tree
----------

``clk_pix`` enters at the southwest corner. A buffered trunk carries it to a
distribution point under the middle of the line memory band. From there one
ungated tree, the shared tree, carries it to every group of registers. Each RTL
clock gate is cloned once for each group of its registers and placed at the
group's middle, so the gating sits at the groups and not at the root. Below
every tip of the shared tree a register sees the same three cells: the gate or
its clone, the group's driver and the leaf buffer beside it. An ungated group
has a tip buffer in the clone's place, and a group of one leaf has a balance
cell in the driver's place. The ten memory clock pins are tips of the shared
tree too, each behind one to three delay cells that set its lead on its read
registers. ``clk_cfg`` has its own small tree at the south edge.

Release 1.6 replaced the tree of releases 1.0 to 1.5, in which the 65 gates
stood in a cluster at the distribution point and each gate fed its groups
through spokes and hubs of its own (section "Clock power at its cause
(release 1.6)").

The clock stage builds the pixel clock tree by script and finds every cell by
query. It reads the buffers' slow-corner Liberty tables and the platform's wire
values, and builds from the registers up:

1. *Leaves and groups.* The sinks of each gate, spare flops included, are cut
   into leaves of at most eight sinks within a half-perimeter of 300 um, and
   the leaves into groups of at most eight within 500 um. Each cut runs across
   the longer side of the box at the share that keeps the parts even. Each
   leaf gets a buffer at its middle. A group of two or more leaves gets a
   driver at its middle, and a group of one leaf a balance cell.
2. *Gates and clones.* The gate itself serves the group nearest to it and is
   moved to that group's middle. Every other group gets a clone: the same
   cell, ``sg13g2_slgcp_1``, named after the gate with ``_clone`` and a
   number, with its enable, test enable and clock on the gate's nets. It is
   placed at the group's middle and drives the group's driver or balance cell.
   The RTL and its gate wrappers do not change.
3. *Ungated groups.* The ungated registers form leaves and groups in the same
   way, and each of their groups gets a tip buffer in the clone's place.
4. *Shared tree.* The tips are the clock pins of the gates and clones, the
   inputs of the ungated groups' tip buffers and the ten memory clock pins.
   They form clusters of at most eight within a half-perimeter of 450 um, each
   driven by a buffer at its middle. Those buffers form clusters of at most
   eight within 1,100 um, each again with a buffer at its middle, so every tip
   lies two levels below the top. Each top buffer more than 150 um from the
   distribution point is fed by a spoke of one or two segments of equal length,
   whose first buffer stands at the distribution point. The trunk's last
   buffer drives at most eight entries there, and a fan-out level is added
   only where the top has more.
5. *Trunk.* One buffer stands at the port and the others at equal steps along
   a path east along the south edge and then north to the distribution point,
   which keeps clear of the map memories at the west edge.

The distribution point stands midway between the TopMetal1 strap nearest the
band's middle and the next strap west, since the via stacks under a strap take
about half the vertical tracks of its gcells. It lies 128 um below the band's
keep-out, where release 1.4's cluster of gates had its middle, so the trunk
keeps its path and the shared tree's first buffers stay out of the channel
mouths, where the read buses leave the band. With the cluster's top row 20 um
below the keep-out the global route overflowed at the mouth of the third
channel.

The trunk, the spokes, the shared tree and the nets of the gates, clones, tip
buffers and group drivers are routed on Metal4 and Metal5, and the leaves' nets
on the lower layers. The designed cells are then legalized and held in place,
and the layout's repair may neither resize nor remove them or the balance cells.

.. list-table:: Structure of the pixel clock tree in run 030's clock stage
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Count
   * - Gates and clones
     - 176: the 65 RTL gates and 111 clones, one for each group of gated
       registers
   * - Ungated groups
     - 16, each behind a tip buffer
   * - Tips of the shared tree
     - 202: 176 gates and clones, 16 tip buffers, 10 memory clock pins
   * - Clusters of the first level
     - 41, of 2 to 8 tips
   * - Clusters of the second level
     - 7, of 3 to 7 first-level buffers
   * - Spokes
     - 7, one segment each, 545 to 965 um from the distribution point
   * - Fan-out levels at the distribution point
     - None; the trunk's last buffer drives the 7 spokes
   * - Groups and leaves
     - 192 groups (167 with a driver, 25 of one leaf) and 853 leaves

The placement of run 030 is run 029's, and the structure above and the
shared tree's cells are the same in both runs.

The tree builder is given only the nets of ``clk_cfg``. Given the pixel clock's
group nets, it built 0 to 3 levels for groups of about the same
size and left nets of up to 36 sinks unbuilt, so that about a hundred of its
nets had to be split afterwards and the groups reached their registers through
different depths. A net of ``clk_cfg`` that the builder leaves with more than
eight loads is split by script, since the kit's fan-out limit of 8 holds on
clock nets too.

Cell sizes
~~~~~~~~~~

Every clock pin is held to a slew of 0.2 ns at the slow corner. A driver is
timed as a cell into a lumped load at the end of a wire, with its input at
that slew. The wire is a distributed line: it adds 0.38rcL\ :sup:`2` +
0.69rLC\ :sub:`load` of delay and slows the edge by 2.2 times its Elmore delay.
A net's wire is estimated as its points' half-perimeter times 1 + 0.06 (n - 3)
for n points, the usual ratio of a rectilinear Steiner tree. On Metal4 and
Metal5 a wire has on average 0.66 ohm and 0.126 fF per um, on Metal2 and
Metal3 2.04 ohm and 0.176 fF per um.

A buffer of the shared tree sees the whole net and every pin of its cluster as
its load. Each tip, though, sits at the end of a branch of its own, so the
wire's delay and slew are those of the branch to the farthest tip, the reach,
with an eighth of the pins' load at its end. Timed as one line of the net's
whole length, every cluster buffer would look slow and take the largest size.

A leaf is sized for a slew of 0.18 ns at the far end of its wire on this
estimate, a tenth under the plan, since the routed slew of a small leaf can
exceed its estimate. With leaves sized for 0.2 ns, the routed layout of run
029 gave 43 register clock pins over 0.2 ns at the slow corner with
sign-off's extraction, up to 211.0 ps, all behind six ``sg13g2_buf_1``
leaves. Release 1.4's layout read up to 258.4 ps at 40 pins. Sized for
0.18 ns, 40 of run 029's 142 ``sg13g2_buf_1`` leaves take a larger buffer,
and run 030 reads 190.9 ps at most over the 7,535 pins of the pixel clock
tree. The own clock check holds every pin of both clock trees to 0.2 ns at
the slow corner on the routed layout, with sign-off's extraction.

.. list-table:: Choice of the clock cells, and the cells of run 030's clock stage
   :header-rows: 1
   :widths: 22 48 30

   * - Cell
     - Rule
     - Run 030
   * - Trunk
     - The buffer with the least delay per millimetre (subsection "Trunk
       buffer and spacing")
     - 3 ``buf_16``
   * - Shared tree, both levels
     - The size whose delay into its cluster, with the branch to the farthest
       tip, comes nearest 0.25 ns at a slew of at most 0.2 ns; of two sizes
       within 10 ps of each other's error, the smaller
     - First level 41: ``buf_4`` 25, ``buf_8`` 14, ``buf_2`` 1, ``buf_1`` 1.
       Second level 7: ``buf_16`` 6, ``buf_4`` 1
   * - Spoke
     - The least cell area in one or two equal segments whose slew is at most
       0.2 ns and whose delay is at most 0.15 ns plus 0.25 ns per mm
     - 7: ``buf_8`` 6, ``buf_4`` 1
   * - Fan-out level at the distribution point
     - The smallest buffer whose delay is at most 0.25 ns and whose slew is at
       most 0.2 ns
     - None
   * - Gate and clone
     - The RTL gate's cell, ``sg13g2_slgcp_1``
     - 65 gates, 111 clones
   * - Tip buffer of an ungated group
     - The buffer or delay cell whose delay into the group's entry comes
       nearest a clone's delay into the same load
     - 16: ``buf_8`` 10, ``buf_4`` 6
   * - Memory tip
     - One to three balance cells (subsection "Balance and skew")
     - 12 on the 10 pins
   * - Group driver
     - The size whose delay, added to the mean delay of its leaves, comes
       nearest 0.50 ns, its own share held within 0.08 to 0.30 ns, at a slew
       of at most 0.2 ns; of two sizes within 10 ps, the smaller. Resized later
       on the global route (subsection "Balance and skew")
     - 167: ``buf_4`` 61, ``buf_8`` 60, ``buf_1`` 18, ``buf_16`` 15,
       ``buf_2`` 13
   * - Balance cell of a group of one leaf
     - The buffer or delay cell whose delay into the leaf comes nearest the
       same share
     - 25: ``dlygate4sd1_1`` 18, ``buf_4`` 7
   * - Leaf
     - The smallest buffer whose delay is at most 0.40 ns and whose slew is at
       most 0.18 ns at the far end of its wire
     - 853: ``buf_2`` 646, ``buf_1`` 102, ``buf_4`` 102, ``buf_8`` 3 (run
       029, sized for 0.2 ns: ``buf_2`` 650, ``buf_1`` 142, ``buf_4`` 61)
   * - Balance
     - ``sg13g2_buf_1`` and the delay cells that give the most delay for their
       area, the one nearest the missing delay
     - 24 ahead of clusters, 189 ahead of tips, 3 ahead of read register
       leaves

The counts are those of run 030's clock stage as the cells were inserted,
before the groups' cells were resized. The balance cells are ``buf_1``,
``dlygate4sd2_1`` and ``dlygate4sd3_1``, with 0.156, 0.362 and 0.650 ns from a
0.1 ns slew into 10 fF. Where no buffer meets a delay plan, the fastest one
within the slew is taken, and the stage log counts such drivers (none in run
030).

The shared tree's buffers switch in every cycle, so their size counts in the
clock power. The first trial tree (run 028, variant A) had clusters of 450 and
800 um, each buffer sized for 0.15 ns into its net timed as one line, and took
69 buffers, 55 of them ``sg13g2_buf_16``, with 1.51 mW of cells and 36.5 mm of
wire. Sized for the stage plan of 0.25 ns with the reach timed as a branch, in
clusters of 450 and 1,100 um, the tree took 55 buffers and 32.5 mm on the
global route's estimate (run 028), and the release's tree of 55 buffers has
28.55 mm of routed wire (run 030). The first level's clusters reach over about
500 um, so a cell drives each within the stage plan, and the second level's
1,100 um keeps a driver within the slew plan on its longest net.

Every register below a tip sits behind the same two cells, so the group's
cells are sized to one delay: the driver and the mean of its leaves come near
0.50 ns. In run 030's clock stage that sum was 0.373 to 0.531 ns, median 0.499
ns, as sized, against 0.352 to 0.538 ns with the smallest drivers, on the
estimate before any wire was timed. An ungated group's tip buffer takes a
clone's delay, so that every tip leads to the same delay (design review,
CP-1).

A leaf's net is short, so its routed delay stays close to the estimate, and the
leaves are most of the tree's cells. Held to 0.25 ns their cells were mostly
``sg13g2_buf_4`` and ``sg13g2_buf_8`` and took 2.85 mW (run 014), so a leaf
may take 0.40 ns, and its span is 300 um instead of 220 um, which still keeps
the slew plan. The longer nets keep 0.25 ns: with their drivers sized for slew
alone, routed delays strayed up to 0.26 ns from the estimate and the routed
spread between registers grew from 0.27 to 0.52 ns (run 014).

Trunk buffer and spacing
~~~~~~~~~~~~~~~~~~~~~~~~

A stage of the trunk is a buffer driving a wire of length L into the next
buffer. The buffer's delay and slew come from its slow-corner tables at the
settled input slew. Each buffer's delay per millimetre has a flat minimum,
searched up to 1.5 mm:

.. list-table:: Repeated buffers on a Metal4 and Metal5 clock wire, slow corner
   :header-rows: 1

   * - Buffer
     - Input capacitance
     - Best spacing
     - Delay per mm
     - Slew at each input
   * - ``sg13g2_buf_2``
     - 2.5 fF
     - 1,500 um
     - 0.50 ns
     - 0.59 ns
   * - ``sg13g2_buf_4``
     - 3.5 fF
     - 1,500 um
     - 0.36 ns
     - 0.36 ns
   * - ``sg13g2_buf_8``
     - 8.0 fF
     - 1,475 um
     - 0.263 ns
     - 0.27 ns
   * - ``sg13g2_buf_16``
     - 15.9 fF
     - 1,350 um
     - 0.224 ns
     - 0.22 ns

The trunk uses ``sg13g2_buf_16``. The path from the port to the distribution
point at (1,096.9, 793.1) um is 1,812 um long (1,072 um east, 741 um north, run
029), so it takes two segments of 906 um and three buffers, one of them at the
port. A 906 um stage takes 0.211 ns (0.179 ns in the buffer, 0.032 ns in the
wire) with a slew of 0.12 ns at each input. Only the trunk is that long. The
spokes of the shared tree run 545 to 965 um from the distribution point to
their buffers of the second level and take one segment each (runs 029 and
030).

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

A gated register is clocked through the trunk, the shared tree, its gate or
clone, its group's driver and its leaf. The plan gives each part its delay at
the slow corner. The release's figures for the parts are the clock stage's
own, on its global route, and come in two parts: the arrival at the tips'
clock pins, and the delay from a tip's clock pin to the middle of its
registers. The registers' mean arrival and the insertion are those of the
routed layout on sign-off's extraction.

.. list-table:: Insertion delay budget, slow corner
   :header-rows: 1
   :widths: 34 10 12 44

   * - Segment
     - Cells
     - Plan
     - Run 030
   * - Trunk, port to the distribution point, 1.81 mm
     - 3
     - 0.6 ns
     - 1.213 to 1.420 ns at the tips' clock pins, trunk and shared tree
       together, after the clusters' balance cells (the gates and clones at
       1.075 to 1.429 ns before them), clock stage
   * - Shared tree: a fan-out level, a spoke, two levels of clusters and the
       balance cells ahead of each cluster
     - 2 to 9
     - 1.1 ns
     - With the trunk
   * - Gate or clone, or an ungated group's tip buffer
     - 1
     - 0.3 ns
     - 0.410 to 0.655 ns from a tip's clock pin to the middle of its
       registers, median 0.568 ns, after the groups' resizing, clock stage
   * - Group driver, or the balance cell of a group of one leaf
     - 1
     - 0.25 ns
     - With the gate
   * - Leaf buffer
     - 1
     - 0.4 ns
     - With the gate
   * - Balance cells at a tip
     - 0 to 3
     - None
     - 189 cells, up to three a tip, on the 192 register tips, clock stage
   * - Registers, mean arrival
     -
     - 2.65 ns
     - 1.861 ns, sign-off, in ``func_full``, against 2.021 ns in release 1.5
       (run 027) and 1.845 ns in run 029
   * - Insertion, the latest sink
     -
     -
     - 2.140 ns, own clock check, in every mode
   * - Target
     -
     - 3.0 ns
     -

The trunk's first two buffers each drive a stage of 906 um, about 0.21 ns,
and the last drives the spokes at the distribution point, about 0.55 ns in all
(subsection "Trunk buffer and spacing").
The plan counted 1.1 ns for a shared tree of longer branches. The tree as
built has two levels of clusters at about 0.25 ns each and spokes of one
segment, and together with the clone it takes about the time of release 1.5's
distribution levels, gate and spoke. The registers therefore arrive earlier
than in release 1.5, at 1.861 ns against 2.021 ns at sign-off's slow corner
(runs 030 and 027). In the trial they came 0.20 ns earlier than with release
1.4's tree on the same RTL (run 028). The latest sink arrives at 2.140 ns, so
the margin to the 3.0 ns target is 0.86 ns on the routed layout (run 030).

Every tip leads to the same depth below it, so the depth of a sink follows from
its class. The stage counts the cells from each clock port to every sink, and
the plan is the deepest path that the structure allows. A gated register's path
may hold 19 cells: the three trunk buffers, a fan-out level at the distribution
point, two spoke segments, the two levels of clusters, two balance cells ahead
of each of its two clusters, three balance cells at its tip, then the gate or
clone, the group's cell, a read register leaf's delay cell and the leaf. An ungated register has its tip buffer in
the clone's place. A memory clock pin ends at its one to three tip cells below
the clusters. Release 1.5's tree was planned at 16: the trunk, two distribution
levels, two balance cells ahead of the gate, the gate, a fan-out level, two
spoke buffers, three balance cells ahead of the group, the group's driver and
the leaf. The configuration clock's plan is seven: two levels from the port, a
balance cell, a gate or its ungated driver, and three levels of tree.

The plan is fixed, so that an added level stops the stage rather than raising
the bound. The stage stops where the trunk has more than three buffers, the
distribution point more than one level, the shared tree more than two levels of
clusters or a spoke more than two segments, and where any sink is more than 19
cells (``clk_pix``) or 7 cells (``clk_cfg``) from its port. The count of a sink
includes every cell on its path, a read register leaf delay too. The stage also
stops on an insertion delay over 3.0 ns or a skew over 0.6 ns at any sink,
memories included, at the slow corner in each of the three modes.

.. list-table:: Cells from the port to each ``clk_pix`` sink, run 030
   :header-rows: 1

   * - Cells
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Sinks
     - 1
     - 8
     - 387
     - 1,834
     - 3,488
     - 294

The 6,012 sinks lie 7 to 12 cells from the port, against the plan's 19 at most
(8 to 12 in run 029). The sink at 7 cells is a memory clock pin behind one tip
cell. The release's deepest path, 12 cells, runs through the three trunk
buffers, a spoke, a balance cell and a buffer of the second level, a buffer of
the first level, two balance cells at its tip, the gate, the group's driver and
the leaf. Every gated register lies at one depth below the shared
tree, balance cells aside: the own clock check finds all 5,897 at one depth and
the 105 ungated registers behind their tips at the same depth, in every mode
(design review, CP-2). ``clk_cfg`` has its 167 sinks 4 to 7 cells from its port
(run 030).

Balance and skew
~~~~~~~~~~~~~~~~

The tree is planned for a skew of at most 0.6 ns over every sink, memories
included, and about 0.3 ns between registers. Every sink shares the trunk, and
the shared tree is balanced by arrival time, not by length. Balanced by wire
length, the tips would lead to different depths: a memory clock pin on a tip
would be clocked at about 1.7 ns, an ungated group at about 2.35 ns and a gated
register at about 2.65 ns, about 0.95 ns of skew (design review, CP-1).

The stage times the tree on a global route of the placed design, so that the
spokes, the shared tree and the groups' nets are estimated on Metal4 and Metal5
with their detours. Balanced on the placement estimate, the tree of run 014
left setup 0.156 ns short on the global routes of the same placement. The stage
balances in this order:

1. *The shared tree at its tips, cluster by cluster.* The target is the latest
   arrival at a tip's clock pin less 50 ps. Each cluster of the second level,
   and then each of the first, gets up to two cells ahead of its buffer for
   the delay that all of its tips lack, where that is more than 50 ps. Within
   a cluster the tips are reached within a few picoseconds, so the delay that
   they lack is common to them and one chain serves all. The memory clock pins
   are balanced here with the other tips. In run 030 one cluster of the
   second level and 23 of the first took one cell each. The gates and clones
   were clocked at 1.075 to 1.429 ns before this step, and every tip's clock
   pin at 1.213 to 1.420 ns after it.
2. *The groups' cells.* The delay below a tip runs from its clock pin to the
   middle of its registers' arrivals. In each of two rounds, each timed on the
   global route again, a group driver more than 40 ps above the median delay
   takes the next larger size, and one more than 40 ps below it the next
   smaller size whose slew into its load stays within the plan. A balance
   cell of a group of one leaf moves the other way among the buffers and
   delay cells of at most 0.25 ns. In run 030 the delay below a tip was
   0.417 to 0.658 ns (median 0.570 ns) after the first round and 0.410 to
   0.655 ns (median 0.568 ns) after the second, and the two rounds changed
   25 and 8 cells. The outliers sit at the smallest or largest size or at the
   slew limit, so few of them moved.
3. *Each tip by its registers.* The target is the latest middle of a tip's
   registers less 50 ps. Each tip whose middle is more than 50 ps short of it
   gets the balance cell nearest the missing delay, up to three a tip, and a
   tip that the last cell took more than 50 ps past the target gets the next
   faster cell in its place. No tip then ends more than 50 ps from the target
   on either side. In run 030 the tips took 189 cells in four rounds, and
   their middles ended at 1.884 to 2.018 ns, with a spread within a tip of up
   to 0.122 ns.
4. *The memories' tips*, below.
5. *The read register leaves*, below.

The configuration clock's gates and its ungated driver are balanced as the tips
are, within 40 ps.

The tips' clock pins are balanced on their slow-corner arrivals. A register's
arrival for steps 2 and 3 is the mean of its slow-corner arrival and its
fast-corner arrival scaled to the slow corner by the ratio of the registers'
mean arrivals (2.14 in run 030). Balanced at the slow corner alone, the
branches drifted apart at the fast corner, since cells of different sizes
and loads scale differently between the corners, and neighbouring scan flops on
two branches were clocked 0.13 ns apart there. The cells come in steps of 0.16
to 0.65 ns, so a wider tolerance saves few cells (run 009).

Balanced by the registers' middles at each tip alone, a trial tree put a delay
cell ahead of every tip of a cluster but the one whose group was slowest, 170
to 270 cells that switch in every cycle. Balancing the shared tree at its tips'
clock pins first left 181 balance cells in all in the trial (run 028). The
release has 219, 213 on ``clk_pix`` ahead of its clusters and tips and 6 on
``clk_cfg``, which take 0.513 mW (run 030).

*Memory tips.* Each memory clock pin gets one to three cells of its own that
set it ahead of its read registers. Its target is

    max(earliest read register - 0.40 ns, latest register - 0.45 ns)

on the slow-corner estimate. The lead of 0.40 ns is what the read path, 6.5 ns
of access at 7.692 ns, needs against the derates: leads of 0.24 to 0.39 ns on
this estimate gave +0.22 ns at sign-off (run 018). A memory also holds its
write data, address and controls 0.39 to 0.41 ns past its clock at the fast
corner, so an early memory clock eases the hold of its inputs. Clocked with
the registers, a memory needed two delay cells on most write data pins. The
target is held no earlier than the latest register less 0.45 ns, so that the
skew over every sink keeps its 0.6 ns limit with a margin for the routed wires:
held at 0.50 ns, the memories of the first routed layout of the new tree came
0.06 ns earlier against the latest register than on the estimate, and the skew
over every sink read 0.600 ns. Each round adds,
ahead of every pin more than 30 ps short of its target, the balance cell whose
delay comes nearest the missing time, and then times the tree again. The first
round gives every pin a cell, so every memory tip has the same structure. In
run 030's clock stage the latest register was at 2.072 ns, so the skew bound
set the target of all ten memories at 1.622 ns, and the pins ended at 1.599 to
1.675 ns with 12 cells. On the routed layout the memory clock pins arrive at
1.587 to 1.663 ns (mean 1.619 ns) and the registers at 1.797 to 2.140 ns (mean
1.954 ns), at the slow corner in the own clock check on sign-off's extraction
(run 030). The memories lead the mean of their read registers by 0.234 to
0.392 ns, against the planned 0.40 ns.

*Read register leaves.* Where the skew bound holds a memory later than its own
lead, its earliest read registers come less than 0.40 ns after it. A delay cell
then goes ahead of each leaf of a line memory's read registers whose earliest
register comes sooner, held so that no register passes the tree's latest
register, which keeps the skew over every sink. The registers launch their
paths into the window later by as much, which those paths have. In run 030's
clock stage the line memories led their earliest read registers by 0.252 to
0.292 ns, and 3 cells on the leaves of ``u_line0`` took its lead to 0.240 ns,
the least (in run 029, 13 cells on five line memories' leaves). At 7.692 ns
the read data path has about 0.25 ns before skew, and routed clock arrivals
move up to 0.1 ns from the estimate. The worst read data path kept +0.212 ns
of setup at sign-off (run 030).

The remaining skew between registers is the 50 ps either side of the target,
the spread within a tip and the corners' drift. On the routed layout of run
030 sign-off's register skew is 0.327 ns, and the own clock check reads the
registers' arrivals within 1.797 to 2.140 ns and the skew over every sink,
which the memories set, at 0.553 ns, in each of the three modes at the slow
corner (run 029: 0.291 ns and 0.493 ns). The trial's global route gave 0.208
to 0.229 ns between registers and 0.514 to 0.522 ns over every sink (run 028).

The 5% derate scales every sink's late arrival alike, so it widens the spread
of late arrivals by 5% of the spread below the distribution point. On a path
between two registers it makes the launch clock late and the capture clock
early over the part that they do not share. Registers below different clusters
of the second level part at the distribution point, with about 1.3 ns each
below it (the registers' mean of 1.861 ns at sign-off in run 030 less the
trunk's estimated 0.55 ns), so such a path loses about 0.13 ns at the slow
corner although its clocks arrive together. Registers of one group share all
but their leaves. Every port budget counts from the mean clock arrival at the
block's registers, because the neighbouring blocks balance their trees to this
one.

Gate enables and spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable now reaches the gate and its clones across the logic band, up
to about 1.5 mm apart. Right after the cloning, on the placement estimate, the
layout's design repair buffers every net for slew, load and fan-out, as the
placement stage's repair does, so each enable is buffered as a data net (127
buffers on 93 nets in run 030's clock stage). The setup repair after the tree
then times each enable to its farthest clone. Repaired after the tree on the
global route's estimate instead, the same repair also buffered line memory read
data nets, one by 0.42 ns, and setup ended at -0.009 ns (run 028, variant B).

An enable is launched by a register and captured at a gate's clock pin, so its
time grows by as much as the gate's clock comes later against the registers'.
By the plan a clone is clocked about 0.95 ns before its registers (clone, group
driver, leaf), where a gate at release 1.5's cluster was clocked about 1.3 ns
before them, a gain of about 0.35 ns (design review, CP-4). In run 030's
clock stage the delay below a tip is 0.410 to 0.655 ns. The kit's clock gate
cell has setup arcs on ``GATE`` and ``SCE`` against ``CLK``, so sign-off
times every enable of a gate or clone as a setup end. Setup holds at
+0.212 ns or more in both functional modes at the slow corner, and at
+3.379 ns in scan shift (run 030).

The test enables of the 176 gates and clones have a branch of their own from
the ``scan_en`` input buffer, built as the shared tree is: clusters of at most
eight within 450 and 1,100 um, spokes from the distribution point and one
buffer there on the input buffer's net (57 buffers in run 029's layout).
The gates and clones stand all over the logic band and are clocked before
their registers, so their ``SCE`` pins have less time than the flops' scan
enables, and on the flops' buffer tree the setup repair of some builds left
them at the end of long chains. The branch's buffers are data cells, which the
repair may size.

Each spare flop's clock pin joins, at placement, the gated clock net of the
nearest functional flop of its domain (section "ECO readiness (release 1.4)").
The clock stage takes it as one of that gate's sinks, so it falls into a leaf
and a group with the registers around it and ends behind the gate or clone that
serves that group. The own spare check holds each spare flop to the RTL gate,
or a clone of it, of a functional flop of its domain within 25 um of the
nearest one to its group.

Clock power
~~~~~~~~~~~

The plan counted the classes that go against those that the new tree adds, at
the workload's activity. The trial estimated both trees at the typical corner
with the stage's global routes as parasitics and the activity of the
workload's full-load window on each stage's own netlist (``make
clock-power-estimate``), as sign-off measures the clock power figure. With
every gate open the old tree's gated classes would count about 1.4 mW more and
hide a tree that saves nothing (design review, CP-3).

.. list-table:: Clock power at full load, typical corner, in mW
   :header-rows: 1
   :widths: 28 20 26 26

   * - Class
     - Plan
     - Run 028, estimate
     - Run 030, sign-off
   * - Spokes, hub drivers and balance cells of the old tree, and its 65
       pixel clock gates
     - About 3.5 go (run 027)
     - Release 1.4's tree on the same RTL: spokes 0.718, hub drivers 0.479,
       distribution 0.154, balance cells 0.200 and 0.530, gates 0.346
     - Release 1.5's tree (run 027): spokes 0.693, hub drivers 0.461,
       distribution 0.158, balance cells 0.209 and 0.479, gate fan-out
       0.009, gates 0.343
   * - Shared tree
     - About 1.0, 40 buffers and 25 mm of wire
     - 0.611 for 55 buffers, with 32.5 mm of wire
     - 0.599 for 55 buffers, with 28.55 mm of wire
   * - Gates and clones
     - About 1.0, about 175 clones
     - 0.320 for the 71 RTL gates of both clocks, 0.582 for 111 clones
     - 0.318 for the 71 RTL gates of both clocks, 0.576 for 111 clones
   * - Tip delays
     - About 0.1
     - 0.129 for 16 ungated tips, 0.044 for 24 memory tips
     - 0.129 for 16 ungated tips, 0.039 for 12 memory tips
   * - Balance cells ahead of the clusters and tips
     - With the tip delays
     - 0.430 for 181
     - 0.513 for 219
   * - Wire of the whole tree
     -
     - 3.344, against 4.200 for release 1.4's tree
     - 2.898, against 3.657 for release 1.5's tree
   * - Total
     - 9.7 to 10.2
     - 10.800, against 11.819 for release 1.4's tree
     - 10.462, against 11.212 for release 1.5's tree (run 029: 10.360)
   * - Blanking, the whole block, share of full load
     - About 5%
     - 5.6%, against 3.7%
     - 5.5%, against 3.6%
   * - Binned, the whole block, share of full load
     - About 32%
     - 32.4%, against 30.9%
     - 32.4%, against 30.8%

The class rows hold each class's cells with their switching into the tree's
own inputs. The switching into the wire, the flops' clock pins and the
memories' clock pins has rows of its own in the records. Run 028's record
gives every class of both trees of the trial, and the records of runs 029
and 030 every class of releases 1.5 and 1.6 on their routed layouts. In the
release the classes that go took 1.530 mW of cells and the wire falls by
0.759 mW, while the shared tree, the clones, the tip buffers and the memory
tips add 1.343 mW (run 030). The
leaves and group drivers stay much as they were. Blanking power rises by about
the shared tree's power, since it toggles whenever the clock runs, while the
gates at the root used to stop their spokes and hubs too. Binned power rises
by about three quarters as much.

Sign-off measures 10.462 mW on the routed and extracted layout (``make
clock-power``, run 030), 0.54 mW under the bound of 11.0 mW. Run 029 read
10.360 mW: in run 030 the larger leaves (subsection "Cell sizes") take
0.108 mW more and the 34 more balance cells 0.073 mW more, while the group
drivers take 0.049 mW less. The trial's estimate of the same tree,
10.800 mW, read 0.34 mW high. On release 1.4's own
layout the same estimate read 0.49 mW above sign-off's figure, in the wire,
most of it the leaves' short nets, whose global routes take detours that the
detailed route does not (run 028). The release's figure is above the plan's 9.7
to 10.2 mW for two reasons. The shared tree has 55 buffers and 28.55 mm of
wire against about 40 buffers and 25 mm planned, and with all of its
switching, its wire's included, it takes 1.186 mW against about 1.0 mW. The
tip buffers and memory tips take 0.168 mW, and the 219 balance cells ahead of
the clusters and tips another 0.513 mW, all switching in every cycle, where
the plan counted about 0.1 mW of delay at the tips. The delay below a tip
ranges from 0.41 to 0.66 ns, and each early tip takes a cell. The clones take
0.576 mW against about 1.0 mW planned, which makes up part of the difference
(run 030).

Hold repair
~~~~~~~~~~~

The clock stage repairs hold only where it misses on its estimate, and the ECO
brings every end to its target on the extracted layout. Sign-off must see at
least 50 ps of hold slack at the fast corner in every mode, and its
configuration holds that figure, with setup at least +0.10 ns, as goals. The ECO
times the routed layout on the same extraction as sign-off: the routed DEF is
extracted with the kit's rules in a session of its own, and each corner reads a
copy of it with the capacitance 12% higher at the slow corner and 12% lower at
the fast one. The port budgets' reference register is then chosen again on the
extracted wires. On release 1.6's layout the layout tool's own extraction had
given the wires about 40% less delay, and the ECO read the worst input port
paths 20 ps kinder than sign-off, the memories' inputs 8 to 10 ps and register
paths up to 13 ps. With the same extraction every one of sign-off's 30 worst
hold paths reads within 0.4 ps of sign-off (run 031).

The ECO aims at 65 ps everywhere, 15 ps past the target. The nets that a pass
changes are timed on estimated wires, and the first pass of release 1.7's ECO
read 55 ps once they were routed and extracted. The ECO therefore runs twice,
and its second pass brings those ends back to 65 ps. Sign-off reads the result
within a picosecond, +0.0654 ns on release 1.7. Before its hold repair the ECO
sizes up cells on paths under 0.55 ns of setup slack. Only sizing is used, so
the routes change little. At the speed grade's 7.692 ns the line memories' read
data keeps about +0.2 ns, and the grade's target is +0.10 ns (section "Speed
grade: 130 MHz").

Power grid
----------

The grid uses TopMetal1 vertical straps 10 um wide every 83.78 um, a sixth of
the line-memory pair pitch, with an 8 um core ring on Metal5 and TopMetal1. The
turned line memories have their Metal4 supply stripes running east to west, so
the TopMetal1 straps cross those stripes and reach down by stacked vias through
Metal5. The pitch puts a ``VDD`` strap near the middle of every channel and one
over each line memory's 39 um strip beside its pin edge, where its ``VDD!``
stripes lie. Metal5 straps cross the unturned map macros' upright Metal4 pins.
``VDDARRAY!`` joins ``VDD``.

The Metal1 rails reach the TopMetal1 straps by via stacks of three cuts in a
row. Horizontal Metal5 straps, 2.5 um wide and one per net every 83.16 um, cross
the logic band and join the TopMetal1 straps only, never the rails below. None
lies within 100 um of the line-memory band's keep-out, where the read buses
turn toward the window, and the highest runs 138 um below it. The centre taps
lie 54 um below the keep-out, 85 um (``VDD``) and 127 um (``VSS``) from the
nearest Metal5 strap, and the rails beside them carry the largest share of
their current limit (run 008). A strap closes part of the Metal5 tracks of its
gcell row (12 of 17 at 5 um, 6 at 2.5 um), and at 5 um wide and up to the band
the straps left the global route a track short beside the lanes and below the
channel mouths in some placements (run 008). The plan had Metal5 straps joined
down to the rails, but such a strap over a rail of its own net forms a
continuous wall of via stacks that closes Metal2 to Metal4 to vertical wires
along the whole width of the core (11,189 tracks of global-route overflow with
them). Without any Metal5 in the logic band, current spread sideways only
through the rails and the ring, and the static drop was 2.3% (see the design
review, AR-1). The Metal5 straps joined only upwards give
the sideways path without the walls.

Each rail has five TopMetal1 tap pins, at the four corners and at the centre,
and these are the only feed points in the IR analysis. The Rana-DMS Block
Implementation Specification allows a static drop of 2% per rail at 1.25 times
full-load power. Drop is linear in current, so the limit is checked as 1.6% on
the full-load workload, which is 19.2 mV on the nominal 1.2 V supply. The
current density of every strap is held within the kit's DC limits.


Power
=====

Full load is random-texture frames at full rate with every line memory active,
which is the testbench's workload run. Standard-cell power is the power of every
cell except the ten macros. The blanking and binned figures are standard-cell
power over full-load standard-cell power. All three figures are measured on the
final netlist with the activity of the testbench's workload, blanking and binned
runs, each shorter than 50,000 cycles.

Frame time runs from the start-of-frame beat to the frame's last output beat.
The four flush lines at the end of a frame run at nearly full load, and the
latency bound forces them, so they count as frame time. The blanking figure is
measured from the last output beat of a frame to the next start of frame, and
the blanking run holds at least 20,000 such clocks. The full-load and binned
figures are taken over frame time. Binned frames arrive at a quarter of the
pixel rate with the cluster taps idle, and their figure is estimated near 30%.

.. list-table:: Power targets
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Limit
   * - Vertical blanking, clock running
     - 15% of full load at most
   * - Binned mode
     - 35% of full load at most
   * - Flops behind clock gates
     - 90% at least
   * - SRAM enabled without a read or write
     - Never


Targets
=======

The targets come from the Rana-DMS Block Implementation Specification, Physical
Targets and Function.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Pixel clock
     - 118 MHz (8.474 ns) at the slow corner, 1.08 V and 125 C, with OCV; the
       speed grade of release 1.3 runs at 130 MHz (7.692 ns) under the same
       conditions
   * - Configuration clock
     - 50 MHz (20 ns), asynchronous to the pixel clock
   * - Scan shift
     - 25 MHz (40 ns) on both clock ports
   * - Clock uncertainty
     - 0.25 ns for setup, 50 ps for hold
   * - Modes
     - Functional full resolution, functional binned, scan shift
   * - Test
     - Full scan, with clock gating throughout
   * - Pixel input delay
     - 3.4 ns
   * - RGB output delay
     - 4.2 ns
   * - Register port delay
     - 9 ns in and out
   * - Clock entry
     - Southwest corner
   * - Insertion delay
     - 3.0 ns at most
   * - Skew
     - 0.6 ns at most
   * - Outline
     - Rectangle with an aspect ratio of 1.2 to 1.5
   * - Utilization
     - 53%
   * - Pin sides
     - Pixel input west, RGB output east, register port south
   * - Signal layers
     - Metal1 to Metal5
   * - Supply grid layers
     - Metal5 and TopMetal1, TopMetal2 unused
   * - Supply taps
     - Five per rail from the chip's grid, at the four corners and the centre
   * - Static IR drop
     - 2% per rail at most at 1.25 times full-load power
   * - Supply straps
     - Within the kit's DC current limits
   * - Blanking power
     - 15% of full-load standard-cell power at most
   * - Binned power
     - 35% of full-load standard-cell power at most
   * - Gated flops
     - 90% at least
   * - SRAM enable
     - Never high without a read or write
   * - Latency
     - 4 lines + 18 clocks at most
   * - Throughput
     - 236 Mpixel/s, two pixels per clock; 260 Mpixel/s in the speed grade
   * - Size
     - About 30,000 standard cells and ten SRAM macros


Release 1.2: functional ECO
===========================

Release 1.2 added the interrupt and the revision in ID without a new layout:
its build rebuilt release 1.1's layout from commit ``5150175``, copied the new
RTL's changed cones into that routed database (55 cells added, 20 removed, no
old cell moved) and signed it off against release 1.1 with a ``frozen`` check.
Its flow and scripts are in its commit, ``bc0b0bd``, and its records are runs
016 and 017. Release 1.3 is a full implementation from the RTL, so these
stages are no longer part of the build.


Speed grade: 130 MHz (release 1.3)
==================================

Release 1.3 is a faster speed grade of the same block, pin for pin. The pixel
clock runs at 130 MHz (7.692 ns) in ``func_full`` and ``func_binned``, at the
slow corner (1.08 V, 125 C) with OCV, 0.25 ns setup and 50 ps hold uncertainty.
``clk_cfg`` stays at 50 MHz and scan shift at 25 MHz. Function, registers and
the interrupt, the outline, the ten macros, every pin's place and the pin order
stay as in release 1.2, and ID stays 0x444D5302, since the RTL is unchanged;
firmware tells the grade by the clock it runs, not by a register. Every other
target of the section "Targets" holds as before.

Chip integration changes its clock and takes new figures with the new layout:
full-load current rises with the clock (about 10% more at each supply tap, and
the block's own static drop from about 13.4 to about 14.8 mV, which counts
against the drop shared between the levels), the mean register arrival that the
neighbours balance their trees to comes from the new tree, and the hand-off
timing models and SPEF are written anew at 130 MHz. The integration notes give
the new figures from the release layout.

The locked limits give the longest period, 8.474 ns, so they judge the faster
grade too. The 7.692 ns period is set in the constraints of each functional mode
and of the layout, in ``design.json``, and so in the bench's ``+period_ns`` in
every place that runs the bench: sign-off, CI, the power check and the netlist
checks. The floorplan places every pin from ``doc/pin_order.csv``, and the
hand-off compares the pin order written from the final layout with that file
byte for byte.

Period budget by path kind
--------------------------

Release 1.2's sign-off slack moves by the period change, 0.782 ns, on every
setup path of ``clk_pix`` that the period bounds on both ends; paths to and
from the scan ports, whose budget is 40% of the period, move by 0.469 ns. The
trial of the unchanged RTL at 7.692 ns (run 018) shows where the time goes
after synthesis at the new period, at placement and after the clock tree's
repair. Every kind must end at +0.10 ns or more at the slow corner on the
routed, extracted layout. That is the grade's setup target in the functional
modes: the line memories' read data cannot reach the 0.5 ns that releases 1.0
to 1.2 kept, since 7.692 ns less 0.25 ns of uncertainty, 6.84 ns of derated
access and about 0.35 ns of setup leave about 0.25 ns before any clock skew.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 14 42

   * - Path kind
     - Release 1.2 at 8.474 ns
     - Same layout at 7.692 ns
     - Trial after the tree (run 018)
     - Plan
   * - Window rows to lane stage 1 (full resolution)
     - +0.667
     - -0.115
     - over +0.4
     - Size the undersized complex gates (``a221oi_1``, ``o21ai_1`` driving 70
       to 80 fF) by the layout's repair inside the existing stages. No stage is
       added and no register moves.
   * - Lane stage 1, binned
     - +0.865
     - +0.083
     - over +0.4
     - As above.
   * - Line memory read data into the read registers
     - +0.955
     - +0.173
     - +0.058
     - 6.4 to 6.6 ns of access (6.84 ns on the worst path with the late
       derate), one wire to a read register at the pin and the scan flop's setup
       of about 0.35 ns leave no room for logic. The slack of this kind is set
       by the skew between a memory and its own read registers: the memories
       are clocked 0.3 ns before the mean of all registers, within the 0.6 ns
       skew over every sink, but a read register that arrives early takes part
       of that lead away (in the trial ``u_line6``'s clock pin arrived 0.10 ns
       after its earliest read register, with the derates). The clock stage
       therefore puts a delay cell ahead of each read register leaf whose
       earliest register comes less than 0.40 ns after its memory, held below
       the tree's latest register, and the ECO sizes the read registers' input
       wiring.
   * - Clock gate enables from input ports
     - +1.529
     - +0.747
     - +0.269
     - The gates are clocked about 1.2 ns before the registers that the port
       budget counts from; repair sizes the enable cones.
   * - Input and output ports (3.4 ns and 4.2 ns)
     - +1.402
     - +0.620
     - over +0.4
     - Budgets stay in ns; port buffers and cones sized by repair.
   * - Memory inputs
     - +4.874
     - +4.092
     - over +0.4
     - None.
   * - Crossings, ``clk_pix`` to ``clk_cfg`` (bound one pixel period)
     - +4.424
     - +3.642
     - over +0.4
     - The bound becomes 7.692 ns in every mode. Register port paths inside
       ``clk_cfg`` (9 ns of 20 ns) do not move.
   * - Crossings in scan shift (``response_error`` to ``cfg_rdata[17]``)
     - +4.303
     - +3.521
     - not timed in the trial
     - As above: the bound is the functional pixel period in scan shift too.
   * - Recovery of the synchronized pixel reset at the flops' ``RESET_B``
     - +5.412
     - +4.630
     - over +0.4
     - None.
   * - Hold, every mode
     - +0.063
     - unchanged
     - repaired
     - At least +0.05 ns with at most 1,000 hold buffers.

Pipeline and latency
--------------------

P stays 9 clocks, with the stages of section "Pipeline and latency". A new
stage, or a cut retimed between the window and lane stage 1, would hold at
least 1,036 flops over both lanes (about 65,800 um2, 1.77 points of
utilization), which the fixed outline cannot take, and it would make outputs
leave one clock later than the interface document gives. Latency stays four
lines plus 11 clocks at full resolution and four lines plus 17 in binned mode,
against the bound of 18; at 130 MHz 11 clocks are 84.6 ns and 17 are 130.8 ns.
Throughput is two pixels per clock, 260 Mpixel/s.

Clock tree
----------

The tree keeps release 1.2's structure: the trunk from the southwest port, two
distribution levels, the gate cluster, spokes, hubs, groups and leaves, at most
16 levels. Release 1.6 replaces it (section "Clock tree"). Insertion stays at
most 3.0 ns (about 2.1 to 2.4 ns, under a third of the period) and skew at most
0.6 ns over every sink, the memories included, in every mode. The clock slew at
the registers stays within 150 ps at the typical corner.

Clock power scales with the rate. Release 1.2's tree draws 9.897 mW at 118 MHz,
of which the ``clk_cfg`` tree takes 0.063 mW, which does not scale; at 130 MHz
the same tree draws 10.90 mW. Release 1.1's bound of 10.0 mW therefore cannot
hold, and the grade's bound is 11.0 mW at full load, which keeps the clock's
energy per cycle within 1% of release 1.2's and leaves room for the few leaf
buffers that sizing may need.

Power and grid
--------------

Dynamic power scales with the clock, so full-load power rises from 69.8 mW to
about 77 mW, plus what upsizing adds. Static drop rises from 1.12% to about 1.23%
against 1.6%, and the worst strap current from 53.2% to about 58.6% of its
limit. Blanking and binned power are shares of full load and stay near 3.9% and
31%. The memories' power per access does not change; their share rises with the
access rate.

Area
----

The core is 2,199.84 um by 1,689.66 um (3,716,982 um2), so one point of
utilization is 37,170 um2. Release 1.2 stands at 53.48%, which leaves about
19,300 um2 under the own check's 54%. No flop is added. Synthesis at 7.692 ns
gives 1,243 more cells and 6,715 um2 more than at 8.474 ns (run 018); sizing and
buffers must fit inside the room, and each figure over 53.48% is named with its
cause in the release record.

Operation at the limits
-----------------------

Every delay in the interface document is counted in cycles of its clock, so in
time the pixel domain acts sooner: a BIST takes 5,125 ``clk_pix`` cycles, 39.4
us at 130 MHz; the pixel reset releases after three ``clk_pix`` edges, 23 ns.
The minimum reset length of 320 ns (16 ``clk_cfg`` periods) still covers each
reset's synchronization into the other domain. The register bridge's handshake
counts ``clk_cfg`` and ``clk_pix`` edges, so an access completes a little sooner
and in the same order; the crossing bound of one pixel period keeps a held
request settled within one ``clk_pix`` cycle. The stream contract (cadence,
blanking minimums in clocks) is unchanged; a line of the largest frame takes
fewer ns. At full rate the line memory being written is read and written on
consecutive edges, and the BIST steps every clock, so each macro cycles at
130 MHz. The memories' views give a pulse width limit of 0.4 ns on ``A_CLK``
and no cycle time; the access time of 6.4 to 6.6 ns at the slow corner lies
inside the period, and the memories' own cycle time at 7.692 ns is not checked
beyond their views.

Bench at 7.692 ns
-----------------

Every place that runs the bench gives it ``+period_ns=7.692``, and every run
of the bench passes there, as at 8.474 ns (run 022). Two parts of the bench
that release 1.2's version tied to the 118 MHz clock follow the period:

* The interrupt run spaces its series of BIST runs by the fewest whole common
  repeats of the two clocks that hold a run and its trial, as the section
  "Test" gives. At 7.692 ns the repeat, lcm(7.692 ns, 20 ns), is 38.46 us,
  shorter than one BIST run (5,125 cycles, 39.42 us), so the runs start two
  repeats (76.92 us) apart; at 8.474 ns one repeat (84.74 us) holds a run.
  Release 1.2's bench started them one repeat apart and fails this run at
  7.692 ns (run 019).
* The workload run's ``FIGURE mpixel_per_s`` multiplies output pixels per
  input valid cycle by the bench's own clock, 1000 / ``+period_ns`` MHz:
  260.0 at 7.692 ns and 236.0 at 8.474 ns. The own throughput check takes the
  figure as printed in the sign-off run, requires the workload log's period
  to be ``design.json``'s, and fails under 260 Mpixel/s.


ECO readiness (release 1.4)
===========================

Release 1.4 is a new base layout of the 130 MHz grade that can take a later
functional change in metal alone. Function, registers, ID (0x444D5302), the
outline, the macro places, the pins and the pin order stay as in release 1.3,
so the locked testbench and model judge it unchanged. Two kinds of cell are
added: spare groups spread over the logic, and revision cells from which ID's
revision byte is read. Every target of release 1.3 holds. Setup stays at
+0.10 ns or more and hold at +0.05 ns or more in every functional mode at
7.692 ns, utilization stays within the own check's 54%, the hold buffers stay
at 1,000 or fewer, and the clock power bound of 11.0 mW stays listed while it
is missed.

Spare groups
------------

A spare group holds 14 cells in four rows, 237.7 um2 in all. Its tie cell
drives the group's tie net, ``<group>_tie_lo``, which holds every data, scan
and reset input of the group low. Every output is open.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 20 26 12 42

   * - Cell
     - Kit cell
     - Count
     - Inputs on the tie net
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D``, ``SCD``, ``SCE``, ``RESET_B`` (``CLK`` is clocked, see below)
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - 2
     - ``A``
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - 2
     - ``A``, ``B``
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - 2
     - ``A``, ``B``
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - ``A0``, ``A1``, ``S``
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - ``A1``, ``A2``, ``B1``
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - ``A1``, ``A2``, ``B1``
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - ``A``, ``B``
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - ``A``
   * - ``tie``
     - ``sg13g2_tielo``
     - 1
     - None, it drives the tie net

Every spare cell is named ``spare_<domain>_<site>_<cell>``. The domain is
``pix`` or ``cfg``, the clock of the group's flops, and the site is the
group's place in the table below. The group ``spare_pix_chan1_392``, for
example, holds ``spare_pix_chan1_392_flop0`` and
``spare_pix_chan1_392_tie``. Every script of the flow and every own check
that must tell a spare from a functional cell does so by the ``spare_`` prefix
alone. The scan swap, the stitch and the clock stage's chain order leave spare flops
off the chains, and the chain order never removes a spare buffer as one left
without a load. The clock tree takes spare flops as ordinary sinks (see
below). The own scan, clock and gating checks count spares apart from the
functional flops. The spare logic cells and the tie nets are held from the
layout's repair. The spare flops are not, since the tree builder must reach
their clock pins.

Places of the groups
--------------------

The flow places 44 groups, 616 cells and 10,458 um2 in all.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 24 9 12 55

   * - Sites
     - Groups
     - Clock
     - Place
   * - ``grid_c0r0`` to ``grid_c6r3``
     - 28
     - ``clk_pix``
     - A grid of 7 columns by 4 rows over the logic band, from the core's
       south edge to the line memory band's keep-out
   * - ``chan0_130`` to ``chan3_654``
     - 12
     - ``clk_pix``
     - Three in each line memory channel, 130, 392 and 654 um above its
       mouth, in the west, east and west pin strip
   * - ``regs``, ``bridge``
     - 2
     - ``clk_cfg``
     - At the middle of the register file's flops and at the middle of the
       flops of the bridge's ``clk_cfg`` half
   * - ``bridge``, ``bist``
     - 2
     - ``clk_pix``
     - At the middle of the flops of the bridge's ``clk_pix`` half and at the
       middle of the BIST's flops

Grid column k stands at (k + 0.5) sevenths of the core's width and grid row r
at (r + 0.5) quarters of the height from the core's south edge to the line
memory band's keep-out. The pitch is therefore 314.3 um by 224.6 um, and a
grid point is at most 157.1 + 112.3 = 269.4 um, Manhattan, from every point of
its cell of the grid. A grid point that falls on a memory's keep-out (the map
memories at the west edge) moves north, to the first place where the group just
clears the keep-out. The lower map memory's point then stands in the map
memories' channel, beside both memories' pins and the cells that serve them,
and the upper one's north of the pair. Until release 1.6 such a point moved to
the nearer side, which put the lower one south of the pair; the west end of the
channel was then reached only from the upper group, 298.4 um away in release
1.4, and 304 um in the first routed layout of release 1.6, over the 300 um
reach.

A line memory's read registers stand in a strip of 39 um beside its pin edge,
and the pin edge is 784 um long. The heights of 130, 392 and 654 um are a
sixth, a half and five sixths of that edge, so a register in the strip is at
most about 131 um along the channel from a group. A channel group stands
against the 5 um keep-out of the memory whose strip it is in, so its cells lie
5 to 23 um from that memory, never on the bus tracks in the channel's middle,
where the read bus runs south and a TopMetal1 strap comes down to the rails.
The groups alternate between the west and the east strip.

The four groups at the register block are placed where a register change is
most likely. Their points are the middles of those units' flops after the
first global placement. The register file and the bridge's configuration half
get the two groups on ``clk_cfg``, and the bridge's pixel half and the BIST the
two on ``clk_pix``.

The placement stage creates every group after the first global placement and
the scan stitch, and before the repair. In release 1.4 it also came after the
pixel clock gate cluster, which release 1.6 no longer has. It sets the revision
row first and then each group, in four rows of legal sites at its point, clear
of every cell already held (the memories, the revision row and the groups
before it), trying one row further north or south at a time where the point is
taken, and holds them there. The detailed placement then legalizes the logic
around them, and later stages keep their places. Groups that were only
legalized with the logic drifted out of their channels' pin strips onto the bus
tracks (run 024). In release 1.4 the grid point at column 3, row 3 lay in the
clock gate cluster and moved 23 um north. In release 1.6 it stands at its point
as the other groups of its row do (runs 029 and 030). From the placement on,
every stage counts the groups and the revision cells and stops where one has
lost a cell, changed a cell's master, or has an input off its tie net or a flop without a
clock.

Clocks of the spare flops
-------------------------

Spare flops are clocked in the base layout. When a group is inserted, each of
its flops joins the gated clock net, behind an ``sg13g2_slgcp_1`` clock gate,
of the gated functional flop of its domain that is nearest to the group's
point. The clock stage then builds, balances, slew-limits and hold-checks the
tree with the 88 spare flops as ordinary sinks, and they count as gated flops.
From release 1.6 a spare flop ends behind the gate or clone that serves the
group of registers that it falls into (section "Clock tree", subsection "Gate
enables and spare flops"). A metal change therefore never adds a sink to a leaf
whose driver it cannot resize or pad.

``RESET_B``, ``D``, ``SCD`` and ``SCE`` are held low, so a spare flop is held
in reset and reads 0 after reset and in scan shift. It is on no scan chain,
and its output is open.

A spare flop is clocked only while the gate of its net is open, since it shares
that gate with the functional flops beside it. A metal change that puts one in
service must take a flop whose gate is open whenever the new logic must be
clocked, or give the new logic the same enable. The own spare check prints the
gate of every spare flop. In ``func_binned`` the cluster-tap gates of both
lanes and their clones are held closed. In release 1.4 the groups at grid
column 4, row 0 and column 5, rows 1 and 2 hung on lane 1's, so their six
flops were not clocked in binned mode. In release 1.6 the groups at grid
column 2, row 0 and column 3, row 2 hang on clones of lane 0's, and their four
flops are not clocked in binned mode (run 030).

Revision cells
--------------

ID[7:0] comes from the revision cells in the module ``dms_revision`` (instance
``u_cfg_regs.u_revision``), and ID[31:8] is the constant 0x444D53 of the
register file. Each bit k has a pair of tie cells, ``u_bit<k>_lo``
(``sg13g2_tielo``) and ``u_bit<k>_hi`` (``sg13g2_tiehi``). The bit's net is on
the cell of its pair that gives the present value. In release 1.4 that was
0x02, so only bit 1 was on its ``tiehi``. From release 1.6 the RTL gives 0x03,
so bits 0 and 1 are on their ``tiehi`` cells, as the own spare check reads on
the final layout (run 030). The other cell of each pair has its output open.
Synthesis keeps the module's cells, so the value is not folded into the
register read multiplexer.

The placement stage sets the 16 cells side by side in one row, each pair low
cell first (``lo0 hi0 lo1 hi1`` to ``lo7 hi7``), 30.72 um long. The row is the
nearest to the middle of the cells that read the eight revision nets, beside
the register read multiplexer, that is clear of cells already held. The
cells are held there from then on.

A metal change sets another revision by moving a bit's net to the other cell
of its pair. Release 1.5 set revision 0x03 in this way on release 1.4's
layout, by moving bit 0's net from ``u_bit0_lo`` to ``u_bit0_hi``. ID[31:8] has no revision cells.

Metal-only change
-----------------

A later functional change made in metal alone uses the spare cells and the
revision cells as they stand. It is bound by the base layout:

* It adds no clock gate, since the groups hold none.
* It adds no sink to the clock tree. A spare flop is already a sink, so using
  one connects only its data, reset and scan pins.
* Delay for a hold miss on a new path comes only from spare buffers and
  inverter pairs, since no cell can be added or resized.
* The planned size of a change is up to 8 flops and 40 gates near the register
  block, or up to 4 flops and 20 gates near any other unit, for example an
  interrupt cause from the frame timer with its enable bit and a two-flop
  synchronizer.
* Every logic cell must have a group within 300 um, Manhattan, and the own
  spare check measures this on the final layout.

The change is made on release 1.4's routed database by a script. The spares'
tie connections are cut, the spares and the revision cells are connected, and
only the touched nets are routed again. The router runs in a session where
every other net is held as fixed special wiring, because the router otherwise
moves neighbouring wires and the clock trunks, whatever their wire type.
Nothing below Metal1 changes. A rerouted neighbour can move any path, so the
whole block is timed in every mode and corner on the changed layout, and that
timing decides the change (design review, EC-5). The change's sign-off
configuration has a ``[frozen]`` table that keeps ``base_layers``, so every
cell, its place and the filler cells stay as in the base, with the limits and
targets unchanged.

Area and power
--------------

The figures below are the plan's estimates, made before the release run. The
measured figures of the release run follow them.

.. list-table:: Cost of the spare and revision cells, plan's estimates
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - Spare groups, 44 of 237.7 um2
     - 0.281 points of utilization
   * - Revision cells, 16 ties of 7.26 um2
     - 0.003 points of utilization
   * - Utilization
     - About 53.89%, from release 1.3's 53.60%
   * - Clock sinks
     - 88 more, on about 6,080
   * - Clock power at full load
     - About 0.2 mW more, named in the clock power figure
   * - Gated flops
     - Near 97.4% (6,005 of 6,166)

Spare gates with tied inputs draw only leakage, and spare flops draw the clock
power above, so the blanking and binned figures move only by that and by the
placement. Whatever the new placement adds over these estimates is named with
its cause. If the total would pass 54%, area is recovered at its cause (hold
buffers, upsizing) before any group is dropped, and at least 36 groups stay,
the grid points nearest the register block's groups going first.

The release run (run 025, commit ``c7e4f07``) measured on the final layout:

.. list-table:: Cost of the spare and revision cells, measured in run 025
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Measured
   * - Utilization
     - 53.80% (cells 699,827 um2), against 53.60% (692,589 um2) in release
       1.3. The spares add 10,459 um2 and the revision cells 116 um2; the rest
       of the cells take 3,337 um2 less, since synthesis with the revision
       module kept gives 7,144 um2 less than release 1.3's netlist (run 024)
       and the repair and hold buffers give part of it back
   * - Clock sinks
     - 6,012 on ``clk_pix`` (84 spare) and 164 on ``clk_cfg`` (4 spare); the
       88 spare flops hang on 51 leaf nets behind 31 clock gates
   * - Clock power at full load, typical
     - 11.210 mW in all, of which 0.026 mW is the switching into the spare
       flops' clock pins; the spare flops' own internal power, 0.249 mW, is
       counted with the registers
   * - Gated flops
     - 97.4% (6,005 of 6,166), 97.35% without the spare flops
   * - Blanking and binned power
     - 3.6% and 30.8% of full load
   * - Hold buffers
     - 866 (812 in the clock stage, 54 in the ECO)
   * - Largest distance from a logic cell to a group
     - 298.4 um, from a map memory's tie cell at the west end of the map
       memories' channel (24.5, 512.2) to the middle of the grid group at
       column 0, row 2, which the map memory moved north to 654.1 um

The distance of 298.4 um leaves 1.6 um against the 300 um bound. In release
1.4 the map memories' channel was reached only from the grid groups beside the
memories, since the plan placed no group in it. From release 1.6 the lower map
memory's grid group stands in the channel (subsection "Places of the groups"),
and the largest distance is 268.5 um, from a logic cell at (963.1, 247.6) to
the middle of the grid group at column 3, row 0 (run 030).


Metal-only change: idle interrupt and revision 0x03 (release 1.5)
=================================================================

Release 1.5 changes the function of release 1.4's routed layout in metal alone.
Every cell, its place and every layer below Metal1 stay as in release 1.4, and
only wiring and vias change. The change adds an interrupt that tells software
when the stream has stopped and the pixel domain is idle and configured, in
bit 8 of STATUS and of IRQ_ENABLE, and sets ID's revision byte to 0x03 by moving
bit 0's net to its high revision cell. The registers, the interrupt and the
effect of each reset are given in the Rana-DMS interface document for revision
0x03. Revision 0x02 (releases 1.2 to 1.4) reads bit 8 of both registers as 0.

Idle report
-----------

You use the idle interrupt to start the BIST, to stop the clocks, or to change
settings without polling ``STATUS.busy``. It mirrors ``bist_end``. A flop in
the configuration domain keeps ``busy`` as the last ``clk_cfg`` edge read it
through the status synchronizer, and the sticky bit ``STATUS.idle`` is set one
cycle after ``busy``, as read, falls from 1 to 0 while ``STATUS.configured``
reads 1. A STATUS write that is carried out with bit 8 set clears it at the edge
at which ``cfg_ack`` rises, and a set in the cycle of its clear wins. The write
needs no pixel domain, as with bits 0 and 7. The bit and IRQ_ENABLE[8] form a
fifth cause of ``cfg_irq``, and ``rst_cfg_n`` clears the bit, the last ``busy``
value and the enable at once.

The fall is qualified by ``configured`` because ``busy`` falls twice after a
pixel reset: once about four ``clk_pix`` edges after the release, before the
configuration half's automatic set arrives, and again after that set is
committed. Only the second is an idle, configured pixel domain. ``configured``
rises one ``clk_pix`` clock before ``busy`` falls at a commit and passes the
same synchronizer, so it is never seen later than the fall. The bit is
therefore set exactly once after each pixel reset, after power-up and after both
resets in either release order (design review, MO-1).

``busy`` is a level that the configuration domain samples once a cycle. An idle
spell of three ``clk_pix`` clocks (23.1 ns at 130 MHz, 25.4 ns at 118 MHz) is
longer than the 20 ns ``clk_cfg`` period, so at least one sample falls inside
it, and the bit reports every spell of three clocks or more. A spell of one or
two clocks may fall between two samples. Between two frames the spell follows
from the frame timer (``dms_frame_timer``). Counted in ``clk_pix`` edges from
the edge e that takes the last beat of the frame's last line, for a width W:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges after e
     - Frame timer
   * - 1 and 2
     - The two padding beats of the last line
   * - 3 to 2W + 10
     - Four flush lines of W / 2 beats and two padding beats each,
       4 * (W / 2 + 2) = 2W + 8 clocks. The frame timer is idle again after
       edge 2W + 10, which takes the last padding beat
   * - 2W + 11 to 2W + 20
     - Each beat, padding and flush beats included, reloads a drain count of
       10 clocks, in which the last beats leave the pipeline behind the frame
       timer. The count runs out at edge 2W + 20
   * - 2W + 21
     - The pixel domain's idle level, a register, rises and ``busy`` falls

A start of frame taken at edge e + B, B clocks after the last beat, makes
``busy`` rise again at the next edge, e + B + 1, so it is low for B - 2W - 20
clocks where that is positive. That gives three regions:

* B up to 2W + 20 (4 * (W / 2 + 2) + 12): ``busy`` stays 1 from one frame into
  the next and no frame end is reported. This includes the minimum vertical
  blanking of 2W + 16 clocks (4 * (W / 2 + 2) + 8).
* B of 2W + 21 or 2W + 22: ``busy`` is low for one or two clocks, and the end
  may or may not be reported, depending on the phase of the two clocks.
* B of 2W + 23 (4 * (W / 2 + 2) + 15) or more: every frame end is reported
  once, as is the end of a frame that no frame follows.

.. list-table:: Vertical blanking and the idle report, in ``clk_pix`` clocks
   :header-rows: 1

   * - Width
     - Minimum blanking
     - Not reported up to
     - Reported from
   * - W
     - 2W + 16
     - 2W + 20
     - 2W + 23
   * - 16
     - 48
     - 52
     - 55
   * - 2,048
     - 4,112
     - 4,116
     - 4,119

The figures are the same in binned mode, because the padding beats and the
flush run at one beat a clock in both modes. A set that is pending at the end of
the flush is committed within the first six clocks after it, inside the drain,
so it does not move them. A frame end that is reported sets the bit at the
second ``clk_cfg`` edge after the first one that follows edge e + 2W + 21, or at
the third where that first edge comes less than one pixel period after it,
since the crossing into ``clk_cfg`` may take that long (design review, MO-2).

The figures were confirmed by simulation of revision 0x03's RTL. With the pixel
domain's idle level probed, frames 16 wide at full resolution and 64 wide in
binned mode at every blanking from 2W + 16 to 2W + 24 clocks, and 2,048 wide at
4,112, 4,116 and 4,119 clocks, gave an idle level that rose 2W + 21 edges after
the last beat and an idle spell between frames of 0 clocks up to 2W + 20 and of
1, 2, 3 and 4 clocks at 2W + 21 to 2W + 24. The testbench's border run tests
both sides through the register port at the same widths and blankings: frames
at the minimum blanking and at 2W + 20 clocks set the bit only after the last
frame, and frames at 2W + 23 clocks set it once for each frame, at the edge
given above, which the bench checks from ``cfg_irq`` at every edge. Its
register, interrupt and reset runs test the rest: the bit's reset value and
W1C, a set at a frame end, a commit, a dropped frame and a BIST end, no set from
beats without a start of frame, a clear and an enable in the cycles around a
set, a clear during a pixel reset, and one set after each reset and after both
resets in each release order, in mid-frame.

Taken spares
------------

The change takes 3 spare flops and 12 spare gates from three groups: the two
register block groups on ``clk_cfg`` (``spare_cfg_bridge``, ``spare_cfg_regs``)
and the grid group nearest the read multiplexer and the interrupt flop
(``spare_pix_grid_c1r0``, 14 um from ``spare_cfg_regs``). A gate has no clock,
so a ``clk_pix`` group's gates serve the configuration domain as well. The
table ``eco/spare_use.csv`` names the spare cell of each function. The
change's stage reads it, and so do the own spare, scan, gating and clock
checks.

.. list-table:: Functions and the spare cells that take them
   :header-rows: 1
   :widths: 18 30 52

   * - Function
     - Spare cell
     - Logic
   * - ``busy_last``
     - ``spare_cfg_bridge_flop0``
     - D = ``busy`` as read (the status synchronizer's bit 3)
   * - ``idle``
     - ``spare_cfg_bridge_flop1``
     - D = ``idle_next``; ``STATUS[8]``
   * - ``idle_enable``
     - ``spare_cfg_regs_flop1``
     - D = ``cfg_wdata[8]``, clocked with IRQ_ENABLE; ``IRQ_ENABLE[8]``
   * - ``fall``
     - ``spare_cfg_bridge_nand0``
     - NAND(``busy_last``, ``configured`` as read)
   * - ``idle_next``
     - ``spare_cfg_bridge_o21ai``
     - o21ai(``busy``, ``fall``, ``idle_hold``): a fall while configured, or
       the bit held
   * - ``idle_hold``
     - ``spare_cfg_regs_o21ai``
     - o21ai(``clear_access``, ``clear_data``, ``idle``): low while the bit is
       held and not cleared
   * - ``clear_access``
     - ``spare_cfg_regs_nand0``
     - NAND of the two terms of a finished, not failed STATUS access that the
       clear of bit 7 uses
   * - ``clear_data``
     - ``spare_cfg_regs_nand1``
     - NAND(``cfg_we``, ``cfg_wdata[8]``)
   * - ``read_status``
     - ``spare_pix_grid_c1r0_nand0``
     - NAND(STATUS decode, ``idle``)
   * - ``read_enable``
     - ``spare_pix_grid_c1r0_nand1``
     - NAND(IRQ_ENABLE decode, ``idle_enable``)
   * - ``read_select``
     - ``spare_cfg_regs_a21oi``
     - a21oi(``read_status``, ``read_enable``, local read select inverted)
   * - ``read_or``
     - ``spare_pix_grid_c1r0_nor0``
     - NOR(old read data bit 8, ``read_select``)
   * - ``read_bit8``
     - ``spare_pix_grid_c1r0_inv0``
     - into ``cfg_rdata[8]``'s flop
   * - ``irq_term``
     - ``spare_pix_grid_c1r0_a21oi``
     - a21oi(``idle``, ``idle_enable``, the old OR of four enabled causes)
   * - ``irq_next``
     - ``spare_pix_grid_c1r0_inv1``
     - into ``cfg_irq``'s flop: the OR of five enabled causes

Synthesis folded the STATUS write decode, ``cfg_we`` and ``cfg_wdata[7]`` of
bit 7's clear into one four-input NAND, so the clear of bit 8 is built again
from its two access terms (``clear_access``) and its own data term
(``clear_data``). The two decodes of the read data come from the AND pairs of
bit 7's read cone that hold ``bist_end`` and ``irq_enable[3]``, and the local
read select from the OR that bit 8's read data already uses. The stage finds
each old net by query, from the named registers, the ports and the gates
between them, and stops where the layout does not have the structure that it
expects.

Clocks, resets and chain 7
--------------------------

All four spare flops on ``clk_cfg`` sit behind one clock gate in release 1.4
(the bridge's held-data gate). The change moves the three that it takes, in
metal, to the nets that their functions need:

* ``busy_last`` and ``idle`` must see every edge. The ungated ``clk_cfg``
  leaves have 8, 7, 7, 8, 8, 8, 2 and 8 sinks in the base; the stage takes,
  for each flop, the nearest leaf within 100 um that keeps eight sinks or
  fewer. ``busy_last`` joins ``clknet_leaf_1`` (8.0 um from its nearest sink)
  and ``idle`` ``clknet_leaf_2`` (33.7 um), 8 sinks each. Neither needs the
  net one level up.
* ``idle_enable`` must be written exactly when IRQ_ENABLE is, so it joins the
  leaf of the IRQ_ENABLE gate, ``clknet_leaf_0__00600_``, with 5 sinks.

No clock gate or clock buffer is added, and the tree's cells and places stay as
they were. The held-data gate keeps its other sinks, and the one spare flop of
``clk_cfg`` that is left (``spare_cfg_regs_flop0``) stays on its gated net. Two
of the 6,166 planned flops are now ungated, so 6,003 are gated (97.4%).

Each flop's reset pin joins the nearest net of the configuration reset's buffer
tree with fewer than eight loads, and its scan enable the nearest net of the
scan enable tree with the same polarity and room, since the fanout limit of 8
binds every net. Each flop joins chain 7 between two flops of its own leaf, so
the chain keeps its clock and every functional flop stays on a chain:
``u_status_sync.stable[4]`` to ``busy_last`` to ``stable[3]``,
``stable[0]`` to ``idle`` to ``meta[3]``, and ``irq_enable[3]`` to
``idle_enable`` to ``irq_enable[0]``. Chain 7 grows from 160 to 163 flops, and
the scan shift check shifts it at that length.

Revision 0x03
-------------

Bit 0's net, ``u_cfg_regs.u_revision.revision[0]``, moves from ``u_bit0_lo``
to ``u_bit0_hi``, and ``u_bit0_lo`` takes the open net that ``u_bit0_hi`` left,
so the unused cell of every pair keeps its output on a net of its own. ID
reads 0x444D5303.

Routing
-------

The change is made on release 1.4's final database in three stages
(``flow/metal.mk``):

1. ``make eco-change`` (``flow/metal_change.tcl``) makes the connections
   and takes out the wires of every net whose connections change: 43 nets,
   15 of them new, the rest old nets that gain or lose a pin, among them the
   three spare groups' tie nets, two clock leaves, the IRQ_ENABLE leaf and the
   held-data gate's leaf.
2. ``make eco-route`` (``flow/metal_route_def.py hold``,
   ``flow/metal_route.tcl``) writes a copy of the DEF in which every other
   net, 40,059 of them, is special wiring with the same shapes (755,080
   rectangles and vias), reads the copy from its DEF and routes the touched
   nets globally and in detail on Metal2 to Metal5, with Metal1 for pin
   access. The router cannot move a held net, so neighbours and clock trunks
   keep their wires (design review, EC-5).
3. ``make eco-final`` (``flow/metal_route_def.py splice``,
   ``flow/metal_final.tcl``) copies the touched nets' new wires into the
   changed DEF, checks that every other net's text and everything outside the
   nets equal the base's, and writes the database, netlist and GDS.

A net rerouted for another cause, such as a pin without access, would be
listed with its cause in ``eco/rerouted_nets.csv``; none was. The router
warned that one pin of a touched net, ``_26494_/A1`` on ``_00879_``, was walled
in by held wires, and reached it through the base's own Via1 place.

Hold repair and antenna repair had nothing to do: the whole block's hold slack
is as in the base, and the route has no antenna violation. A hold miss would
have taken delay from the groups' spare buffers or inverter pairs, and an
antenna miss a hop to a higher layer, since no cell can be added.

What changed and what did not
-----------------------------

* Changed: connections of 43 nets, and their wires and vias on Metal1 to
  Metal5 and Via1 to Via4.
* Not changed: every cell, its master, place and orientation; the filler
  cells; every layer below Metal1; the wires of 40,059 nets; the supply
  grid; the pins, their order and the outline; the clock tree's cells and
  places. The sign-off command's frozen check compares the final layout with
  release 1.4's final DEF and finds none of these changed, with only the three
  moved clock sinks excepted.
* Not made: no cell was added, removed, moved or resized, and no hold or
  antenna repair was needed.

Sign-off of the change
----------------------

The change has its own sign-off configuration, ``signoff/rana_dms_eco.toml``.
It includes the locked limits, so every target of release 1.4 holds for it at
7.692 ns, and takes the patched copy's design description, its synthesized
netlist as the reference of equivalence, and the changed layout. Its
``[frozen]`` table starts from release 1.4's final DEF and keeps the ports,
the base layers (every cell, its place and the fill), the clock tree, the
pins, the pin order, the outline, and the wires and vias of the supply layers
above Metal5; it excepts only the three moved clock sinks. Its own goals hold
the cells added, removed, moved and resized at 0. ``make signoff`` signs off
release 1.4's layout and the change, each with its own checks, and CI runs the
lock, design, bench, coverage and mutant checks of both, the change's layout,
its equivalence and its comparison with the base.

The release run (run 027) measured on the changed layout, against release 1.4:

.. list-table:: Release 1.5 against release 1.4, run 027
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, functional modes, slow corner
     - +0.218 ns
     - +0.218 ns
   * - Setup, scan shift, slow corner
     - +3.758 ns
     - +3.511 ns
   * - Hold, every mode, fast corner
     - +0.065 ns
     - +0.065 ns
   * - ``clk_cfg`` skew over every sink
     - 0.038 ns
     - 0.040 ns
   * - Clock power, full load
     - 11.210 mW
     - 11.212 mW
   * - Gated flops
     - 6,005 of 6,166
     - 6,003 of 6,166
   * - Chain 7
     - 160 flops
     - 163 flops
   * - Cells added, removed, moved, resized
     - (the base)
     - 0, 0, 0, 0
   * - Nets rerouted
     - (the base)
     - 42 (43 touched)

The scan shift's setup moved because the clear of the idle bit loads a gate
on the crossing path from the bridge's ``response_error`` to
``cfg_rdata[19]``, which a pixel period bounds. Every other target of release
1.4 holds with the same figures: skew, insertion, slew, IR drop, utilization,
hold buffers, throughput and latency, DRC, LVS and antennas. The clock power
bound of 11.0 mW stays missed and listed.

A further change
----------------

A later metal change starts from release 1.5's final layout, or from release
1.4's with both changes in one table. It adds rows to a table of taken
spares, writes its connections as a stage like ``flow/metal_change.tcl``, and
routes with every untouched net held. The spare check prints the cells left in
each group. After release 1.5 the register block's groups hold one ``clk_cfg``
flop (``spare_cfg_regs_flop0``), and the configuration domain's ungated leaves
near them are full, so a further flop there would take the net one level up.


Clock power at its cause (release 1.6)
======================================

Release 1.6 is a new base layout of the 130 MHz grade. It changes the
structure of the pixel clock tree to bring the clock power under the grade's
bound of 11.0 mW: each RTL clock gate is cloned at each group of its registers,
below one shared, ungated tree from the trunk's end (section "Clock tree").
Function, registers and ID are release 1.5's.

Cause
-----

Release 1.5's tree draws 11.212 mW at full load (run 027, typical corner). Its
clock power table by class, with each class's switching into its own wire,
gives 1.584 mW to the spokes on 71.0 mm of wire, 0.839 mW to the hub drivers on
24.3 mm, 0.493 mW to 241 branch balance cells and 0.222 mW to 63 balance cells
ahead of the gates. These 3.14 mW, 28% of the figure, carry 65 gated clocks
from the gate cluster near the root out to their groups and equalize 65
separate sub-trees. Each stage's registers are spread over the logic band, so
each gated clock needs long branches of its own, and branches of different
gates cannot share a buffer. The attempts of run 020 changed settings of that
structure (placement density, balance tolerance, hub radius, driver sizing),
and none met the bound together with the setup and hold targets.

What changed and what did not
-----------------------------

* Changed: release 1.5's function is in the RTL. Its RTL, model and bench
  patches are applied to ``rtl/``, ``model/`` and ``tb/``, which now equal
  release 1.5's patched copy byte for byte, and the locked bench and model
  are release 1.5's. Its design patch only renamed paths and is not needed.
  The idle report's three flops are flops of the register file, synthesized
  with the rest, so every spare stays unused. ID reads 0x444D5303, since the
  register map that the revision names does not change.
* Changed: the pixel clock tree below the trunk (section "Clock tree"). The
  placement stage no longer gathers the gates in a cluster, and the clock
  stage places every gate and clone. ``func_binned`` holds the clones of the
  cluster-tap gates closed with their gates. The own gating, clock, spare and
  scan checks know the clones: each flop is held to its RTL gate or a clone
  of it, each clone to its gate's cell, enable, ``scan_en`` and clock, and
  each register to one depth of its class.
* Not changed: the outline, the macro places, the pins and the pin order, all
  as in release 1.2. The 44 spare groups and the revision row are placed as
  release 1.4 plans them, except the grid point on the lower map memory, which
  now moves north into the map memories' channel (section "ECO readiness
  (release 1.4)", subsection "Places of the groups"). The largest distance from
  a logic cell to a group is then 268.5 um (run 030). The trunk, the southwest
  entry, the ``clk_cfg`` tree, the clocks and every target stay as they were.
  The revision row now gives 0x03 in the RTL, with bits 0 and 1 on their
  ``tiehi`` cells.
* Removed from the build: the metal change's files of release 1.5 (``eco/``,
  its sign-off configuration, its stages and scripts and their tests) leave
  ``make signoff`` and CI. Releases 1.4 and 1.5 are built from their release
  commits, ``c7e4f07`` and ``25e62a7``.

The project's own equivalence run (``make equiv``) proves the placed netlist,
before the clones. Given the clock stage's netlist with its 111 clones, it
ended without an answer, since the clones' registers have no partners (run
028). Sign-off's equivalence and RTL checks prove the final netlist, clones
included, against the synthesized netlist and against the RTL: 109 outputs,
the next state, clock and reset of each of the 6,081 registers, and the 2,580
macro inputs, with ``scan_en`` at 0 and the scan outputs not compared (run
029). Run 030's sign-off passed the same checks on its final netlist.

Trial
-----

A trial at 7.692 ns built release 1.4's tree and the new one from the same RTL
through the clock tree and the global route, and estimated both with the same
power settings (run 028, commit ``9a10f0d``). The job was to go on to detailed
routing only if the new tree came at least 0.8 mW below release 1.4's on that
estimate, with blanking and binned within 15% and 35% and setup and hold within
reach of their targets.

.. list-table:: Trial of the new tree, run 028, estimates on the global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4's tree
     - Release 1.6's tree
     - Target
   * - Clock power, full load, typical corner
     - 11.819 mW
     - 10.800 mW
     - 0.8 mW below release 1.4's tree
   * - Blanking, share of full load
     - 3.7%
     - 5.6%
     - 15% at most
   * - Binned, share of full load
     - 30.9%
     - 32.4%
     - 35% at most
   * - Setup, slow corner, ``func_full`` and ``func_binned``
     - +0.237, +0.244 ns
     - +0.320, +0.331 ns
     - Within reach of +0.10 ns
   * - Hold, fast corner, ``func_full``, before the ECO
     - -0.036 ns
     - -0.033 ns
     - Within reach of +0.05 ns
   * - Insertion, slow corner
     - 2.235 ns
     - 2.054 ns
     - 3.0 ns at most
   * - Registers' mean arrival, slow corner
     - 2.127 ns
     - 1.923 ns
     -
   * - Skew over every sink, slow corner
     - 0.468 to 0.524 ns
     - 0.514 to 0.522 ns
     - 0.6 ns at most
   * - Utilization, own check
     - 53.86%
     - 53.70%
     - 54% at most

The new tree is 1.019 mW below release 1.4's on the estimate, and the job went
on to detailed routing with commit ``9a10f0d``'s clock stage. The estimate read
release 1.4's tree, rebuilt on release 1.5's RTL, 0.61 mW above sign-off's
figure on release 1.5's routed layout, and 0.49 mW above it on release 1.4's
own layout. On the release it read 0.34 mW high (section "Clock tree",
subsection "Clock power"). In the trial the registers arrived 0.20 ns earlier
than with release 1.4's tree, not later as the plan had it. On the release
layout sign-off reads their mean arrival at 1.861, 1.190 and 0.807 ns at the
slow, typical and fast corners, against release 1.5's 2.021, 1.293 and
0.876 ns (runs 030 and 027; run 029 read 1.845, 1.181 and 0.800 ns). Chip
integration balances its neighbours to the new mean arrival, which the
integration notes and the hand-off timing models give from the final layout
(design review, CP-4).

In the release the spare groups at grid column 2, row 0 and column 3, row 2
hang on clones of lane 0's cluster-tap gate (``u_lane0.u_cluster_gate.u_gate``),
so their four flops are not clocked in binned mode, as in the trial's
placement. The own spare check prints the gate of every spare flop on the
final layout (run 030).

Targets
-------

Clock power is at most 11.0 mW at full load, planned at 9.7 to 10.2 mW and
measured by sign-off on the routed layout. Every other target of release 1.4
holds at 7.692 ns: setup at least +0.10 ns and hold at least +0.05 ns in every
functional mode, the scan shift's budgets, insertion at most 3.0 ns, skew at
most 0.6 ns over every sink, clock slew at most 150 ps at the registers at the
typical corner and 0.2 ns at every clock pin at the slow corner, IR drop at most
1.6% with the straps within their DC limits, gated flops at least 90% (planned
97.4%, unchanged), blanking at most 15% and binned at most 35% of full load,
utilization within the own check's 54%, at most 1,000 hold buffers, throughput
260 Mpixel/s, latency at most four lines plus 18 clocks, DRC, LVS, antennas,
equivalence, crossings, coverage, mutants, the netlist benches, BIST, X, scan
and the spare check, and the pins and pin order byte for byte.

Run 029 built the layout of commit ``9c8ebff`` from a clean checkout, and
``make signoff`` gave SIGNOFF PASS with every own check passing, the clock
power bound included. No check then held every clock pin to 0.2 ns at the slow
corner on the routed layout. A measurement after run 029, with sign-off's
slow-corner extraction, found 43 register clock pins over 0.2 ns, up to
211.0 ps, all behind six ``sg13g2_buf_1`` leaves. Commit ``9183a91`` sizes
the leaves for 0.18 ns of estimated slew and adds to the own clock check an
item that holds every pin of both clock trees to 0.2 ns at the slow corner
(section "Clock tree", subsection "Cell sizes"). Run 030 built the layout of
commit ``9183a91`` from a clean checkout, and ``make signoff`` gave SIGNOFF
PASS with every own check passing, the new slew item and the clock power
bound included. Release 1.6 is that layout.

Release 1.6 is not signed off in full: hold at the fast corner is
+0.0496 ns in every mode, 0.4 ps short of the +0.05 ns target. The worst end
is an input port path, from ``s_axis_tdata[9]`` to
``u_frame_timer.beat_pixels[9]``, which the ECO's own timing read at
+0.070 ns. The miss is not repaired in release 1.6's layout. Every other target
below is met. Run 030 measured on the final layout:

.. list-table:: Release 1.6 against release 1.5, runs 030 and 027
   :header-rows: 1
   :widths: 30 18 26 26

   * - Figure
     - Target
     - Release 1.5 (run 027)
     - Release 1.6 (run 030)
   * - Clock power, full load, typical corner
     - 11.0 mW at most
     - 11.212 mW, over the bound
     - 10.462 mW
   * - Blanking, share of full load
     - 15% at most
     - 3.6%
     - 5.5%
   * - Binned, share of full load
     - 35% at most
     - 30.8%
     - 32.4%
   * - Setup, ``func_full`` and ``func_binned``, slow corner
     - +0.10 ns at least
     - +0.218 ns
     - +0.212 ns
   * - Setup, scan shift, slow corner
     - +0.10 ns at least
     - +3.511 ns
     - +3.379 ns
   * - Hold, fast corner
     - +0.05 ns at least
     - +0.065 ns in every mode
     - +0.0496 ns in every mode, the target missed by 0.4 ps: an input port
       path, ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]``, which
       the ECO's own timing read at +0.070 ns; not repaired (run 029:
       +0.065 ns)
   * - Insertion, slow corner, ``clk_pix`` / ``clk_cfg``
     - 3.0 ns at most
     - 2.277 / 0.881 ns
     - 2.140 / 0.942 ns
   * - Skew over every sink, memories included, ``clk_pix`` / ``clk_cfg``
     - 0.6 ns at most
     - 0.508 / 0.040 ns
     - 0.553 / 0.127 ns
   * - Register skew, sign-off
     - About 0.3 ns, planned
     - 0.278 ns
     - 0.327 ns
   * - Clock slew at the registers, typical corner
     - 150 ps at most
     - 136 ps
     - 124.6 ps
   * - Clock slew at every clock tree pin, slow corner, ``clk_pix`` /
       ``clk_cfg``, own clock check
     - 200 ps at most
     - Not measured by release 1.5's checks (release 1.4's layout read
       258.4 ps)
     - 190.9 ps over 7,535 pins, none over 200 ps / 117.5 ps (run 029:
       211.0 ps, 43 pins over)
   * - Static IR drop at full load
     - 1.6% at most
     - 1.10%
     - 1.14%
   * - Worst strap or rail current, share of its limit
     - Within the limit
     - 63.8%
     - 48.9%, a ``VSS`` Metal1 rail beside the centre tap
   * - Utilization, own check
     - 54% at most
     - 53.80%
     - 53.87%
   * - Gated flops
     - 90% at least
     - 97.4% (6,003 of 6,166)
     - 97.4% (6,006 of 6,169)
   * - Hold buffers
     - 1,000 at most
     - 866 (812 in the clock stage, 54 in the ECO)
     - 700 (587 in the clock stage, 113 in the ECO)
   * - Spare groups, largest distance from a logic cell
     - 44 groups, 300 um at most
     - 44 groups, 298.4 um
     - 44 groups, 268.5 um
   * - DRC, LVS, antennas
     - 0, match, 0
     - 0, match, 0
     - 0, match, 0
   * - Equivalence, final netlist against the synthesized netlist and the
       RTL
     - Proved
     - Proved
     - Proved, clones included
   * - Pins and pin order
     - As release 1.2, byte for byte
     - As release 1.2
     - The pin order file equal to the committed one byte for byte; the 206
       pins of the abstract equal release 1.5's in direction, use, layer and
       shapes, their antenna figures differing on 103 pins
   * - ID
     - 0x444D5303
     - 0x444D5303, by the metal change
     - 0x444D5303, from the RTL; the revision row gives 0x03
   * - Full-load power, typical corner
     - None
     - 77.06 mW
     - 76.65 mW (memories 13.28 mW, an estimate)

Throughput is 260 Mpixel/s (run 030) and latency four lines plus 11 to 17
clocks in the bench (run 029, on the same RTL), and crossings, coverage (717
of 717 and 273 of 273), mutants (28 of 30 and 19 of 20), the netlist benches,
BIST, X, scan and the spare check pass (run 030). The clock stage sizes every
clock cell for a slew of 0.2 ns at the slow corner, and the leaves for
0.18 ns on its estimate. The own clock check holds every pin of both clock
trees to 0.2 ns at the slow corner on the routed layout with sign-off's
extraction: run 030 reads 190.9 ps at most on ``clk_pix`` and 117.5 ps on
``clk_cfg``. The same item fails on run 029's layout, with 43 register clock
pins over 0.2 ns.

The hold target of +0.05 ns is missed in release 1.6 by 0.4 ps at one input
port path, so release 1.6 is not signed off in full. Release 1.7 repairs it
(section "Hold correlation (release 1.7)"). The ECO aims at +0.065 ns and read
+0.070 ns on that end, so sign-off's figure came 20 ps under the ECO's own,
more than the 15 ps that the ECO's aim allows for (section "Clock tree",
subsection "Hold repair").


Hold correlation (release 1.7)
==============================

Release 1.7 keeps release 1.6's function, pins, outline, floorplan and clock
tree, and its layout up to the detailed route byte for byte. Only the ECO
changes. Release 1.6's ECO read its worst hold path, an input port path, at
+0.070 ns, and sign-off read it at +0.0496 ns. Both sessions timed the same
database with the same rules and capacitance scaling, so the difference had to
come from a term that one of them computed differently.

Cause
-----

The worst paths were timed in both sessions and set side by side term by
term (run 031). The capture clock of the worst path had 88 ps of wire delay in
the ECO and 146 ps at sign-off, and the launch reference's clock 68 ps against
112 ps. The layout tool's own extraction gave the wires about 40% less delay
than sign-off's, which extracts with OpenROAD, and the ECO's figures for the
input port paths came out 19 to 21 ps kind, the memory inputs' 8 to 10 ps and
the register paths' up to 13 ps. With sign-off's extraction read into the
ECO's session, every path agreed within 0.5 ps. The port budgets' reference
register is chosen once for both corners in the ECO and at each corner in
sign-off, but that moved the slack by 0.4 ps only.

Change
------

The ECO writes the routed DEF and extracts it in an OpenROAD session with the
kit's rules, as sign-off does, and reads the result with the capacitance
scaled for each corner (section "Clock tree", subsection "Hold repair"). The
15 ps of extra hold allowance at the memories' clock pins, which made up for
the same error, is removed. The repair's aim stays at 65 ps. The sign-off
configuration holds the grade's margins as goals on sign-off's worst slack
over the modes and corners, setup at least +0.10 ns and hold at least
+0.05 ns.

The input delay cells on the ``s_axis_tdata`` ports are sized by the ECO's
hold repair, and release 1.7's ECO sizes a different set of them than release
1.6's did. The hand-off abstract's pins keep their direction, use, layers and
shapes, but the antenna figures of 12 pins change.

Results
-------

Run 032 built commit ``f45d152`` from a clean checkout. ``make signoff`` gave
SIGNOFF PASS with the goals passing and every own check passing, and the
release bars passed too. Release 1.7 is that layout.

.. list-table:: Release 1.7 against release 1.6, runs 032 and 030
   :header-rows: 1
   :widths: 30 18 26 26

   * - Figure
     - Target
     - Release 1.6 (run 030)
     - Release 1.7 (run 032)
   * - Hold, fast corner, worst over the modes
     - +0.05 ns at least
     - +0.0496 ns, under the target
     - +0.0654 ns
   * - Setup, functional modes, slow corner
     - +0.10 ns at least
     - +0.212 ns
     - +0.220 ns
   * - Setup, scan shift, slow corner
     - positive
     - +3.379 ns
     - +3.379 ns
   * - ECO's own hold figure against sign-off's, worst 30 paths
     - a few ps
     - up to 20.8 ps kind
     - within 0.4 ps
   * - Hold buffers, clock stage and ECO
     - 1,000 at most
     - 700
     - 695
   * - Clock power, full load, typical corner
     - 11.0 mW at most
     - 10.462 mW
     - 10.459 mW
   * - Utilization
     - 52% to 54%
     - 53.87%
     - 53.85%
   * - LEF pins against release 1.6
     - byte for byte
     -
     - shapes equal for 206 pins, antenna figures of 12 differ

Every other figure of release 1.6 holds as before: insertion 2.140 ns, skew
over every sink 0.553 ns, clock slew 125 ps at the registers and 191.3 ps at
the slowest tree pin at the slow corner, IR drop 1.14% with the straps within
49% of their limits, blanking 5.5% and binned 32.4% of full load, 97.4% of the
flops gated, spare reach 268.5 um, DRC 0, LVS match, antennas 0, equivalence,
crossings, coverage and mutants, BIST, X and scan shift, the pin order and
the outline, and ID 0x444D5303.


The 4,096-pixel derivative ``rana_dms_4k`` (release 1.8)
========================================================

``rana_dms_4k`` is this engine for the 12-megapixel phase-detect sensor of a
second camera chip, whose lines hold up to 4,096 pixels (4,096 by 3,072 at full
resolution). It has the same pattern kinds and needs a line store twice as
deep and nothing else new. It is a second sign-off level built from the same
RTL, reference model, testbench and flow library as ``rana_dms``. Its top holds
``rana_dms`` as instance ``u_core``, port for port, with the parameter
``LINE_WORDS`` at 1024, and has no logic of its own. ``LINE_WORDS`` (512 by
default) chooses the line memory wrapper, ``dms_sram_512x64`` or
``dms_sram_1024x64``, and sets the widths of the frame timer's counters, the
settings registers, the bridge and the BIST. The map memories, the window, the
lanes with their seven directions, the pipeline and the register map are
``rana_dms``'s. The derivative runs at the specification's 118 MHz (8.474 ns).
The 130 MHz grade is not offered for it, because at 7.692 ns the derated
access of its line memory alone is longer than the period less the setup
uncertainty (subsection "Read path").

Function is revision 0x03's. The fields and figures that depend on
``LINE_WORDS`` are the widths and ranges of WIDTH and LAST_LINE, their reset
values, the BIST's addresses and length, the minimum vertical blanking, the
idle report and ID, and the Rana-DMS interface document gives each of them for
both levels (section "Levels"). The reset values are 4 * ``LINE_WORDS`` and
3 * ``LINE_WORDS`` - 1, so each level streams its own sensor's full frame
after any reset with no register write. A word still holds four 16-bit
entries, so a 4,096-pixel line fills the 1,024 words of one macro, and the
read and write schedule, the row rotation and the latency are unchanged. A
pixel leaves four lines plus 11 clocks after it enters at full resolution, and
four lines plus 17 clocks binned. Throughput is two pixels per clock,
236 Mpixel/s.

The BIST's address width and last address follow ``LINE_WORDS``. A map macro
takes a BIST access, and its read data is compared, only while every address
bit above bit 7 is 0. A guard on bit 8 alone would fold addresses 512 to 767
onto map words 0 to 255, and in the element up(r0, w1) address 512 would read
the 1 just written to word 0 and fail a good map.

Each level has its own design description, mode constraints, layout settings,
placement regions, spare plan, sign-off configuration and hand-off views. You
choose the level with make's ``DESIGN`` setting (``rana_dms`` unless given).
The clocks, ports and crossings constraints are shared. Every script of the
flow library that finds cells by name takes the core's instance path from the
level's settings, empty in ``rana_dms`` and ``u_core.`` in ``rana_dms_4k``,
because flat synthesis keeps the top's instance name as a prefix. Each such
query logs how many objects it found and stops the stage on none, in both
levels.

The testbench and the reference model judge both levels. Each level's design
description gives the bench its level as defines: the top, ``LINE_WORDS``, the
largest width and last line, the field widths, the reset values, ID and the
BIST length. The bench derives every wait and figure that depends on the level
from them. One BIST run of the derivative takes 10,245 clocks, 86.82 us at
8.474 ns, and one common repeat of the two clocks, lcm(8.474 ns, 20 ns), is
84.74 us, so the interrupt run spaces its series of BIST runs by two repeats,
169.48 us. The project's own BIST, X and scan benches take the level the same
way. Each level's bench must be seen to fail once against the other level's
RTL, and that run is planned. The
derivative's workload, blanking and binned runs stay under 50,000 cycles, with
every line memory written and read in the measured window of the workload run.
Two frames of twelve 4,096-pixel lines would take about 67,000 cycles.

Choosing the macro by ``LINE_WORDS`` puts a generate scope into the line
memories' instance paths, so ``rana_dms``'s netlist from this checkout cannot
equal release 1.7's. Release 1.7 stays built from its commit ``f45d152``.
``rana_dms`` from this checkout is a new base layout with release 1.7's
function, pins, pin order, outline, floorplan and clock tree, signed off again
against every target of release 1.7 at 7.692 ns, and its figures are set
beside run 032's. That run is planned.

Sizes
-----

The macro sizes come from the kit's LEF views. The standard cell area is
release 1.7's, 0.702 mm2 with spares, clock tree, hold cells and repair (53.85%
of 3.717 mm2 less 1.300 mm2 of macros, run 032), plus an allowance for the
wider counters, the derivative's spare groups and the longer trunk. It is an
estimate until the trial placement.

.. list-table:: Main sizes of ``rana_dms_4k``
   :header-rows: 1
   :widths: 30 26 44

   * - Item
     - Size
     - Derivation
   * - Line memory macro
     - 784.48 x 336.46 um
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, every signal pin on Metal2 on
       one 784.48 um edge, 0.2639 mm2
   * - Map macro
     - 416.64 x 118.78 um
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 0.0495 mm2, as in ``rana_dms``
   * - Macro area
     - 2.211 mm2
     - 8 x 0.2639 + 2 x 0.0495 mm2
   * - Standard cells, estimate
     - 0.72 mm2
     - Release 1.7's 0.702 mm2 and the allowance above
   * - Core area
     - 5.53 mm2
     - (2.211 + 0.72) / 0.53
   * - Core outline
     - About 2,600 x 2,127 um
     - 5.53 mm2, core aspect 1.222
   * - Die outline
     - About 2,640 x 2,167 um
     - The core and 20 um for the ring on each side, 5.72 mm2, aspect 1.218
   * - Memory band
     - 1,575.8 x 784.5 um
     - 2 x (2 x 336.46 + 110) + 10, two pairs with their channels and one gap
   * - Middle band
     - About 558 um tall, 548 um inside the halos
     - 2,127 - 2 x 784.5, less 5 um of halo on each side
   * - West column
     - About 1,020 um wide
     - 2,600 - 1,575.8, less the east margin

The die, not the core, is held to an aspect of 1.2 to 1.5. A core of 2,576 by
2,147 um has the same area but an aspect of 1.1998, and its die of 2,616 by
2,187 um 1.196, both under 1.2 (design review, DV-3). The chosen core leaves
the die's aspect 0.018 above the lower bound.

The four pairs of line memories cannot stand in one band along the north edge
as in ``rana_dms``. One band would be 4 x (2 x 336.46 + 110) + 3 x 10 =
3,161.7 um wide, against a core of at most about 2,880 um at aspect 1.5 and
5.53 mm2.

Floorplan and pins
------------------

The line memories stand in two bands at the east side of the core, memories 0
to 3 along the north edge and 4 to 7 along the south edge. Each band is two
pairs of turned macros, pin edges running north to south, facing each other
across a 110 um channel, with 10 um between the pairs. The north band's
channels open south and the south band's open north, so all four channel
mouths face the middle band. Both bands take the same columns, so a vertical
strap crosses the memories of both. Each channel holds its two macros' read
registers beside their pins, their address and write registers at mid-height
and its spare groups at three heights measured from its own mouth. A channel
carries the wires of ``rana_dms``'s channel and one more address bit for each
memory, about 232 vertical wires against the same 458 tracks on Metal2 and
Metal4, since the pin edge is the same 784.48 um. The placement
regions and the spare plan are the derivative's own files and take each
channel's edges and mouth direction from its macros.

The middle band cannot hold the window and both lanes. The lanes' direction
logic and the window's scan flops come to about 0.45 mm2, and the band
(1,576 by about 548 um) takes about 0.40 mm2 at the flow's placement density
of 0.46, before the formatter and the read buses. The read bus is registered at
both ends and has a whole clock, while the window's fan-out to the lanes'
first stage is the block's longest logic path. The window therefore stays next
to both lanes and the read bus takes the longer wires. The window stands in the
west half of the middle band, lane 1 east of it, and lane 0 at the band's west
end, reaching into the west column. The formatter stands at the east edge
between the bands, beside the output pins.

The window and both lanes share one placement region. The two lanes are alike,
so the wire-length placement stacks them on one spot, and the spreading would
part them on small differences. The place stage therefore moves each lane's
cells apart after the wire-length placement, until the lanes' middles stand
1,000 um apart with lane 0 to the west (about half the band and half the west
column), and spreads the cells from there. On the mended engine of release
1.9 the stacked start set lane 0 east, and the clock stage took 186 gates and
clones and 989 hold buffers; parted, lane 0 stands at the band's west end, and
the clock stage takes 161 gates and clones and 609 hold buffers (run 041).

The rest of the west column holds the frame timer and the tagger at the west
edge beside the input pins, at mid-height, and the two map macros south of
them, unturned, their pin edges facing each other across a channel. The
registers, the bridge and the BIST stand at the south edge beside the register
port. The southwest corner is kept free of macros for the clock root.

.. list-table:: Pins of ``rana_dms_4k``
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Pins
     - Room on the edge
   * - West
     - Pixel input at mid-height, ``clk_pix`` and ``rst_pix_n`` at the
       southwest corner
     - 29
     - 2,127 um
   * - East
     - RGB output, between the memory bands
     - 75
     - About 548 um
   * - South
     - Register port, ``cfg_irq``, ``clk_cfg``, ``rst_cfg_n`` and the test
       ports, west of the south band
     - 100
     - About 1,020 um

The ports, their widths and their budgets are ``rana_dms``'s. Signals route on
Metal1 to Metal5, and TopMetal2 is not used.

A trial placement and global route at 8.474 ns, with scan flops, clock gates,
hold cells and repair in, confirms the floorplan before the outline is fixed.
It must show no overflow in the middle band or at the mouths, placed setup at
the slow corner within 5% of the period, and it reports every read path and
the window-to-lane paths. The trial is planned.

Clock tree
----------

``clk_pix`` enters at the southwest corner. The trunk runs east along the
south edge until it clears the map memories, which block Metal4, then north in
the west column to the middle band's height, and east along the band to the
distribution point between the bands' middles, about 2.86 mm in all against
1.81 mm in ``rana_dms``. At release 1.7's 0.211 ns for a 906 um stage
of ``sg13g2_buf_16`` (section "Clock tree", subsection "Trunk buffer and
spacing") the extra 1.05 mm costs about 0.25 ns.

The west column's groups (the frame timer, the tagger, lane 0's west part, the
registers, the bridge and the BIST) lie 1.8 to 2.3 mm from the band's middle.
Fed from the distribution point they would be the latest sinks by far, and
balancing every other tip to them would take about 300 balance cells, about
0.65 mW, more than the 0.51 mW that the clock power bound leaves. They are
therefore fed from a branch that leaves the trunk at its bend. The branch is
balanced by arrival with the middle band's tips, so that delay is added to the
few west-column tips rather than to the many in the bands. Below the
distribution point and the branch the tree is release 1.6's in kind (section
"Clock tree"): one shared tree balanced by arrival, the RTL's gates cloned at
the register groups, one depth for every gated register, a tip with a clone's
delay for each ungated group, and a tip for each memory.

.. list-table:: Clock tree of ``rana_dms_4k``, planned, slow corner
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Plan
     - Derivation
   * - Insertion, latest sink
     - About 2.6 ns
     - Release 1.7's 2.140 ns (run 032), about 0.25 ns more trunk, and about
       0.2 ns for the west branch's balance and the tips of two bands,
       against 3.0 ns
   * - Skew over every sink, memories included
     - 0.6 ns at most
     - The memories lead their read registers as far as this bound allows
       (subsection "Read path")
   * - Clock power, full load, typical corner
     - 10.0 mW at most
     - Release 1.7's 10.459 mW at 130 MHz is 80.5 pJ a cycle, 9.49 mW at
       118 MHz, and 5% is allowed for the longer trunk and the west branch;
       the first full pass's routed classes put most of the excess elsewhere
       (subsection "Closure of the derivative (release 1.8)")

The trial budgets the clock power class by class from release 1.7's table
(section "Clock tree", subsection "Clock power") before the tree is routed.
``clk_cfg`` keeps its own small tree at the south edge.

Read path
---------

At the slow corner ``A_DOUT`` of the 1024x64 macro arrives 7.27 to 7.47 ns
after ``A_CLK``, over memory clock slews up to 0.19 ns and loads up to 64 fF,
and 7.64 to 7.85 ns with the 5% derate. That is about 0.86 ns later than the
512x64 macro's 6.4 to 6.6 ns. Each 10 fF on ``A_DOUT`` adds about 0.023 ns of
derated access, and each 0.1 ns of memory clock slew about 0.04 ns.

Release 1.7's worst read path, from ``u_line_store.u_line1.u_macro`` to
``rdata[61]`` (run 032), taken at 8.474 ns with the 1024x64 macro's access at
the same clock slew and load (7.332 ns), gives the first column below. Its
``A_DOUT`` net carries a ``sg13g2_buf_8`` that the repair added for the net's
capacitance (0.139 ns into 48.3 fF).

.. list-table:: Read path budget at 8.474 ns, slow corner, ns
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Release 1.7's path
     - Register at the pin
   * - Period less setup uncertainty
     - 8.224
     - 8.224
   * - Read register setup, ``sg13g2_sdfrbpq_1``, slow corner
     - -0.316
     - -0.316
   * - Derated access, 7.332 ns and 5%
     - -7.699
     - -7.699
   * - Memory clock 0.014 ns later than its register's after OCV, plus
       0.051 ns of CRPR
     - +0.037
     - +0.037
   * - Buffer on the ``A_DOUT`` net (``buf_8`` into 48 fF) and wire
     - -0.149
     - About -0.01, wire only
   * - Slack
     - +0.097
     - About +0.23

With the buffer the path is under the +0.10 ns margin. Every read register
therefore stands at its pin, so that the ``A_DOUT`` net needs no buffer and
keeps under about 10 fF. At the slowest memory clock slew that the tree
allows, 0.2 ns, and 10 fF the access is 7.36 ns, 7.73 ns derated, and the slack
stays about +0.20 ns. Each memory's clock tip also leads its read registers by
as much as the 0.6 ns skew bound over every sink allows, and each 0.1 ns of
lead adds 0.1 ns here. The trial reports every read path at 8.474 ns before
the outline is fixed.

A two-cycle read path is not planned. The macro that holds line n - 8 is
written in the clock after its read, and the kit's timing view starts a new
access at every ``A_CLK`` edge, so ``A_DOUT`` is held only until the clock
after the read. A path of two clocks would also need a timing exception whose
reason the macro's views do not give.

The grade's margins hold here too. Setup must be at least +0.10 ns and hold
at least +0.05 ns, worst over the three modes and the corners, and both are
goals in the derivative's sign-off configuration. Hold into and out of the
1024x64 macro is planned as in ``rana_dms``, since its setup and hold tables
equal the 512x64 macro's within 0.2 ps at the fast corner and 4 ps at the
slow corner.

Grid
----

The grid is ``rana_dms``'s in kind (section "Floorplan and clocking",
subsection "Power grid"): a core ring on Metal5 and TopMetal1, vertical
TopMetal1 straps that cross the turned memories' Metal4 supply stripes and
reach down by stacked vias, at least one ``VDD`` strap over each line memory's
39 um strip beside its pin edge, Metal5 straps over the logic and the map
memories, and five TopMetal1 taps per rail, at the four corners and the
centre. The 1024x64 macro has its ``VDD!`` stripes in the same 38.8 um strip
as the 512x64 macro, and ``VDDARRAY!`` joins ``VDD``. The die's centre falls
in the middle band.

The strap pitch must put a ``VDD`` strap on both strips of every channel. The
strips lie 55 to 93.8 um either side of a channel's middle and the channels
repeat every 792.92 um (2 x 336.46 + 110 + 10). ``rana_dms``'s pitch, a sixth
of its pair pitch, would here be 132.15 um, and the straps next to a channel's
middle would miss both strips. A tenth of the pair pitch, 79.29 um, with a
``VDD`` strap 2 um west of each channel's middle, puts the neighbouring
``VDD`` straps 77.3 and 81.3 um from the middle, inside both strips with at
least 7 um to spare. It gives about the same strap density as ``rana_dms``
(0.0126 against 0.0119 straps per um).

The larger die spreads about the same current over 1.48 times the area (5.72
against 3.87 mm2), so the static drop is planned near release 1.7's 1.14%
against 1.6%, and the straps within the kit's DC limits. Both are measured on
the routed layout.

Targets
-------

Every target of the specification holds at 118 MHz (section "Targets"). The
table gives each with the plan's figure and where the figure comes from.

.. list-table:: Targets of ``rana_dms_4k``
   :header-rows: 1
   :widths: 26 22 52

   * - Target
     - Limit
     - Plan and derivation
   * - Setup, every mode, slow corner
     - +0.10 ns at least
     - Read paths about +0.23 ns with the register at the pin (subsection
       "Read path"), and a goal of the sign-off configuration
   * - Hold, every mode, fast corner
     - +0.05 ns at least
     - The ECO on sign-off's extraction, as in release 1.7, and a goal of
       the sign-off configuration
   * - Insertion delay, slow corner
     - 3.0 ns at most
     - About 2.6 ns (subsection "Clock tree")
   * - Skew over every sink
     - 0.6 ns at most
     - The memories' lead is set within it
   * - Clock slew
     - 150 ps at the registers (typical), 0.2 ns at every tree pin (slow)
     - Release 1.6's cell sizes, which give 125 ps and 191.3 ps in release
       1.7
   * - Static IR drop at full load
     - 1.6% (2% at 1.25 times full load)
     - Near 1.14% (subsection "Grid")
   * - Supply straps
     - Within the kit's DC limits
     - Release 1.7's worst is 48.9% of its limit
   * - Blanking and binned standard-cell power
     - 15% and 35% of full load at most
     - Near release 1.7's 5.5% and 32.4%, since the tree and the gating are
       the same in kind
   * - Gated flops
     - 90% at least
     - About 97%, the gating is ``rana_dms``'s
   * - SRAM enable
     - Never high without a read or write
     - The assertion in every SRAM wrapper, ``dms_sram_1024x64`` included
   * - Latency
     - Four lines plus 18 clocks at most
     - Four lines plus 11 (full) and 17 (binned), the pipeline unchanged
   * - Throughput
     - 236 Mpixel/s
     - Two pixels per clock at 118 MHz
   * - Utilization
     - 53%, own bound 52% to 54%
     - Core of 5.53 mm2 for 2.931 mm2 of cells and macros (subsection
       "Sizes")
   * - Die aspect
     - 1.2 to 1.5
     - 1.218
   * - Pins
     - Pixel input west, RGB output east, register port south
     - West 29, east 75, south 100 (subsection "Floorplan and pins")
   * - Layers
     - Signals on Metal1 to Metal5, no TopMetal2
     - As in ``rana_dms``
   * - Scan
     - Full scan in eight chains
     - Seven on ``clk_pix`` and one on ``clk_cfg``, as in ``rana_dms``
   * - Spare groups
     - Every logic cell and the revision cells within 300 um of a group
     - 56 groups planned: 28 on a 4 by 7 grid over the west column, 12 on a
       6 by 2 grid over the middle band, three in each channel at 130, 392
       and 654 um from its own mouth, and four at the register block, which
       leave no logic cell more than about 280 um from a group
   * - Hold buffers
     - 1,000 at most
     - Release 1.7 took 695
   * - Clock power at full load
     - 10.0 mW at most
     - 80.5 pJ a cycle at 118 MHz and 5% (subsection "Clock tree")
   * - DRC, LVS, antennas
     - Clean
     - Sign-off
   * - Equivalence, crossings, coverage, mutants, netlist benches, BIST on
       the final netlist
     - Pass
     - Sign-off and the own checks, on the derivative's bench level

The plan's figures in this table stand as planned. The measured figures are
those of subsections "RTL freeze" and "Closure of the derivative (release
1.8)", and the release's are in the release notes.

RTL freeze
----------

The derivative's RTL is frozen at the commit that records its first full pass
(run 034): the RTL of ``rtl/`` and the bench and model of ``tb/`` and
``model/`` as that commit has them. The outline below is kept from then on,
the die area is to join the derivative's locked limits as a goal, and the bench
and model are to be locked for the closure. The measured figures are sign-off's, on the
first full pass's final layout at commit ``7947437``.

.. list-table:: Outline at the RTL freeze of ``rana_dms_4k``
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Planned
     - Measured at the freeze (run 034)
   * - Standard cell area, with spares, tree, hold cells and repair
     - 0.72 mm2
     - 722,244 um2 (0.722 mm2), 41,960 placed cells
   * - Macro area
     - 2.211 mm2
     - 2,210,546 um2
   * - Core outline
     - About 2,600 x 2,127 um (5.53 mm2)
     - 2,599.68 x 2,124.36 um (5.523 mm2)
   * - Die outline
     - About 2,640 x 2,167 um (5.72 mm2)
     - 2,639.68 x 2,164.36 um (5,713,218 um2)
   * - Die aspect
     - 1.218
     - 1.220
   * - Utilization
     - 53%
     - 53.10%

Closure of the derivative (release 1.8)
---------------------------------------

The first full pass (run 034) ends in SIGNOFF PASS with every margin goal
met, and misses two own targets: clock power, 11.463 mW against 10.0 mW, and
clock slew, up to 226.8 ps at 7 of 7,955 tree pins against 0.2 ns at the slow
corner. Its binned share, 34.9%, passes with no margin. This subsection gives
the causes, what changed, and where the plan was wrong, with the runs that
show it (runs 036 to 040).

The derivative's locked limits hold its outline as a goal from the RTL freeze
(die area 5,620,000 to 5,725,000 um2), and the bench and model of the freeze
are locked, with one open-items row that lets each miss of the release be
listed with its figure.

Clock slew
~~~~~~~~~~

The three nets over the bound read the same to 0.1 ps on sign-off's
extraction and on the ECO's (run 037):

.. list-table:: Tree nets over 0.2 ns on the first full pass, slow corner
   :header-rows: 1
   :widths: 24 12 12 52

   * - Driver
     - Cell
     - Worst pin
     - Cause
   * - ``clock_group7452``
     - ``buf_2``
     - 226.8 ps
     - four leaves over a 346 um half-perimeter beside the map memories
   * - ``clock_group7120``
     - ``buf_1``
     - 221.8 ps
     - two leaves 138 um apart, made smaller by the group balance on the
       placement's estimate of its wire
   * - ``clock_trunk9507``
     - ``buf_16``
     - 210.4 ps
     - the trunk's east leg in one segment of 1,384 um, its spacing chosen for
       speed alone at an estimated slew of 0.218 ns

The clock stage now holds the trunk's spacing to the level's slew plan
(1,200 um at 0.180 ns, two segments on each leg, five trunk buffers as
planned), and sizes up every tree driver whose pins pass the plan on the global
routes before the balance. The ECO reads every tree pin on its extraction
before the hold repair, sizes up a buffer over 0.19 ns (10 ps under the bound,
since the two extractions agree on these nets), keeps a driver under a clock
gate whose net would pass the aim and moves it to its loads instead, reads
every pin again after the hold repair's routing, repeats at most twice, and
stops the stage on a pin still over 0.2 ns. The fifth trunk buffer adds a
level: the structure's bound is 23 cells from the port (it counted four trunk
buffers), and the west branch's spokes take three segments to keep one depth.

Clock power
~~~~~~~~~~~

*Where the derivation of the bound was short.* The bound of 10.0 mW is release
1.7's 80.5 pJ a cycle at 118 MHz (9.49 mW) and 5% for the longer trunk and the
west branch. The first full pass's routed classes, measured as release 1.7's
(run 036), put its 1.97 mW over 9.49 mW in the arrival balance cells
(+0.52 mW: 399 against 219), the leaves (+0.43 mW), the shared tree and west
branch (+0.41 mW), the group drivers (+0.34 mW) and the clones (+0.22 mW),
each with its own wire; the wire as a whole holds +0.74 mW. The 5% covered the
trunk (+0.05 mW) and part of the west branch only. The tips of the shared tree
are the cause that most of these share: the same 6,100 registers over a band
1,576 um long and a west column, at a lower cell density than in
``rana_dms``, formed 223 register groups of 3.9 leaves on average, and each
group's clone is a tip with its arrival balance cells and its share of the
shared tree, all of which switch in every cycle.

*The estimator.* On the first full pass's own route stage the clock stage's
estimate reads 11.890 mW, 3.7% above the routed 11.463 mW; every class of
cells reads within a few microwatts, and the difference is the wire of the
leaves' short nets, longer on the global route than routed. The plan's reading
that the estimate runs 1% low compared two layouts (run 033's estimate against
run 034's routed figure). An attempt therefore goes on to routing at about
10.37 mW or less on the estimate, not 9.88 mW.

*Attempts.* Each was worked out before its run and judged on the estimate
against 11.890 mW:

.. list-table:: Clock power attempts of the derivative
   :header-rows: 1
   :widths: 30 18 18 34

   * - Measures
     - Estimate, full load
     - Binned share, estimate
     - Decision
   * - Register groups over 800 um, so neighbouring groups of one gate share
       one clone (run 037)
     - 11.109 mW; 0.670 mW of the 0.781 mW cut from the part that switches
       in every cycle
     - 34.3%
     - taken: 166 gates and clones for 215, 234 arrival balance cells for 399;
       routed 10.679 mW in release 1.8 (run 040)
   * - With it, one clone for up to four groups within 400 um, and the
       ungated tree at twice the spacing of Metal4 and Metal5 (run 038)
     - 11.342 mW
     - 34.5%
     - not taken: a shared clone came later than any tip, and the balance
       added 63 cells at the other tips
   * - Run 037's tree with the ungated nets at twice the spacing (run 039)
     - not read: the spacing does not change the estimate
     -
     - not taken: the ECO's global route overflowed at 4 places in the middle
       band, so no routed figure was reached

The derivative draws 9.787 mW at full load (run 044), within its bound of
10.0 mW. Any change of the netlist gives the derivative a new placement and a
clock tree of its own, and release 1.9's placement (161 gates and clones) is
the best that was routed. The derivative's layout is therefore release 1.9's
routed layout with the present function put in by a functional ECO, and its
clock trees sized again on the routed wires:

* ``eco/rana_dms_4k_base.patch``, applied to a copy of the RTL, gives back
  release 1.9's configuration registers. The stages up to the detailed route
  build from that copy's synthesis, and give release 1.9's routed layout.
* The function stage compares the base's synthesized netlist with the present
  RTL's over the inputs of the configuration registers and the bridge, and
  moves those that z3 shows to differ in function to cells of the new
  netlist's cones (``scripts/function_patch.py``). The equivalence check
  proves the patched netlist equal to the RTL. The stage then places the new
  cells among the removed ones, and routes the changed nets
  (``flow/function_eco.tcl``).
* The clock sizing stage (``flow/clock_sizing.tcl``) times the routed layout
  on the ECO's extraction. The clock stage sizes the pixel clock's drivers on
  global-route estimates with a margin for wires that come out slower once
  extracted, and the configuration clock's tree, at 50 MHz, as the pixel
  clock's. Leaves first, each buffer and inverter of both trees takes the
  smallest drive with which, at the slow corner, the nets that its size
  reaches stay within the tree's slew aim (the clock plan's 0.18 ns for the
  pixel clock, 0.15 ns for the configuration clock) and no sink below it is
  clocked later than the tree's latest sink. 242 of the pixel clock's 1,547
  cells and 30 of the configuration clock's 57 take a smaller drive, which
  takes 608 fF and 343 fF of input capacitance off the trees. Only the
  masters change, and their nets are routed again. The ECO stage, which
  repairs hold on the sized trees, and the final stage follow.

Against release 1.7 at 118 MHz, release 1.8's routed classes were 1.185 mW
over: group drivers +0.464 mW (the wire of groups over 800 um), leaves
+0.420 mW, shared tree and west branch +0.273 mW and trunk +0.058 mW. The
sizing cuts two of those classes: group drivers 1.121 to 0.834
mW and leaves 1.691 to 1.481 mW against the unsized tree of release 1.9's
layout (``doc/rana_dms_4k_clock_power.rst``). Most of what is left is gated
(binned rate about 0.30), and cutting it alone raises the binned share
(design review, DV-12): the binned share is 34.1% against 35%.

The clock tree's insertion is 2.561 ns on the sized tree, 2.539 ns on
release 1.9's routed layout, and was 2.757 ns on release 1.8's, against the
plan's about 2.6 ns: on release 1.8's the fifth trunk buffer and the west
branch's three-segment spokes added about 0.3 ns. All are within 3.0 ns.

*Clock gate enables.* With the wider groups the setup repair rebuilt the
enables of two channel request gates for their farther clones, which the own
gating check failed on the release candidate. The derivative's clock stage
holds each gate's enable nets, from their source to the gate and its clones:
repair sizes their buffers but neither splits the nets nor rebuilds their
source.

*Routing.* The longer group nets run on Metal4 and Metal5 across the middle
band, and at the Metal3 reserve of 0.25 two of its gcells were one track over;
the routers keep 0.2 of Metal3 in the derivative.

Binned share
~~~~~~~~~~~~

The binned share is reported by every run: 34.1% on release 1.12's layout
(run 044), 34.2% on release 1.11's, 34.3% on release 1.10's, 33.9% on release 1.9's and 34.2% on release 1.8's, from 34.9% on the first full pass,
within 35% and the planned 34.5%. By kind of power on release 1.8's layout
(run 040):

.. list-table:: Binned share of ``rana_dms_4k`` by kind, release 1.8
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - Full load (mW)
     - Binned (mW)
     - Binned to full
     - Points of the share
   * - Clock tree
     - 10.679
     - 5.151
     - 0.482
     - 8.53
   * - Registers
     - 30.944
     - 9.551
     - 0.309
     - 15.81
   * - Logic
     - 17.134
     - 5.427
     - 0.317
     - 8.98
   * - Memory interface
     - 1.644
     - 0.499
     - 0.303
     - 0.83
   * - Standard cells
     - 60.401
     - 20.628
     - 0.342
     - 34.15

The clock tree is the only kind above the share, so the cut from its ungated
part lowered it (9.59 points of the clock tree on the first full pass, 8.53
now). The logic, registers and memory interface hold the share near 0.31 of
their full-load power, and no RTL change was needed.
