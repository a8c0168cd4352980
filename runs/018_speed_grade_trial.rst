##################################################################
Run 018: trial of the present RTL at 7.692 ns (130 MHz)
##################################################################

Before any change for the 130 MHz speed grade, release 1.2's RTL (unchanged)
was built at 7.692 ns: commit ``076792f``, whose constraints set the pixel
clock to 7.692 ns in ``func_full``, ``func_binned`` and the layout's own
constraints, with OCV (5% early and late derate), 0.25 ns setup and 50 ps hold
uncertainty, and whose floorplan places every pin from ``doc/pin_order.csv``.
The flow ran from synthesis through the floorplan, the scan swap and the first
placement with the RTL's clock gates and repair of slew, load and fan-out
(``make place``), then through the clock tree and its timing repair
(``make clock``), all with release 1.2's layout settings. ``make endpoints``
sorted the setup endpoints of each functional mode at the slow corner by kind
(``flow/endpoint_kinds.tcl``); at placement the clocks are ideal, after the
clock stage they are propagated through the built tree.

This record is the reason that the later changes of the speed grade name.

Synthesis
=========

The same RTL, synthesized with each mode's constraints (``make synth``):

.. list-table::
   :header-rows: 1

   * - Pixel clock
     - Cells
     - Without buffers and ties
     - Area with the macros (um2)
     - Estimated worst slack (ns)
   * - 8.474 ns (release 1.2's constraints)
     - 31,263
     - 30,222
     - 1,827,660
     - -1.615
   * - 7.692 ns
     - 32,506
     - 31,486
     - 1,834,375
     - -1.315

Synthesis estimates wires by fan-out alone and before any repair; at 8.474 ns
the same estimate was -1.615 ns for a layout that signed off at +0.667 ns. The
faster constraint gives 1,243 more cells and 6,715 um2 more area (0.18 point
of utilization in the fixed outline).

Failing endpoints at placement
==============================

Worst setup slack per endpoint, ideal clocks, placement estimate of the wires,
before any timing repair. Gate enables that an input port launches are
counted with the ports.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``func_full``: endpoints under 0, worst (ns)
     - ``func_binned``: endpoints under 0, worst (ns)
   * - Ports (pixel input ``s_axis_tvalid``, ``s_axis_tlast``)
     - 134, -2.052
     - 134, -2.052
   * - of which clock gate enables
     - 8, -1.504
     - 8, -1.504
   * - Lanes (``stage1_bayer``, ``stage1_cluster``)
     - 14, -0.465
     - 12, -0.465
   * - Line memory read data
     - 1, -0.086
     - 1, -0.086
   * - Window, memory inputs, clock gate enables from registers, crossings,
       register port
     - none
     - none

Worst paths and their parts:

* Ports, -2.052 ns: ``s_axis_tvalid`` to
  ``u_map_store.g_bank[1].bank_address_q[1]``. After the 3.4 ns input budget,
  the port's input buffer (``sg13g2_buf_1``) takes 0.57 ns into 0.11 pF, a
  ``sg13g2_nand2_1`` 0.81 ns into 0.16 pF and an ``sg13g2_a221oi_1`` 0.85 ns,
  17 cells in all. The eight gate enables (``u_class_tagger.u_word_gate``,
  the four line channels' and both map banks' request gates,
  ``u_frame_timer.u_active_gate``) have the same start.
* Lanes, -0.465 ns: ``u_window.g_row[4].g_kept.row_q[95]`` to
  ``u_lane0.u_interp.stage1_bayer[6][1][4]``, 20 cells. The window register
  (``sg13g2_sdfrbpq_1``) takes 0.69 ns into 0.10 pF and ``_36698_``, an
  ``sg13g2_a221oi_1``, 1.35 ns into 80 fF. This is the kind of cell that the
  review of the speed grade's plan named on release 1.2's layout (``_31871_``,
  an ``sg13g2_o21ai_1``, 1.011 ns into 81.5 fF; ``_36531_``, an
  ``sg13g2_a221oi_1``, 1.296 ns into 70.5 fF).
* Line memory read data, -0.086 ns: ``u_line_store.u_line6`` ``A_DOUT[36]``
  to ``rdata[36]``: 6.75 ns of access at the slow corner with the late derate,
  a ``sg13g2_buf_2`` that repair put on the pin (0.31 ns into 0.09 pF) and
  the scan flop's setup of 0.42 ns.

After the clock tree and its repair
===================================

The clock stage builds the tree, clocks the memories 0.3 ns before the
registers' mean arrival and repairs setup and then hold at both corners.
Endpoints under +0.4 ns of setup slack, propagated clocks:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``func_full``: endpoints, worst (ns)
     - ``func_binned``: endpoints, worst (ns)
   * - Line memory read data
     - 144, +0.058
     - 144, +0.058
   * - Ports into clock gate enables
     - 2, +0.269
     - 2, +0.325
   * - Lanes, window and every other kind
     - none under +0.4
     - none under +0.4

The repair resized 5,893 cells, removed 3,171 buffers and put in 2,160, and
put in 779 hold buffers; the own utilization check read 53.47% on the clock
stage's layout. The worst read data path is ``u_line6`` ``A_DOUT[39]`` to
``rdata[39]``: the memory's clock pin arrives at 1.95 ns with the late
derate, its read register at 1.85 ns with the early derate (the register sits
behind the memory's read gate, on a spoke from the distribution point), 6.84
ns of access, two inverters of 0.16 ns and 0.34 ns of setup. Of the 144 read
data endpoints under +0.4 ns, 127 belong to ``u_line6`` and ``u_line7``.

Cause of each kind
==================

* Ports: with ideal clocks the 3.4 ns input budget leaves 4.0 ns, and the
  pixel input's control bits fan out to the tagger's word registers, the map
  banks' address registers, the line channels' address registers and eight
  gate enables through the smallest cells that synthesis chose. Repair sizes
  them; after the tree only two gate enables stay under +0.4 ns, because the
  gates are clocked about 1.2 ns before the registers that set the budget's
  reference.
* Lanes: undersized complex gates (``a221oi_1``, ``o21ai_1``) driving 70 to
  80 fF on the paths from the window rows into lane stage 1. Sizing closes
  them: after the clock stage's repair no lane endpoint is under +0.4 ns.
* Line memory read data: a fixed access time (6.51 ns, 6.84 ns with the late
  derate), the scan flop's setup and the clock skew between the memory's pin
  and its read registers. The memories are clocked 0.3 ns before the mean of
  all registers, but some read registers arrive 0.1 to 0.15 ns before that
  mean, so their memory is less than 0.3 ns ahead of them, and the 5% derate
  counts on both clock paths below the distribution point. No sizing changes
  the access time; this is a matter of the clock tree.
* Window, memory inputs, crossings and the register port: none under zero.

No kind calls for an RTL change: the lanes and ports close by sizing inside
the existing stages, and the read data path depends on the clock tree. The RTL
stays as in release 1.2, with P = 9 and the latencies of the interface
document.

Area budget
===========

The core is 3,716,982 um2, so one point of utilization is 37,170 um2, and the
own check's bound of 54% leaves 19,710 um2 over the trial's 53.47%. No flop is
added. Upsizing and buffers must fit inside that room; each figure over
release 1.2's 53.48% is named with its cause in the release record.

From the trial to a routed layout
=================================

The same flow then went on to the global route, which stops on any gcell
short of tracks, with two changes, each made for the cause that the route
showed (commit ``96f2e95``):

#. With release 1.2's settings the global route left one vertical gcell edge
   one track short at (1317.8, 917.1) um, below the corner of the line
   memory band at the mouth of channel 2; 17 nets crossed it, 15 of them
   ``u_line_store.u_line4.rdata`` bits. The gates that reduce a memory's 64
   read bits for the BIST's compare (``nand4``, ``nor4``) stood there, outside
   the channel, and pulled every read bit of ``u_line4`` through the mouth.
   Gates fed only by a channel's cells may now be placed in the channel (416
   gates). The mouths then kept 2 to 13 free tracks and the clock stage read
   +0.107 ns.
#. The route then left one horizontal edge one track short at (1533.8, 492.3)
   um, in a TopMetal1 strap column beside lane 1, where 18 gcells had no free
   horizontal track: the repair after the tree sizes the lanes' gates up and
   buffers them. The placement density went from 0.50 to 0.46, and the route
   left no gcell short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, slow corner (ns)
     - Worst hold (ns)
   * - Clock tree and repair (placement estimate)
     - +0.070
     - +0.005
   * - Global route (no edge short)
     - +0.095
     - not read
   * - Detailed route, extracted, before the ECO
     - -0.239 (``u_lane0.u_interp.stage1_bayer[6][1][10]``)
     - -0.101 slow, -0.080 fast
   * - After the ECO (23 cells sized up, 23 hold buffers, twice)
     - +0.204 (``u_line_store.u_line7.rdata[42]``)
     - +0.146 slow, +0.073 fast
   * - Sign-off, ``--only slack,electrical``
     - +0.216 (``func_full`` and ``func_binned``), scan shift +4.068
     - +0.061

The routed lanes lost the 0.4 ns that they had after the tree to detours,
and the ECO's sizing gave it back. The worst endpoints at sign-off are line
memory read data (``u_line7``, ``u_line6``, ``u_line5``, +0.216 to +0.258 ns),
as the trial foresaw; no RTL change was needed.
