##################
Rana-DMS interface
##################

``rana_dms`` has a pixel input, an RGB output, a register port and a test port.
The pixel input and the RGB output are AXI4-Stream video without ``TREADY`` and
run on ``clk_pix``. Neither side can be stalled. The register port is a request
and acknowledge port on ``clk_cfg``, which is asynchronous to ``clk_pix``. This
document gives everything that you see at these ports and in the registers, for
both levels of the block.


Levels
======

The block is built at two sign-off levels from the same RTL. ``rana_dms`` has
eight line memories of 512 words and takes lines of up to 2,048 pixels.
``rana_dms_4k`` holds the same engine with eight line memories of 1,024 words
and takes lines of up to 4,096 pixels. Its ports, registers, stream rules,
resets, interrupt and requests that meet are ``rana_dms``'s. Every figure that
depends on the level follows from ``LINE_WORDS``, the number of words in one
line memory. The table gives each such figure as a formula, with its value at
each level. W is the configured ``width``, and a figure that depends on W is
given at the level's largest width. Where the rest of this document gives a
value that depends on the level, it names the level.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Item
     - Formula
     - ``rana_dms``
     - ``rana_dms_4k``
   * - Words in a line memory
     - ``LINE_WORDS``
     - 512
     - 1,024
   * - Largest width, in pixels
     - 4 * ``LINE_WORDS``
     - 2,048
     - 4,096
   * - ``width`` values
     - Multiples of 8 from 16 to 4 * ``LINE_WORDS``
     - 16 to 2,048
     - 16 to 4,096
   * - WIDTH field
     - [log2(``LINE_WORDS``) + 2 : 0]
     - [11:0]
     - [12:0]
   * - ``last_line`` values
     - 0 to 4 * ``LINE_WORDS`` - 1
     - 0 to 2,047
     - 0 to 4,095
   * - LAST_LINE field
     - [log2(``LINE_WORDS``) + 1 : 0]
     - [10:0]
     - [11:0]
   * - WIDTH after ``rst_cfg_n``
     - 4 * ``LINE_WORDS``
     - 2,048 (0x800)
     - 4,096 (0x1000)
   * - LAST_LINE after ``rst_cfg_n``
     - 3 * ``LINE_WORDS`` - 1
     - 1,535 (0x5FF)
     - 3,071 (0xBFF)
   * - Frame after both resets, with no register write
     - 4 * ``LINE_WORDS`` by 3 * ``LINE_WORDS`` pixels
     - 2,048 by 1,536
     - 4,096 by 3,072
   * - Line memory word address and BIST address
     - log2(``LINE_WORDS``) bits, 0 to ``LINE_WORDS`` - 1
     - 9 bits, 0 to 511
     - 10 bits, 0 to 1,023
   * - Shortest line period at full resolution, largest width
     - W / 2 + 2 clocks
     - 1,026 clocks
     - 2,050 clocks
   * - Shortest line period binned, largest width
     - 2 * W - 1 clocks
     - 4,095 clocks
     - 8,191 clocks
   * - Flush, largest width
     - 4 * (W / 2 + 2) clocks
     - 4,104 clocks
     - 8,200 clocks
   * - Minimum vertical blanking, largest width
     - 4 * (W / 2 + 2) + 8 = 2 * W + 16 clocks
     - 4,112 clocks
     - 8,208 clocks
   * - Frame end never reported by ``STATUS.idle``, largest width
     - Next frame 2 * W + 20 clocks or sooner after the last beat
     - 4,116 clocks
     - 8,212 clocks
   * - Frame end always reported by ``STATUS.idle``, largest width
     - Next frame 2 * W + 23 clocks or later after the last beat
     - 4,119 clocks
     - 8,215 clocks
   * - BIST steps
     - 10 * ``LINE_WORDS``
     - 5,120
     - 10,240
   * - BIST length
     - 10 * ``LINE_WORDS`` + 5 ``clk_pix`` cycles
     - 5,125 cycles, 43.4 us at 118 MHz, 39.4 us at 130 MHz
     - 10,245 cycles, 86.8 us at 118 MHz
   * - ID
     - 0x444D, the level in [15:8], the revision in [7:0]
     - 0x444D5303 (``DMS``)
     - 0x444D3403 (``DM4``)
   * - Pixel clock
     -
     - 118 MHz, or 130 MHz in the speed grade
     - 118 MHz
   * - Latency
     - Four line periods, two beat gaps and 9 clocks
     - Four lines plus 11 clocks at full resolution, plus 17 binned
     - Four lines plus 11 clocks at full resolution, plus 17 binned
   * - Throughput
     - Two pixels per clock
     - 236 Mpixel/s at 118 MHz, 260 Mpixel/s at 130 MHz
     - 236 Mpixel/s

The widths of the other registers, the map, the fail mask and every timing of
the register port and the resets are the same at both levels.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_pix``
     - in
     - 1
     -
     - Pixel clock, 118 MHz. ``rana_dms`` also runs at 130 MHz, the speed
       grade of release 1.3
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - Pixel domain reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - Configuration clock, 50 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Configuration domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk_pix``
     - Pixel 0 (even column) in [11:0], pixel 1 in [23:12]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_pix``
     - Beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_pix``
     - Start of frame, on the first beat of row 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_pix``
     - End of line, on the last beat of each line
   * - ``m_axis_tdata``
     - out
     - 72
     - ``clk_pix``
     - Pixel 0 in [35:0], pixel 1 in [71:36], each as R, G, B from the top
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_pix``
     - Beat valid
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_pix``
     - First beat of output row 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_pix``
     - Last beat of each output row
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - Request, held until acknowledged
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - Write when 1, read when 0
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - Acknowledge, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data, valid with ``cfg_ack`` and 0 otherwise
   * - ``cfg_irq``
     - out
     - 1
     - ``clk_cfg``
     - Interrupt, high while an enabled cause is pending (see `Interrupt`_)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, drives the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, releases the reset synchronizers and disables the SRAMs
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, chains 0 to 6 on ``clk_pix`` and chain 7 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, don't care while ``scan_en`` is low

