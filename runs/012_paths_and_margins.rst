##############################
Run 012: paths and margins
##############################

The final layout of release 1.0 (commit ``18312a8``, run 013), built from a
clean checkout and passed by the whole sign-off, was timed by ``make paths``
with sign-off's extracted parasitics. The first version of this record timed
the layout of run 007 (commit ``76d2905``); what limited that layout is kept
below the release's. The target runs ``scripts/path_report.tcl`` in one openroad session for each
mode and corner: setup at the slow corner and hold at the fast corner, in
``func_full``, ``func_binned`` and ``scan_shift``. A session loads the Liberty
views and the SPEF of its one corner only, so no clock latency or port
reference of another corner can mix in. It reads the parasitics, then the mode's
constraints with the tree built, then the parasitics again, and times with
propagated clocks, on-chip variation with pessimism removal, the constraints'
5% derates and uncertainties, and the recovery, removal and clock gating
checks, as sign-off does.

For each mode the script takes the three worst paths with distinct endpoints
and splits each into launch clock latency, the start's own delay (clock to
output, memory access or input delay), the cells and wires of the data path,
capture clock latency, the setup or hold requirement, uncertainty and CRPR.
Every line's time must equal the one before it plus the line's delay, and the
parts must add up to the reported arrival, required time and slack, or the
session stops. The cost of the derates is measured by timing the same path,
through the same pins, with every derate set to 1.0. Further queries give the
worst slack of each kind of path that the plan budgets (memory read data,
memory inputs, clock gate enables, input ports and output ports) and of each
clock's path group. Recovery and removal of the reset inputs are listed with
these and kept out of the paths.

The tables below are written by ``make paths-record`` from the sessions'
fields in ``build/paths`` and from sign-off's report of the same layout, whose
layout and constraint checksums the generator compares before it writes.
After a new layout and a new sign-off run, ``make paths`` and
``make paths-record`` write them again; the text around them must then be
read against the new paths.

What limits each mode
=====================

``func_full`` and ``func_binned`` have the same worst paths, since the binned
case analysis removes only the cluster-tap paths, none of which is near the
limit.

* Setup, +0.630 ns: from a window row register into lane 1's interpolation
  register ``stage1_bayer[6][0][11]``, 21 cells and 6.25 ns of cell delay. The
  slowest cell, an ``sg13g2_nand3_1``, takes 1.08 ns into 54.5 fF. The
  launching register is clocked 0.22 ns after the capturing one (2.149 against
  1.926 ns, late against early): the two hang below different clock gates,
  whose clock paths part at the first distribution level, and the 5% derates
  on the unshared part and on the data path cost the path 0.46 ns in all
  (run 009). The capture register's setup time is 0.56 ns, against about
  0.32 ns elsewhere, from the slow slew at its input.
* Setup, +0.767 and +0.771 ns: line memory 5's read data into its read
  registers, as in run 007. The memory's access time is 6.84 ns after
  derating, and its clock pin is clocked 0.23 ns after the read registers,
  through the delay cells that bring the memory clock pins to the registers'
  mean.
* The clock gate enables and the input ports have their worst at the same
  path, +1.18 ns: ``s_axis_tuser`` into the request gate of map bank 1. The
  gate is clocked early, near the root of the tree, and the input delay counts
  from the registers' mean. The outputs have +1.89 ns, at ``scan_out[0]`` with
  its 40% budget.
* Hold, +0.100 ns: the register port's inputs (``cfg_wdata[0]``,
  ``cfg_addr[5]``) with their zero minimum input delay and one input buffer,
  and ``scan_in[5]`` into the first flop of its chain. The scan links between
  registers, which limited run 007 at +0.078 ns, now have at least +0.101 ns
  after the hold repair of the clock stage and the ECO. The line memory inputs
  follow at +0.114 ns.

``scan_shift`` has the same hold paths. Its setup is limited by no shift path
but by the crossing bound of one pixel period (8.474 ns, clock latency not
counted) from the bridge's ``response_error`` to the register file's read data,
+4.521 ns, through ten cells. The same bound holds in the functional modes with
the same slack. The scan outputs have 20.8 ns or more.

The worst slack of each mode and check equals sign-off's figure for this
layout (setup +0.630 ns in the functional modes and +4.521 ns in
``scan_shift``, hold +0.100 ns) to the last of the six digits that sign-off
reports (first table).

On the layout of run 007
------------------------

The first version of this record timed the layout of run 007: setup +0.747 ns
from a window row register into lane 0's ``near_difference[12][4]``, where one
``sg13g2_xnor2_1`` drove a 620 um, 152 fF wire with a 1.94 ns slew; line
memory 5's read data at +0.804 ns; ``s_axis_tuser`` into the map request gate
at +1.35 ns; hold +0.078 ns at scan links between registers on different gated
branches; ``scan_shift`` setup +4.471 ns at the same crossing bound. Those
figures equalled sign-off's for that layout in the same way.

Release 1.4
===========

The tables below were written again by ``make paths`` and ``make
paths-record`` on release 1.4's layout (commit ``c7e4f07``, run 025), the
130 MHz speed grade at 7.692 ns with the spare groups and revision cells, with
that run's parasitics. Release 1.3's tables (commit ``91a717b``, runs 021 and
023) are in this file's history. The text above them describes release 1.0's
paths. On release 1.4 the worst functional setup paths are line memory read
data of ``u_line6`` (+0.218 to +0.227 ns): 6.81 to 6.86 ns of derated access,
and the derates take 0.46 to 0.47 ns off each path, whose memory clock arrives
0.09 ns after its read register's with them (launch 1.903 ns, capture 1.813 ns
on the worst). The worst hold path is a scan link between the line store's
channel address registers (+0.065 ns). The worst scan-shift setup path is the
crossing from ``u_cfg_bridge.response_error`` to ``u_cfg_regs.cfg_rdata[19]``
under its 7.692 ns bound (+3.758 ns).

Tables
======

.. generated path tables begin

.. Generated by scripts/path_tables.py from the fields that scripts/path_report.tcl wrote
   (make paths) and from sign-off's report of the same layout. Do not edit: make paths-record
   writes it again.

Layout ``build/rana_dms/final/rana_dms.def``, sha256 ``3f5bcc93a6a3``, timed with sign-off's
parasitics, one corner in each session.