The pixel input, ``clk_pix`` and ``rst_pix_n`` are on the west edge, with the
clock at the southwest corner. The RGB output is on the east edge. The register
port, ``clk_cfg``, ``rst_cfg_n`` and the test ports are on the south edge. Input
and output delays are 3.4 ns on the pixel input, 4.2 ns on the RGB output, 9 ns
on the register port and 40% of the clock period on the test ports, counted from
the mean clock arrival at the block's registers. Port drivers are
``sg13g2_buf_4``. Output loads are 10 fF, and 20 fF on the RGB output.


Pixel input
===========

Frames
------

The frame geometry and mode come from the active settings: ``width`` in pixels
(a multiple of 8 from 16 to the level's largest width, 2,048 in ``rana_dms`` and
4,096 in ``rana_dms_4k``), ``last_line`` (0 to 2,047 in ``rana_dms`` and 0 to
4,095 in ``rana_dms_4k``, so the frame has ``last_line + 1`` lines),
``binned`` and the active map ``bank``. How settings
become active is described under `Settings and commit`_.

A frame starts with a beat that has ``s_axis_tuser`` high, and that beat is the
first beat of row 0. Each line has exactly ``width / 2`` beats. The last beat of
a line has ``s_axis_tlast`` high, and no other beat does. Lines 0 to
``last_line`` make up the frame. Beats with ``s_axis_tvalid`` low are ignored,
and ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` are then don't care.

A frame is in progress from its accepted start-of-frame beat to the end of its
flush. The pixel domain is idle when no frame is in progress.

Cadence
-------

Within a frame every line must have the same beat cadence and the same line
period for the latency bound to hold. A line period is counted from the first
beat of one line to the first beat of the next.

.. list-table::
   :header-rows: 1

   * - Mode
     - Beat cadence within a line
     - Shortest line period
   * - Full resolution
     - One beat every clock
     - ``width / 2 + 2`` clocks
   * - Binned
     - One beat every fourth clock
     - ``2 * width - 1`` clocks

The block produces correct pixels for any stream that meets the blanking
minimums below, whatever its cadence. Only the latency bound depends on the
cadence.

Horizontal blanking and padding
-------------------------------

After the last beat of each line the block inserts two padding beats, one in
each of the next two clocks. The first beat of the next line must not come in
those two clocks, so the minimum horizontal blanking is two clocks. Padding
beats stand for the two columns beyond the right edge and enter the window as
outside positions.

Vertical blanking and flush
---------------------------

After the last line of a frame, including that line's padding, the block runs
four flush lines. Each has ``width / 2`` beats at one beat per clock, followed by
its two padding beats, so the flush takes ``4 * (width / 2 + 2)`` clocks in both
modes. The flush lines produce output rows ``last_line - 3`` to ``last_line``.
They use the settings of the frame they belong to.

The first beat of the next frame must come at least ``4 * (width / 2 + 2) + 8``
clocks after the last beat of the last line. This covers the last line's
padding, the flush, and six more clocks in which pending settings are committed.
For a width of 2,048 the minimum vertical blanking is 4,112 clocks, and for a
width of 4,096 in ``rana_dms_4k`` it is 8,208 clocks.

Stream errors
-------------

Each of the following is a stream error. It sets ``STATUS.stream_error`` and
drops the frame.

* A beat with ``s_axis_tlast`` high that is not the last beat of its line, or
  the last beat of a line with ``s_axis_tlast`` low.
* A beat in one of the two padding clocks after a line of the frame, before
  its flush.
* A beat with ``s_axis_tuser`` high while a frame is in progress and before its
  flush. This early start of frame is also what ends a frame whose
  ``last_line`` is larger than the sensor's frame. The early start-of-frame beat
  is dropped as well, and so is the frame that it starts.
* A beat with ``s_axis_tuser`` high during the flush. That new frame is dropped,
  and the flush of the old frame completes normally.

When a frame is dropped, input is ignored until the next beat with
``s_axis_tuser`` high, no flush runs, and the output rows of that frame that
have not yet been formed are never produced. Output beats already in the
pipeline after the window still come out, so the output can stop in the middle
of a row, without ``m_axis_tlast``. The pixel domain is idle after a drop and
commits pending settings as at the end of any frame.

Beats with ``s_axis_tuser`` low while no frame is in progress, or during a
frame's flush, are ignored without an error. This covers beats after a reset and after a drop, and also lines that
arrive after ``last_line`` when ``last_line`` is smaller than the sensor's frame.
While the pixel domain has no active settings (see `Resets`_) and while the
BIST runs (see `Memory BIST`_), every beat is ignored.


RGB output
==========

Each output beat carries two pixels of one row. Pixel 0 (even column) is in
``m_axis_tdata[35:0]`` and pixel 1 in ``m_axis_tdata[71:36]``. Each pixel is R
in bits [35:24], G in [23:12] and B in [11:0] of its half. ``m_axis_tdata``
changes only at a ``clk_pix`` edge that puts out a beat, so while
``m_axis_tvalid`` is low it holds its last value. It has no reset and is unknown
until the first beat after power-up. The third edge of a pixel reset is the one
exception, described under `Resets`_.

The output of a frame is rows 0 to ``last_line`` in raster order, each of
``width / 2`` beats, and nothing else. ``m_axis_tuser`` is high on the first beat
of row 0, and ``m_axis_tlast`` is high on the last beat of every row. Both are
low whenever ``m_axis_tvalid`` is low.

The output beat for columns c and c + 1 of row r leaves the output port 9 clocks
after input beat (c + 4, c + 5) of row r + 4 enters the input port. When that
beat lies beyond the right edge or below the last line, the padding or flush
beat that stands for it takes its place, in the clock in which the block makes
it. Output row r therefore comes out during input row r + 4, and the last four
rows come out during the flush. Output beats follow the cadence of the beats
that trigger them, so the output has the gaps of the input. With the cadence
above, every pixel leaves at most four line periods plus 18 clocks after it
enters (4 lines + 11 clocks at full resolution, 4 lines + 17 clocks binned, at
both levels).

Pixels at the borders are computed from their neighbours inside the frame only.
Positions outside the frame are never used and nothing is mirrored. The
specification gives the exact rules and their fallbacks.


Classes and the pattern map
===========================

A class is 4 bits, the kind in bits [3:2] and the color in bits [1:0].

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Site
   * - Normal
     - 0
     - Ordinary Bayer site
   * - Cluster
     - 1
     - Site of a 2x2 same-color cluster at full resolution
   * - PD
     - 2
     - Masked phase-detect pixel
   * - Special
     - 3
     - Treated as PD

.. list-table::
   :header-rows: 1

   * - Color
     - Code
     - Plane
   * - R
     - 0
     - R
   * - Gr
     - 1
     - G
   * - Gb
     - 2
     - G
   * - B
     - 3
     - B

The tagger remaps each class from the map before use. Kind 3 becomes kind 2
with the same color, so a special site is infilled like a PD pixel. In binned
mode kind 1 becomes kind 0, so cluster taps are used only at full resolution.
Class 4'b1111 is reserved inside the block to mark positions outside the frame.

The map is 64 rows by 32 columns of classes, tiled over the frame. Pixel (r, c)
of a frame takes its class from map word ``(r mod 64) * 4 + (c mod 32) / 8``, in
bits ``[4n + 3 : 4n]`` where n is ``c mod 8``. Map word i is at register address
``0x100 + i``.


Register port
=============

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and
holds all four until it sees ``cfg_ack`` high. ``cfg_ack`` is high for exactly
one ``clk_cfg`` cycle. For a read, ``cfg_rdata`` is valid in that cycle, and it
is 0 in every cycle without an acknowledge. The host then drops ``cfg_req`` for
at least one cycle before the next request. Each request gets exactly one
acknowledge, whether the access is carried out or refused, and also when
``rst_pix_n`` falls during it. Only ``rst_cfg_n`` ends a request without an
acknowledge (see `Resets`_). The block never acknowledges without a request. The
number of cycles to the acknowledge depends on the access, and you must not rely
on a fixed count. With both clocks at their rated frequencies, ``cfg_ack`` comes
at most 25 ``clk_cfg`` cycles after ``cfg_req`` rises.

Accesses to the register file complete in the configuration domain. APPLY, MAP
accesses, a BIST start and a STATUS write that clears bit 1 or 2 need the pixel
domain. They cross through the bridge and take a few cycles of each clock. Each
of them has taken effect in the pixel domain before it is acknowledged. A STATUS
write that clears only bits 0, 7 or 8 completes in the configuration domain.

The port has no error response. An access that cannot be carried out is
acknowledged with no effect and read data 0, and it sets ``STATUS.error``.


Register map
============

Addresses are word addresses. Bits not listed read 0 and ignore writes. The
reset values are those after ``rst_cfg_n``.

Two revisions of the register map are in use, told apart by ID's revision byte.
Revision 0x02 is releases 1.2 to 1.4. Revision 0x03 is release 1.5 and later,
and both levels of release 1.8. It adds the idle interrupt: bit 8 of STATUS and
bit 8 of IRQ_ENABLE. Rows marked revision 0x03 hold from release 1.5 on.
``rana_dms_4k`` has revision 0x03 only. ID's bits [15:8] tell the level (see
`Levels`_). In revision 0x02 bit 8 of both
registers reads 0 and ignores writes, and everything else is as in revision
0x03.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x444D5302 in revision 0x02, 0x444D5303 in revision 0x03;
       0x444D3403 in ``rana_dms_4k``
     - Block identifier, level and revision
   * - 0x001
     - MODE
     - RW
     - 0x00000000
     - Bank and binned mode for the next APPLY
   * - 0x002
     - WIDTH
     - RW
     - 0x00000800; 0x00001000 in ``rana_dms_4k``
     - Frame width for the next APPLY
   * - 0x003
     - LAST_LINE
     - RW
     - 0x000005FF; 0x00000BFF in ``rana_dms_4k``
     - Last line for the next APPLY
   * - 0x004
     - APPLY
     - WO
     - 0x00000000
     - Sends MODE, WIDTH and LAST_LINE to the pixel domain
   * - 0x005
     - BIST
     - RW
     - 0x00000000
     - BIST start and result
   * - 0x006
     - STATUS
     - RO, W1C
     - See below
     - Error and status bits
   * - 0x007
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - One interrupt enable for each cause
   * - 0x100 to 0x1FF
     - MAP
     - RW
     - Not reset
     - Inactive map bank, word ``addr - 0x100``

Every other address reads 0, ignores writes and is acknowledged without an
error. A write to ID is ignored without an error.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 12 10 12 50

   * - Register
     - Bits
     - Access
     - Reset
     - Function
   * - ID
     - [31:8]
     - RO
     - 0x444D53; 0x444D34 in ``rana_dms_4k``
     - Block identifier and level, ``DMS`` in ASCII for ``rana_dms`` and
       ``DM4`` for ``rana_dms_4k``
   * - ID
     - [7:0] ``revision``
     - RO
     - 0x02 or 0x03
     - Silicon revision: 0x01 for releases 1.0 and 1.1, 0x02 for releases 1.2
       to 1.4, 0x03 from release 1.5 on and in ``rana_dms_4k``
   * - MODE
     - [0] ``bank``
     - RW
     - 0
     - Map bank to be active after APPLY
   * - MODE
     - [1] ``binned``
     - RW
     - 0
     - Binned mode after APPLY
   * - WIDTH
     - [11:0] ``width``; [12:0] in ``rana_dms_4k``
     - RW
     - 2048; 4096 in ``rana_dms_4k``
     - Width in pixels. A value that is not a multiple of 8 from 16 to the
       level's largest width (2,048 or 4,096) is refused with no effect and
       sets ``STATUS.error``
   * - LAST_LINE
     - [10:0] ``last_line``; [11:0] in ``rana_dms_4k``
     - RW
     - 1535; 3071 in ``rana_dms_4k``
     - Number of the last line, frame height less 1
   * - APPLY
     - [31:0]
     - WO
     - 0
     - Any write sends the set. Reads return 0
   * - BIST
     - [0] ``running``
     - R, W
     - 0
     - Reads 1 while the BIST runs. Writing 1 starts the BIST, and writing 0
       has no effect
   * - BIST
     - [1] ``done``
     - RO
     - 0
     - Set when the BIST ends, cleared by the next start
   * - BIST
     - [2] ``fail``
     - RO
     - 0
     - Any macro failed in the last run
   * - BIST
     - [25:16] ``fail_mask``
     - RO
     - 0
     - Failed macros, bits 16 to 23 for line memories 0 to 7, bits 24 and 25
       for map banks 0 and 1. Stable while ``done`` is 1
   * - STATUS
     - [0] ``error``
     - R, W1C
     - 0
     - A register access was refused. Sticky
   * - STATUS
     - [1] ``stream_error``
     - R, W1C
     - 0
     - A frame was dropped because of a stream error. Sticky
   * - STATUS
     - [2] ``bist_drop``
     - R, W1C
     - 0
     - A frame was dropped because the BIST was running. Sticky
   * - STATUS
     - [3] ``swap_pending``
     - RO
     - 0
     - The bank of the last APPLY differs from the active bank and is not yet
       committed
   * - STATUS
     - [4] ``pix_reset``
     - RO
     - 1 while the pixel domain is in reset
     - The pixel domain is in reset
   * - STATUS
     - [5] ``busy``
     - RO
     - 0
     - A frame, its flush, the pipeline drain or a commit is in progress
   * - STATUS
     - [6] ``configured``
     - RO
     - 0
     - The pixel domain has active settings
   * - STATUS
     - [7] ``bist_end``
     - R, W1C
     - 0
     - A BIST run has ended, whether it passed or failed. Sticky. The run's
       result stays in the BIST register
   * - STATUS
     - [8] ``idle``
     - R, W1C
     - 0
     - Revision 0x03. Set one ``clk_cfg`` cycle after ``busy``, as read, falls
       from 1 to 0 while ``configured`` reads 1. Sticky. See `The idle bit`_.
       Reads 0 in revision 0x02
   * - IRQ_ENABLE
     - [0] ``error``
     - RW
     - 0
     - ``STATUS.error`` raises ``cfg_irq``
   * - IRQ_ENABLE
     - [1] ``stream_error``
     - RW
     - 0
     - ``STATUS.stream_error`` raises ``cfg_irq``
   * - IRQ_ENABLE
     - [2] ``bist_drop``
     - RW
     - 0
     - ``STATUS.bist_drop`` raises ``cfg_irq``
   * - IRQ_ENABLE
     - [7] ``bist_end``
     - RW
     - 0
     - ``STATUS.bist_end`` raises ``cfg_irq``
   * - IRQ_ENABLE
     - [8] ``idle``
     - RW
     - 0
     - Revision 0x03. ``STATUS.idle`` raises ``cfg_irq``. Reads 0 and ignores
       writes in revision 0x02

Bits 1 to 6 of STATUS and the BIST register are pixel-domain levels sampled by
two-flop synchronizers in ``clk_cfg``. A change reaches the register two to
three ``clk_cfg`` cycles after it happens. A read that you make right after the
acknowledge of the access that caused the change can still return the old value,
so poll these bits. Bits 1 and 2 and the BIST results belong to the pixel
domain, so ``rst_cfg_n`` does not clear them. Bits 0 and 7 and IRQ_ENABLE belong
to the configuration domain, and so does bit 8 in revision 0x03.

A write to STATUS clears each of bits 0, 1, 2 and 7 that it writes with 1, and
bit 8 in revision 0x03, only when the write is carried out. A write that is
refused clears nothing and sets bit 0. Bits 0, 7 and 8 are cleared in the
configuration domain at the edge at which ``cfg_ack`` rises. Bits 1 and 2 are
cleared in the pixel domain before the acknowledge, as described under
`Interrupt`_.

The idle bit
------------

Revision 0x03 only. ``STATUS.idle`` tells you that the stream has stopped and
the pixel domain is idle with active settings, so that you can start the BIST,
stop the clocks or change settings without polling ``STATUS.busy``. A flop in
the configuration domain keeps the value of ``busy`` as read at the last
``clk_cfg`` edge. The bit is set one cycle after ``busy``, as read, falls from
1 to 0 while ``configured`` reads 1, and it stays set until you clear it.
``configured`` passes the same synchronizer as ``busy`` and rises one
``clk_pix`` clock before ``busy`` falls at a commit, so it is never seen later
than that fall.

``busy`` is a level that the configuration domain samples once a cycle, so a
short idle spell can pass unseen. A spell of three ``clk_pix`` clocks or more
(25.4 ns at 118 MHz, and 23.1 ns at the 130 MHz of ``rana_dms``'s speed grade)
is longer than a ``clk_cfg`` period and always sets the bit. A spell of one or two clocks may or may not set it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``STATUS.idle``
   * - End of a frame, its flush and its drain
     - Set once if the first beat of the next frame comes at least
       ``2 * width + 23`` clocks after the last beat of the frame's last line,
       which is 4,119 clocks for a width of 2,048 and 8,215 clocks for a width
       of 4,096 in ``rana_dms_4k``, or if no frame follows.
       Not set if it comes ``2 * width + 20`` clocks or sooner after it, which
       includes the minimum vertical blanking of ``2 * width + 16`` clocks:
       ``busy`` then stays 1 from one frame into the next. After
       ``2 * width + 21`` or ``2 * width + 22`` clocks the end may or may not be
       reported. The specification derives these figures
   * - Dropped frame
     - Set once the pixel domain is idle after the drop. A start of frame
       with ``s_axis_tlast`` high starts no frame: ``busy`` stays 0 and the bit
       is not set
   * - Commit of a set while the pixel domain is idle
     - ``busy`` is 1 for at least four ``clk_pix`` clocks, which is always
       seen, and the bit is set as it falls
   * - End of a BIST run
     - The tagger fetches its first map word again, which holds ``busy`` at 1
       for at least four ``clk_pix`` clocks, and the bit is set as it falls.
       ``busy`` stays 0 while the BIST runs, so the bit is not set before the
       end
   * - Release of ``rst_pix_n``
     - Set once, after the set that the configuration half sends is
       committed. ``busy`` also falls about four ``clk_pix`` edges after the
       release, while ``configured`` still reads 0, and that fall sets nothing
   * - Release of ``rst_cfg_n``
     - Set when a frame that ran across the reset ends. A pixel domain that is
       idle at the release sets nothing. If the configuration half then sends
       the reset values (see `Resets`_), the bit is set once, after their
       commit
   * - Power-up, or both resets in either release order
     - Set once, after the first commit
   * - Input beats without a start of frame, a refused access, a MAP access
     - Nothing

The pixel domain becomes idle at a ``clk_pix`` edge. After a frame that edge is
the one ``2 * width + 21`` clocks after the edge that takes the last beat of the
frame's last line. Let n be the first ``clk_cfg`` edge after it. The crossing
into ``clk_cfg`` takes up to one pixel period, so edge n samples ``busy`` low
when it comes at least one pixel period after the ``clk_pix`` edge, and may
sample either value when it comes sooner. ``STATUS.busy`` reads 0 after edge
n + 1, or after edge n + 2 where edge n took the old value, and ``STATUS.idle``
is set at the next edge, n + 2 or n + 3.

A STATUS write with bit 8 set clears the bit at the edge at which ``cfg_ack``
rises. It needs no pixel domain, as with bits 0 and 7, so it is carried out
during a pixel reset too, unless the same write clears bit 1 or 2 and is
refused. A set in the cycle of its clear wins.

The error bit
-------------

``STATUS.error`` is set, and the access is acknowledged with no effect and read
data 0, in each of these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Refused when
   * - APPLY, MAP read or write, BIST start, STATUS write with bit 1 or 2 set
     - The pixel domain is in reset as seen through its synchronizer, or the
       configuration half sees it enter reset before the pixel domain's answer
       arrives (see `Requests that meet`_), or the access waits or is taken at
       the fifth ``clk_cfg`` edge after ``rst_cfg_n`` rises, as the set that the
       configuration half sends starts (see `Requests that meet`_)
   * - MAP read or write
     - The BIST is running
   * - MAP read or write
     - A swap is pending (``STATUS.swap_pending``)
   * - BIST start
     - A frame, its flush, the pipeline drain or a commit is in progress
       (``STATUS.busy``), or the BIST is already running
   * - WIDTH write
     - The value in the WIDTH field is not a multiple of 8 from 16 to the
       level's largest width: [11:0] and 2,048 in ``rana_dms``, [12:0] and
       4,096 in ``rana_dms_4k``

Bits of a WIDTH write above its field, [31:12] in ``rana_dms`` and [31:13] in
``rana_dms_4k``, are ignored, and so are those of a LAST_LINE write above its
field. When a STATUS write clears bit 0 and
is itself refused, the error bit ends up set.


Settings and commit
===================

MODE, WIDTH and LAST_LINE are plain registers in the configuration domain. A
write to them does nothing in the pixel domain. A write to APPLY sends the
complete set through the bridge in one transfer, with the values captured when
the request is taken, into the pixel domain's pending registers. The APPLY is
acknowledged once the set is pending. A second APPLY before the commit replaces
the pending set, and only the last one is committed.

The pending set is committed when the pixel domain is idle and the BIST is not
running. That is right after the flush of a frame, after a dropped frame, or at
once when no frame is in progress. The commit reads word 0 of row 0 of the map
from the pending bank, which takes three clocks. When that word lands, the
pending set becomes active as a whole, the word becomes the tagger's first word,
and ``swap_pending`` clears. A frame that starts while that read is in flight
runs entirely on the old settings, and the commit is tried again at the next
idle. A frame therefore always runs on one complete set, with the map bank that
belongs to it from its first pixel on.

A set that is pending when the flush ends is committed within the six clocks
that the minimum vertical blanking leaves after the flush, so the next frame
uses it.

``STATUS.swap_pending`` is set in the pixel domain before the APPLY is
acknowledged, but through its synchronizer it can still read 0 for up to three
``clk_cfg`` cycles after the acknowledge. Wait that long before you poll for it
to clear.


Interrupt
=========

``cfg_irq`` is a level from a ``clk_cfg`` flop. At each ``clk_cfg`` rising edge
it takes the OR over the causes of the cause's STATUS bit AND its IRQ_ENABLE
bit, as both stand before that edge. The causes are ``STATUS.error``,
``STATUS.stream_error``, ``STATUS.bist_drop`` and ``STATUS.bist_end``, and in
revision 0x03 a fifth, ``STATUS.idle``. ``cfg_irq`` is low from the moment
``rst_cfg_n`` falls, and stays low until an enabled cause is pending. Read
STATUS to find the cause, clear it with a STATUS write, and ``cfg_irq`` falls
when no other enabled cause is pending. In the table an edge is a ``clk_cfg``
rising edge and a cycle is one ``clk_cfg`` period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``cfg_irq``
   * - ``STATUS.error`` set by a refused access
     - The bit is set at the edge at which the access's ``cfg_ack`` rises.
       ``cfg_irq`` rises one cycle later
   * - ``STATUS.stream_error`` or ``STATUS.bist_drop`` set in the pixel domain
     - The bit reads 1 two to three cycles after the ``clk_pix`` edge that sets
       the flag. ``cfg_irq`` rises one cycle after the bit, so three to four
       cycles after that ``clk_pix`` edge
   * - End of a BIST run
     - ``BIST.done`` reads 1 two to three cycles after it rises in the pixel
       domain. ``STATUS.bist_end`` is set one cycle later, and ``cfg_irq`` rises
       one cycle after that
   * - ``STATUS.idle`` set (revision 0x03)
     - The bit is set at the second ``clk_cfg`` edge after the first one that
       follows the ``clk_pix`` edge at which the pixel domain becomes idle, or
       at the third where that first edge comes less than one pixel period
       after it (see `The idle bit`_). ``cfg_irq`` rises one cycle after the
       bit
   * - IRQ_ENABLE write that enables a pending cause
     - The enable takes effect at the edge at which the write's ``cfg_ack``
       rises. ``cfg_irq`` rises one cycle later
   * - STATUS write that clears bit 0 or 7, or bit 8 in revision 0x03
     - The bit clears at the edge at which the write's ``cfg_ack`` rises.
       ``cfg_irq`` falls one cycle later
   * - STATUS write that clears bit 1 or 2
     - The pixel domain clears the flag two ``clk_pix`` cycles before it
       answers the bridge, so the bit reads 0 no later than the cycle before
       ``cfg_ack`` rises. ``cfg_irq`` falls at the edge at which ``cfg_ack``
       rises or one cycle before it
   * - IRQ_ENABLE write that disables the pending cause
     - ``cfg_irq`` falls one cycle after the write's ``cfg_ack`` rises

The falls in the table hold when no other enabled cause is pending. A refused
STATUS write clears nothing, sets ``STATUS.error``, and so raises ``cfg_irq``
if that cause is enabled.

Each reset alone has this effect on the interrupt.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``rst_cfg_n``
     - ``rst_pix_n``
   * - ``STATUS.error``
     - Cleared at once
     - Kept. Accesses that need the pixel domain are refused and set it while
       ``STATUS.pix_reset`` reads 1
   * - ``STATUS.stream_error``, ``STATUS.bist_drop``
     - Kept in the pixel domain. The bits read 0 during the reset and read
       the pixel flags again from the fourth edge after ``rst_cfg_n`` rises
     - Cleared at the third ``clk_pix`` edge. The bits read 0 two to three
       cycles later
   * - ``STATUS.swap_pending``, ``STATUS.configured``, BIST
     - ``STATUS.swap_pending``, ``STATUS.configured`` and the BIST register
       read 0 up to the fourth edge after ``rst_cfg_n`` rises, as bits 1, 2
       and 5 do, and the pixel domain from then on
     - See `Resets`_
   * - ``STATUS.bist_end``
     - Cleared at once. If ``BIST.done`` is 1 at the release, the bit is set
       again at the fifth edge after ``rst_cfg_n`` rises: a run that ended
       before or during the reset is reported once more
     - Kept. The BIST results clear, and a run that the reset cuts never ends,
       so it sets no ``bist_end``
   * - ``STATUS.idle`` and the last ``busy`` value (revision 0x03)
     - Both cleared at once, with IRQ_ENABLE. ``busy`` reads 0 up to the
       fourth edge after ``rst_cfg_n`` rises, as bits 1 and 2 do, and reads
       the pixel domain from then on. A frame that is still running then sets
       the bit once when it ends, and an idle pixel domain sets nothing
     - Kept, and a clear of bit 8 alone is carried out during the reset. Set
       once after the release, when the set that the configuration half sends
       is committed. The fall of ``busy`` about four ``clk_pix`` edges after the
       release comes while ``configured`` reads 0 and sets nothing
   * - IRQ_ENABLE
     - Cleared at once
     - Kept
   * - ``cfg_irq``
     - Low from the moment ``rst_cfg_n`` falls, and low after the release
       until an enable is written
     - Falls one cycle after bits 1 and 2 read 0, unless ``STATUS.error`` or
       ``STATUS.bist_end`` is pending and enabled

Where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A cause that recurs in the cycle of its clear
     - The set wins and the bit stays set, so ``cfg_irq`` stays high. For
       bits 1 and 2 this holds for a new flag in the ``clk_pix`` cycle of the
       clear. A flag that comes later is a new cause and raises ``cfg_irq``
       again as in the first table; between the two ``cfg_irq`` may fall for
       a cycle or more
   * - An enable written as its cause arrives
     - No cause is lost. ``cfg_irq`` rises one cycle after the later of the
       enable's edge and the edge at which the bit reads 1
   * - ``STATUS.idle`` set in the cycle of its clear (revision 0x03)
     - The set wins: the bit stays 1 and ``cfg_irq`` stays high. A clear one
       cycle before the set lets ``cfg_irq`` fall for one cycle, and a clear
       one cycle after it clears the bit
   * - IRQ_ENABLE[8] written as ``STATUS.idle`` is set (revision 0x03)
     - As any enable that meets its cause: ``cfg_irq`` rises one cycle after
       the later of the two edges
   * - Both resets together (revision 0x03)
     - In either release order, and when both rise together, ``STATUS.idle``
       is set once, after the first commit that follows the later release.
       IRQ_ENABLE is 0 after the reset, so ``cfg_irq`` rises once you enable
       ``idle``, or once it is set if you enabled it before
   * - A BIST end during a ``rst_cfg_n``
     - The run ends in the pixel domain and its result stays in BIST.
       ``STATUS.bist_end`` is set at the fifth edge after ``rst_cfg_n`` rises.
       IRQ_ENABLE is 0 after the reset, so ``cfg_irq`` rises only once you
       enable ``bist_end``
   * - A STATUS clear during a ``rst_pix_n``
     - A write that clears bit 1 or 2 needs the pixel domain. While
       ``STATUS.pix_reset`` reads 1 it is refused, clears nothing (bits 0, 7
       and 8 in the same write included) and sets ``STATUS.error``. Bits 1 and 2
       are cleared by the reset itself. A write that clears only bits 0 or 7,
       or bit 8 in revision 0x03, is carried out
   * - A clear in flight when ``rst_pix_n`` falls
     - As any access in flight (see `Requests that meet`_): if the
       configuration half sees the reset before the pixel domain's answer, the
       access completes with the error bit and clears neither bit 0 nor bit 7.
       If it is not seen in time, the write is carried out and clears what it
       writes. Bits 1 and 2 are cleared by the reset in either case


Resets
======

Each reset clears its own domain and leaves the other running. Each reset must
be held low for at least 320 ns, which is 16 ``clk_cfg`` periods, with both
clocks running. This covers its synchronization into the other domain. With
``scan_mode`` high the reset synchronizers are held released.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``rst_cfg_n``
     - ``rst_pix_n``
   * - Assertion
     - At once
     - SRAM enables forced low at the second ``clk_pix`` rising edge after
       ``rst_pix_n`` falls, the rest of the pixel domain reset at the third
   * - Release
     - Two ``clk_cfg`` rising edges after ``rst_cfg_n`` rises
     - Three ``clk_pix`` rising edges after ``rst_pix_n`` rises
   * - Own ports during reset
     - ``cfg_ack`` low, ``cfg_rdata`` 0 and ``cfg_irq`` low from the moment
       ``rst_cfg_n`` falls to the second rising edge after it rises. A request in progress gets no
       acknowledge. A request is taken at the third edge at the earliest, so
       ``cfg_ack`` can be high from that edge on
     - Up to the second edge the output runs on, so beats of the interrupted
       frame can still come out. From the third edge to the third edge after
       ``rst_pix_n`` rises, ``m_axis_tvalid``, ``m_axis_tuser`` and
       ``m_axis_tlast`` are low and input beats are ignored. The third edge can
       load ``m_axis_tdata`` with the pixels of a beat that the reset cuts, and
       ``m_axis_tdata`` holds from then on until the first beat after the
       release
   * - Cleared
     - MODE, WIDTH, LAST_LINE, ``STATUS.error``, ``STATUS.bist_end``,
       IRQ_ENABLE, ``cfg_irq``, both bridge halves
     - Active and pending settings, frame timer, pipeline,
       ``STATUS.stream_error``, ``STATUS.bist_drop``, BIST state and results,
       both bridge halves
   * - Kept
     - Active and pending settings, frames in progress, ``STATUS.stream_error``,
       ``STATUS.bist_drop``, BIST state and results, map and line memories
     - Register file, map and line memory contents
   * - ``STATUS.idle`` (revision 0x03)
     - Cleared at once, together with its last ``busy`` value and
       IRQ_ENABLE[8]. Set again when a frame that runs across the reset ends,
       and once after the commit of the reset values if the configuration half
       sends them (see below)
     - Kept. Set once after the release, when the set that the configuration
       half sends is committed
   * - Other domain
     - Keeps running frames on its active settings
     - Accesses that need the pixel domain are refused with the error bit while
       ``STATUS.pix_reset`` reads 1
   * - After release
     - The registers read their reset values, which can differ from the active
       settings until you write them and APPLY
     - No active settings, and every beat is ignored. The configuration half
       sends the current MODE, WIDTH and LAST_LINE, as an APPLY would, and
       frames are accepted from the first start of frame after that set is
       committed (``STATUS.configured``)

The configuration half sends the set again after every pixel reset, including
values written without an APPLY. If ``rst_cfg_n`` falls before that set is
committed, the configuration half sends the reset values after its release,
unless ``STATUS.configured`` already reads 1. After both resets together it sends the reset
values, so the block returns to bank 0, full resolution and the level's full
frame, width 2,048 and 1,536 lines in ``rana_dms`` and width 4,096 and 3,072
lines in ``rana_dms_4k``. The map is not cleared by either reset, so you need not reload it.


Memory BIST
===========

Writing 1 to BIST bit 0 starts a March C- test over all ten macros at once. The
elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and
up(r0) over addresses 0 to ``LINE_WORDS`` - 1, which is 0 to 511 in
``rana_dms`` and 0 to 1,023 in ``rana_dms_4k``. The map macros take part only at
addresses whose bits above bit 7 are all 0, which is 0 to 255. Read data is taken from the read registers and compared with all zeros or
all ones, and any mismatch sets that macro's bit in ``fail_mask``.

The march makes one read or write step in each ``clk_pix`` cycle, 10 *
``LINE_WORDS`` steps in all, so a BIST takes exactly 10 * ``LINE_WORDS`` + 5
``clk_pix`` cycles. In ``rana_dms`` that is 5,120 steps and 5,125 cycles (43.4 us
at 118 MHz, 39.4 us at 130 MHz), and in ``rana_dms_4k`` 10,240 steps and 10,245
cycles (86.8 us at 118 MHz). ``running`` is high in the pixel domain for those
cycles, from the edge that takes the start, and ``done`` rises as it falls. The start is acknowledged
a few cycles of each clock after it has taken effect, and BIST reads lag the
pixel domain as described under `Register map`_.

A start is refused with the error bit while a frame, its flush, the pipeline
drain or a commit is in progress (``STATUS.busy``), and while the BIST runs.
While the BIST runs, every input beat is ignored. A start of frame during the
BIST sets ``STATUS.bist_drop``, and that frame is dropped. Frames are accepted
again from the first start of frame after the BIST ends. Map accesses during the
BIST are refused with the error bit. A set applied during the BIST stays pending
and is committed when the BIST ends.

At the end ``running`` falls and ``done`` rises, and ``done``, ``fail`` and
``fail_mask`` hold until the next start or pixel reset. A BIST that passes leaves every word of both map
banks and of the line memories at 0, so a frame that runs without a reload sees
class 0 (normal R) at every site, and the active settings stay. Before the next frame,
load the inactive bank, APPLY with MODE.bank set to it, wait for the commit as
described under `Settings and commit`_, and then load the other bank.


Test
====

With ``scan_mode`` high the reset synchronizers are held released and every
SRAM enable is low. ``scan_en`` enables shifting and opens every clock gate.
Scan shift runs at 25 MHz on both clock ports. Chains 0 to 6 shift on
``clk_pix`` and chain 7 on ``clk_cfg``. Hold ``scan_mode`` and ``scan_en`` low in
functional operation.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. The register port serves one access at a time, so two host accesses
never overlap.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - MAP access and the tagger's reads
     - They never meet. The port reaches only the inactive bank and the tagger
       only the active one
   * - MAP access after an APPLY that changes the bank
     - Refused with the error bit until the commit completes. From then on it
       reaches the new inactive bank
   * - MAP access after an APPLY that keeps the bank
     - Carried out on the inactive bank
   * - MAP write, then an APPLY that swaps to that bank
     - The write has landed before its acknowledge, so the next frame that
       runs on the new bank sees it
   * - Swap and a frame in progress
     - The commit waits until the frame's flush has ended. A frame uses one
       bank from its first pixel to its last
   * - APPLY and a start of frame
     - A start of frame accepted before the commit's map word lands runs on the
       old set. One accepted after it runs on the new set. The set is committed
       at the next idle
   * - Two APPLYs before a commit
     - The later set replaces the earlier one
   * - APPLY while a commit's map word is being read
     - The read is abandoned and the commit starts again from the new set, so
       the bank and the first map word always belong to one set
   * - Mode change and a frame's flush
     - The flush and the frame's last rows use the old mode and width. The
       new set is committed after the flush
   * - MODE, WIDTH or LAST_LINE write and a frame
     - No effect on the pixel domain until the next APPLY is committed
   * - BIST start and a frame, its flush or a commit
     - Refused with the error bit
   * - Start of frame during the BIST
     - The frame is dropped and ``STATUS.bist_drop`` is set
   * - MAP access during the BIST
     - Refused with the error bit
   * - APPLY during the BIST
     - The set stays pending and is committed when the BIST ends
   * - BIST start during the BIST
     - Refused with the error bit
   * - STATUS clear and a new stream error or drop in the same clock
     - The bit stays set
   * - STATUS clear of bit 8 and a new ``STATUS.idle`` set in the same
       ``clk_cfg`` cycle (revision 0x03)
     - The set wins and the bit stays set
   * - STATUS write with bit 8 set while the pixel domain is in reset
       (revision 0x03)
     - Carried out in the configuration domain, with no error, unless the same
       write clears bit 1 or 2
   * - ``rst_pix_n`` during an access that needs the pixel domain
     - The configuration half sees the reset two to three ``clk_cfg`` cycles
       after ``rst_pix_n`` falls. If that is before the pixel domain's answer
       reaches it, the access completes with the error bit and read data 0, and
       a MAP write in flight may or may not have happened. A reset that falls
       less than three cycles before the acknowledge can be seen too late: the
       access then completes normally and has taken effect. One that falls four
       or more cycles before the acknowledge is always seen
   * - ``rst_cfg_n`` during an access
     - No acknowledge. A MAP write or an APPLY in flight may or may not take
       effect in the pixel domain
   * - ``rst_pix_n`` during the BIST
     - The BIST stops and its results clear. The memory contents are undefined
       until you load the map again
   * - ``rst_pix_n`` while a set is pending or committing
     - The set is lost. The configuration half sends the registers' current
       set after the release
   * - Access right after ``rst_cfg_n`` rises
     - Taken from the third ``clk_cfg`` rising edge after ``rst_cfg_n`` rises. A
       request that is still high then is taken as a new request. An access
       that needs the pixel domain waits up to the fifth edge. If the pixel
       domain then needs the set that the configuration half sends (see
       `Resets`_), an access waiting or taken at the fifth edge is refused
       with the error bit, and one taken later is carried out behind that set.
       Otherwise it is carried out from the fifth edge
   * - Access that needs the pixel domain right after ``rst_pix_n`` rises
     - Refused with the error bit while ``STATUS.pix_reset`` still reads 1.
       After that it is carried out behind the set that the configuration half
       sends first, unless it comes right after ``rst_cfg_n`` as well (row
       above). A MAP access before ``STATUS.configured`` reads 1 is either
       refused because a swap is pending or carried out on the bank that is
       inactive after the commit
   * - Back-to-back accesses
     - Carried out in order. Each takes effect before its acknowledge, so the
       next access sees it. Reads of STATUS bits 1 to 6 and of BIST can lag by
       up to three ``clk_cfg`` cycles
   * - Request still high after its acknowledge
     - Not a new request. A request is taken again only after ``cfg_req`` has
       been low for at least one cycle