.. list-table:: Worst slack, path report against sign-off (ns, difference in ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Check
     - Path report
     - Sign-off
     - Difference
   * - ``func_full``
     - setup, slow
     - +0.218477
     - +0.218477
     - +0.000
   * - ``func_full``
     - hold, fast
     - +0.064680
     - +0.064680
     - +0.000
   * - ``func_binned``
     - setup, slow
     - +0.218477
     - +0.218477
     - +0.000
   * - ``func_binned``
     - hold, fast
     - +0.064680
     - +0.064680
     - +0.000
   * - ``scan_shift``
     - setup, slow
     - +3.757792
     - +3.757792
     - +0.000
   * - ``scan_shift``
     - hold, fast
     - +0.064680
     - +0.064680
     - +0.000

.. list-table:: Worst slack of each kind of path (ns)
   :header-rows: 1
   :widths: 14 18 34 34

   * - Mode
     - Kind
     - Setup, slow corner
     - Hold, fast corner
   * - ``func_full``
     - memory read data
     - +0.218 at ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - +1.590 at ``u_map_store.u_map0.rdata[11]$_DFF_P_/D``
   * - ``func_full``
     - memory inputs
     - +3.686 at ``u_line_store.u_line7.u_macro/A_MEN``
     - +0.067 at ``u_line_store.u_line2.u_macro/A_WEN``
   * - ``func_full``
     - clock gate enables
     - +0.646 at ``u_class_tagger.u_word_gate.u_gate/GATE``
     - +0.282 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_full``
     - input ports
     - +0.646 at ``u_class_tagger.u_word_gate.u_gate/GATE``
     - +0.075 at ``u_frame_timer.beat_pixels[9]$_DFF_P_/D``
   * - ``func_full``
     - output ports
     - +2.223 at ``m_axis_tdata[33]``
     - +0.130 at ``cfg_rdata[18]``
   * - ``func_full``
     - captured by clk_pix
     - +0.218 at ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - +0.065 at ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
   * - ``func_full``
     - captured by clk_cfg
     - +4.425 at ``u_cfg_regs.cfg_rdata[19]$_DFF_PP0_/D``
     - +0.086 at ``u_cfg_bridge.held_addr[6]$_DFF_P_/D``
   * - ``func_full``
     - asynchronous resets
     - +4.021 at ``u_lane1.stage_valid[4]$_DFF_PP0_/RESET_B``
     - +0.273 at ``u_cfg_regs.last_line[2]$_DFF_PP1_/RESET_B``
   * - ``func_binned``
     - memory read data
     - +0.218 at ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - +1.590 at ``u_map_store.u_map0.rdata[11]$_DFF_P_/D``
   * - ``func_binned``
     - memory inputs
     - +3.686 at ``u_line_store.u_line7.u_macro/A_MEN``
     - +0.067 at ``u_line_store.u_line2.u_macro/A_WEN``
   * - ``func_binned``
     - clock gate enables
     - +0.647 at ``u_class_tagger.u_word_gate.u_gate/GATE``
     - +0.282 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_binned``
     - input ports
     - +0.647 at ``u_class_tagger.u_word_gate.u_gate/GATE``
     - +0.074 at ``u_frame_timer.beat_pixels[9]$_DFF_P_/D``
   * - ``func_binned``
     - output ports
     - +2.222 at ``m_axis_tdata[33]``
     - +0.130 at ``cfg_rdata[18]``
   * - ``func_binned``
     - captured by clk_pix
     - +0.218 at ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - +0.065 at ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
   * - ``func_binned``
     - captured by clk_cfg
     - +4.425 at ``u_cfg_regs.cfg_rdata[19]$_DFF_PP0_/D``
     - +0.086 at ``u_cfg_bridge.held_addr[6]$_DFF_P_/D``
   * - ``func_binned``
     - asynchronous resets
     - +4.021 at ``u_lane1.stage_valid[4]$_DFF_PP0_/RESET_B``
     - +0.273 at ``u_cfg_regs.last_line[2]$_DFF_PP1_/RESET_B``
   * - ``scan_shift``
     - memory read data
     - +32.526 at ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - +1.590 at ``u_map_store.u_map0.rdata[11]$_DFF_P_/D``
   * - ``scan_shift``
     - memory inputs
     - no check in this mode
     - no check in this mode
   * - ``scan_shift``
     - clock gate enables
     - +26.488 at ``u_cfg_regs.u_read_gate.u_gate/GATE``
     - +0.282 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``scan_shift``
     - input ports
     - +6.870 at ``u_cfg_bridge.u_cfg_reset_sync.meta$_DFF_PP0_/D``
     - +0.075 at ``u_frame_timer.beat_pixels[9]$_DFF_P_/D``
   * - ``scan_shift``
     - output ports
     - +22.273 at ``scan_out[4]``
     - +0.130 at ``cfg_rdata[18]``
   * - ``scan_shift``
     - captured by clk_pix
     - +21.688 at ``u_lane0.stage3_flags[0]$_DFF_P_/SCD``
     - +0.065 at ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
   * - ``scan_shift``
     - captured by clk_cfg
     - +22.828 at ``scan_out[7]``
     - +0.086 at ``u_cfg_bridge.held_addr[6]$_DFF_P_/D``

.. list-table:: ``func_full``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.218
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.863 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 0 cells 0.000, wires 0.003
       | capture clock 1.813, setup time 0.317, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.463 (slack +0.682 without them)
   * - 2
     - +0.224
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[59]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.825 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 2 cells 0.111, wires 0.009
       | capture clock 1.885, setup time 0.305, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.471 (slack +0.694 without them)
       | slowest cell rebuffer10324/Y (sg13g2_inv_4) 0.059 ns into 20.8 fF
   * - 3
     - +0.227
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[53]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.810 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 2 cells 0.123, wires 0.005
       | capture clock 1.885, setup time 0.310, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.470 (slack +0.697 without them)
       | slowest cell rebuffer10319/Y (sg13g2_inv_4) 0.065 ns into 30.8 fF

.. list-table:: ``func_full``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.065
     - ``u_line_store.g_channel[2].channel_address_q[2]$_DFF_P_`` to ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
     - | launch clock 0.779, clock to output 0.156 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 0.945, hold time -0.092, uncertainty 0.050, CRPR credit 0.031
       | derates change slack by -0.063 (slack +0.128 without them)
   * - 2
     - +0.067
     - ``u_line_store.g_channel[1].channel_wen_q[0]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_WEN``
     - | launch clock 0.825, clock to output 0.177 (sg13g2_sdfrbpq_2)
       | 0 cells 0.000, wires 0.002
       | capture clock 0.774, hold time 0.138, uncertainty 0.050, CRPR credit 0.024
       | derates change slack by -0.066 (slack +0.133 without them)
   * - 3
     - +0.071
     - ``u_line_store.g_channel[1].high_q[14]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_DIN[46]``
     - | launch clock 0.813, clock to output 0.141 (sg13g2_sdfrbpq_1)
       | 2 cells 0.299, wires 0.002
       | capture clock 0.774, hold time 0.384, uncertainty 0.050, CRPR credit 0.024
       | derates change slack by -0.079 (slack +0.150 without them)
       | slowest cell hold11161/X (sg13g2_dlygate4sd3_1) 0.242 ns into 4.0 fF

.. list-table:: ``func_binned``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.218
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[1]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.863 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 0 cells 0.000, wires 0.003
       | capture clock 1.813, setup time 0.317, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.463 (slack +0.682 without them)
   * - 2
     - +0.224
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[59]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.825 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 2 cells 0.111, wires 0.009
       | capture clock 1.885, setup time 0.305, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.471 (slack +0.694 without them)
       | slowest cell rebuffer10324/Y (sg13g2_inv_4) 0.059 ns into 20.8 fF
   * - 3
     - +0.227
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[53]$_DFF_P_/D``
     - | launch clock 1.903, memory access 6.810 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 2 cells 0.123, wires 0.005
       | capture clock 1.885, setup time 0.310, uncertainty 0.250, CRPR credit 0.050
       | derates change slack by -0.470 (slack +0.697 without them)
       | slowest cell rebuffer10319/Y (sg13g2_inv_4) 0.065 ns into 30.8 fF

.. list-table:: ``func_binned``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.065
     - ``u_line_store.g_channel[2].channel_address_q[2]$_DFF_P_`` to ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
     - | launch clock 0.779, clock to output 0.156 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 0.945, hold time -0.092, uncertainty 0.050, CRPR credit 0.031
       | derates change slack by -0.063 (slack +0.128 without them)
   * - 2
     - +0.067
     - ``u_line_store.g_channel[1].channel_wen_q[0]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_WEN``
     - | launch clock 0.825, clock to output 0.177 (sg13g2_sdfrbpq_2)
       | 0 cells 0.000, wires 0.002
       | capture clock 0.774, hold time 0.138, uncertainty 0.050, CRPR credit 0.024
       | derates change slack by -0.066 (slack +0.133 without them)
   * - 3
     - +0.071
     - ``u_line_store.g_channel[1].high_q[14]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_DIN[46]``
     - | launch clock 0.813, clock to output 0.141 (sg13g2_sdfrbpq_1)
       | 2 cells 0.299, wires 0.002
       | capture clock 0.774, hold time 0.384, uncertainty 0.050, CRPR credit 0.024
       | derates change slack by -0.079 (slack +0.150 without them)
       | slowest cell hold11161/X (sg13g2_dlygate4sd3_1) 0.242 ns into 4.0 fF

.. list-table:: ``scan_shift``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +3.758
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[19]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.460 (sg13g2_sdfrbpq_1)
       | 7 cells 2.871, wires 0.019
       | capture clock not counted, setup time 0.584, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.160 (slack +3.917 without them)
       | slowest cell _26579_/Y (sg13g2_nor3_1) 1.014 ns into 57.9 fF
   * - 2
     - +3.921
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[22]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.460 (sg13g2_sdfrbpq_1)
       | 7 cells 2.739, wires 0.017
       | capture clock not counted, setup time 0.556, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.153 (slack +4.074 without them)
       | slowest cell _26585_/Y (sg13g2_nor3_1) 0.881 ns into 48.6 fF
   * - 3
     - +3.932
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[18]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.460 (sg13g2_sdfrbpq_1)
       | 7 cells 2.730, wires 0.016
       | capture clock not counted, setup time 0.554, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.153 (slack +4.085 without them)
       | slowest cell _26576_/Y (sg13g2_nor3_1) 0.873 ns into 48.0 fF

.. list-table:: ``scan_shift``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.065
     - ``u_line_store.g_channel[2].channel_address_q[2]$_DFF_P_`` to ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_/SCD``
     - | launch clock 0.779, clock to output 0.156 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 0.945, hold time -0.092, uncertainty 0.050, CRPR credit 0.031
       | derates change slack by -0.063 (slack +0.128 without them)
   * - 2
     - +0.075
     - ``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]$_DFF_P_/D``
     - | launch clock 0.832, input delay 0.002 (port)
       | 1 cell 0.134, wires 0.001
       | capture clock 0.931, hold time -0.087, uncertainty 0.050, CRPR credit 0.000
       | derates change slack by -0.095 (slack +0.171 without them)
       | slowest cell input72/X (sg13g2_dlygate4sd2_1) 0.134 ns into 9.3 fF
   * - 3
     - +0.077
     - ``s_axis_tdata[17]`` to ``u_frame_timer.beat_pixels[17]$_DFF_P_/D``
     - | launch clock 0.832, input delay 0.002 (port)
       | 1 cell 0.136, wires 0.001
       | capture clock 0.931, hold time -0.088, uncertainty 0.050, CRPR credit 0.000
       | derates change slack by -0.095 (slack +0.172 without them)
       | slowest cell input57/X (sg13g2_dlygate4sd2_1) 0.136 ns into 10.1 fF

.. generated path tables end

A check that fails
==================

The target was run once with sign-off's parasitics missing
(``make paths SIGNOFF_OUT=build/signoff/missing PATHS_OUT=build/paths_missing``).
Every session stopped before timing, and the target failed without writing any
table:

.. code-block:: text

   layout: build/rana_dms/final/rana_dms.def
   libraries: slow, slow_1p08V_125C cells, slow_1p08V_125C memories
   Error: path_report.tcl, 33 parasitics build/signoff/missing/parasitics/slow_1p08V_125C.spef is missing or empty
   ...
   Error: path_report.tcl, 33 parasitics build/signoff/missing/parasitics/fast_1p32V_m40C.spef is missing or empty
   paths: a session failed, no tables written
   make: *** [Makefile:246: paths] Error 1

The path parser was also run alone, outside the target, on the saved report of
the worst ``func_full`` setup path. Unchanged, that report and the other 35
saved reports of this run parsed and added up. With the register's clock to
output changed from 0.4700 to 0.4800 ns it stopped at that line, and with the
setup time's line renamed it stopped for want of a requirement:

.. code-block:: text

   launch of u_lane0.u_gradient.near_difference[12][4]$_DFF_P_: time 2.8745 at
     u_window.g_row[2].g_kept.row_q[49]$_DFF_P_/Q is not 2.4045 plus its delay 0.4800
   no setup or hold requirement for u_lane0.u_gradient.near_difference[12][4]$_DFF_P_

Not checked
===========

The typical corner, and setup at the fast corner and hold at the slow corner,
were not reported here. Sign-off judges them, with more slack than the figures
above. On the release layout the 5% derate between registers of different
clock gates (0.46 ns on the worst setup path, clock and data together) and the
early clock of the map request gates were found and left as they are; the
slack stays positive with margin. The failing runs above were made on the
layout of run 007.
