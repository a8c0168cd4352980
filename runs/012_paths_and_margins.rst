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

Release 1.2
===========

The tables below were written again by ``make paths`` and ``make
paths-record`` on release 1.2's layout (commit ``bc0b0bd``, run 017), the
functional ECO on release 1.1's layout, with that release run's parasitics.
The text above them describes release 1.0's paths. On release 1.2 the worst
functional setup path is that of release 1.1 (+0.667 ns), and the worst
scan-shift setup path is the crossing from ``u_cfg_bridge.response_error`` to
``u_cfg_regs.cfg_rdata[17]`` under its 8.474 ns bound (+4.303 ns).

Tables
======

.. generated path tables begin

.. Generated by scripts/path_tables.py from the fields that scripts/path_report.tcl wrote
   (make paths) and from sign-off's report of the same layout. Do not edit: make paths-record
   writes it again.

Layout ``build/rana_dms/final/rana_dms.def``, sha256 ``f397250aedb4``, timed with sign-off's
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
     - +0.667393
     - +0.667393
     - +0.000
   * - ``func_full``
     - hold, fast
     - +0.062772
     - +0.062772
     - +0.000
   * - ``func_binned``
     - setup, slow
     - +0.865382
     - +0.865382
     - +0.000
   * - ``func_binned``
     - hold, fast
     - +0.062772
     - +0.062772
     - +0.000
   * - ``scan_shift``
     - setup, slow
     - +4.303279
     - +4.303279
     - +0.000
   * - ``scan_shift``
     - hold, fast
     - +0.077050
     - +0.077050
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
     - +0.955 at ``u_line_store.u_line6.rdata[62]$_DFF_P_/D``
     - +1.623 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``func_full``
     - memory inputs
     - +4.874 at ``u_line_store.u_line2.u_macro/A_MEN``
     - +0.063 at ``u_line_store.u_line0.u_macro/A_ADDR[6]``
   * - ``func_full``
     - clock gate enables
     - +1.529 at ``u_frame_timer.u_active_gate.u_gate/GATE``
     - +0.244 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_full``
     - input ports
     - +1.402 at ``u_line_store.g_channel[1].channel_ren_q[1]$_DFF_P_/D``
     - +0.078 at ``u_frame_timer.beat_pixels[16]$_DFF_P_/D``
   * - ``func_full``
     - output ports
     - +2.623 at ``scan_out[5]``
     - +0.165 at ``cfg_rdata[11]``
   * - ``func_full``
     - captured by clk_pix
     - +0.667 at ``u_lane0.u_interp.stage1_cluster[3][2][11]$_DFF_P_/D``
     - +0.063 at ``u_line_store.u_line0.u_macro/A_ADDR[6]``
   * - ``func_full``
     - captured by clk_cfg
     - +4.424 at ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - +0.090 at ``u_cfg_bridge.held_addr[7]$_DFF_P_/D``
   * - ``func_full``
     - asynchronous resets
     - +5.412 at ``u_lane1.stage_valid[3]$_DFF_PP0_/RESET_B``
     - +0.280 at ``u_cfg_regs.cfg_irq$_DFF_PP0_/RESET_B``
   * - ``func_binned``
     - memory read data
     - +0.955 at ``u_line_store.u_line6.rdata[62]$_DFF_P_/D``
     - +1.623 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``func_binned``
     - memory inputs
     - +4.874 at ``u_line_store.u_line2.u_macro/A_MEN``
     - +0.063 at ``u_line_store.u_line0.u_macro/A_ADDR[6]``
   * - ``func_binned``
     - clock gate enables
     - +1.527 at ``u_frame_timer.u_active_gate.u_gate/GATE``
     - +0.244 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_binned``
     - input ports
     - +1.401 at ``u_line_store.g_channel[1].channel_ren_q[1]$_DFF_P_/D``
     - +0.079 at ``u_frame_timer.beat_pixels[16]$_DFF_P_/D``
   * - ``func_binned``
     - output ports
     - +2.625 at ``scan_out[5]``
     - +0.165 at ``cfg_rdata[11]``
   * - ``func_binned``
     - captured by clk_pix
     - +0.865 at ``u_lane0.u_interp.stage1_bayer[6][1][9]$_DFF_P_/D``
     - +0.063 at ``u_line_store.u_line0.u_macro/A_ADDR[6]``
   * - ``func_binned``
     - captured by clk_cfg
     - +4.424 at ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - +0.090 at ``u_cfg_bridge.held_addr[7]$_DFF_P_/D``
   * - ``func_binned``
     - asynchronous resets
     - +5.412 at ``u_lane1.stage_valid[3]$_DFF_PP0_/RESET_B``
     - +0.280 at ``u_cfg_regs.cfg_irq$_DFF_PP0_/RESET_B``
   * - ``scan_shift``
     - memory read data
     - +32.481 at ``u_line_store.u_line6.rdata[62]$_DFF_P_/D``
     - +1.623 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``scan_shift``
     - memory inputs
     - no check in this mode
     - no check in this mode
   * - ``scan_shift``
     - clock gate enables
     - +26.657 at ``u_cfg_regs.u_read_gate.u_gate/GATE``
     - +0.244 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``scan_shift``
     - input ports
     - +7.574 at ``u_cfg_bridge.u_cfg_reset_sync.meta$_DFF_PP0_/D``
     - +0.078 at ``u_frame_timer.beat_pixels[16]$_DFF_P_/D``
   * - ``scan_shift``
     - output ports
     - +21.539 at ``scan_out[5]``
     - +0.165 at ``cfg_rdata[11]``
   * - ``scan_shift``
     - captured by clk_pix
     - +21.283 at ``u_window.g_row[3].g_kept.row_q[129]$_DFF_P_/SCD``
     - +0.077 at ``u_lane0.u_interp.stage4_centre[1]$_DFF_P_/D``
   * - ``scan_shift``
     - captured by clk_cfg
     - +22.634 at ``scan_out[7]``
     - +0.090 at ``u_cfg_bridge.held_addr[7]$_DFF_P_/D``

.. list-table:: ``func_full``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.667
     - ``u_window.g_row[6].g_kept.row_q[99]$_DFF_P_`` to ``u_lane0.u_interp.stage1_cluster[3][2][11]$_DFF_P_/D``
     - | launch clock 2.318, clock to output 0.667 (sg13g2_sdfrbpq_2)
       | 24 cells 6.049, wires 0.053
       | capture clock 1.964, setup time 0.502, uncertainty 0.250, CRPR credit 0.069
       | derates change slack by -0.468 (slack +1.135 without them)
       | slowest cell _31871_/Y (sg13g2_o21ai_1) 1.011 ns into 81.5 fF
   * - 2
     - +0.773
     - ``u_window.g_row[6].g_kept.row_q[99]$_DFF_P_`` to ``u_lane0.u_interp.stage1_cluster[0][2][11]$_DFF_P_/D``
     - | launch clock 2.318, clock to output 0.667 (sg13g2_sdfrbpq_2)
       | 24 cells 5.958, wires 0.049
       | capture clock 1.956, setup time 0.483, uncertainty 0.250, CRPR credit 0.069
       | derates change slack by -0.463 (slack +1.236 without them)
       | slowest cell _31871_/Y (sg13g2_o21ai_1) 1.011 ns into 81.5 fF
   * - 3
     - +0.786
     - ``u_window.g_row[6].g_kept.row_q[99]$_DFF_P_`` to ``u_lane0.u_interp.stage1_cluster[1][2][11]$_DFF_P_/D``
     - | launch clock 2.318, clock to output 0.667 (sg13g2_sdfrbpq_2)
       | 24 cells 5.967, wires 0.051
       | capture clock 1.977, setup time 0.481, uncertainty 0.250, CRPR credit 0.069
       | derates change slack by -0.464 (slack +1.251 without them)
       | slowest cell _31871_/Y (sg13g2_o21ai_1) 1.011 ns into 81.5 fF

.. list-table:: ``func_full``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.063
     - ``u_line_store.g_channel[0].channel_address_q[6]$_DFF_P_`` to ``u_line_store.u_line0.u_macro/A_ADDR[6]``
     - | launch clock 0.873, clock to output 0.257 (sg13g2_sdfrbpq_1)
       | 1 cell 0.117, wires 0.018
       | capture clock 0.879, hold time 0.298, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.084 (slack +0.147 without them)
       | slowest cell load_slew2846/X (sg13g2_buf_2) 0.117 ns into 31.7 fF
   * - 2
     - +0.070
     - ``u_line_store.g_channel[1].channel_ren_q[0]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_MEN``
     - | launch clock 0.843, clock to output 0.147 (sg13g2_sdfrbpq_1)
       | 2 cells 0.101, wires 0.002
       | capture clock 0.856, hold time 0.140, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.074 (slack +0.144 without them)
       | slowest cell _26081_/Y (sg13g2_nor2_1) 0.054 ns into 7.3 fF
   * - 3
     - +0.075
     - ``u_line_store.g_channel[0].high_q[31]$_DFF_P_`` to ``u_line_store.u_line0.u_macro/A_DIN[63]``
     - | launch clock 0.892, clock to output 0.137 (sg13g2_sdfrbpq_1)
       | 2 cells 0.306, wires 0.003
       | capture clock 0.879, hold time 0.359, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.088 (slack +0.163 without them)
       | slowest cell hold11028/X (sg13g2_dlygate4sd3_1) 0.240 ns into 4.0 fF

.. list-table:: ``func_binned``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.865
     - ``u_window.g_row[2].g_kept.row_q[48]$_DFF_P_`` to ``u_lane0.u_interp.stage1_bayer[6][1][9]$_DFF_P_/D``
     - | launch clock 2.318, clock to output 0.535 (sg13g2_sdfrbpq_2)
       | 21 cells 6.211, wires 0.043
       | capture clock 2.068, setup time 0.387, uncertainty 0.250, CRPR credit 0.069
       | derates change slack by -0.474 (slack +1.339 without them)
       | slowest cell _36531_/Y (sg13g2_a221oi_1) 1.296 ns into 70.5 fF
   * - 2
     - +0.949
     - ``u_window.g_row[3].g_kept.row_q[97]$_DFF_P_`` to ``u_lane1.u_interp.stage1_bayer[0][1][8]$_DFF_P_/D``
     - | launch clock 2.273, clock to output 0.390 (sg13g2_sdfrbpq_1)
       | 21 cells 6.115, wires 0.127
       | capture clock 2.040, setup time 0.478, uncertainty 0.250, CRPR credit 0.069
       | derates change slack by -0.463 (slack +1.412 without them)
       | slowest cell _41539_/Y (sg13g2_o21ai_1) 1.498 ns into 119.3 fF
   * - 3
     - +0.955
     - ``u_line_store.u_line6.u_macro`` to ``u_line_store.u_line6.rdata[62]$_DFF_P_/D``
     - | launch clock 2.031, memory access 6.810 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 2 cells 0.126, wires 0.005
       | capture clock 1.966, setup time 0.314, uncertainty 0.250, CRPR credit 0.051
       | derates change slack by -0.480 (slack +1.435 without them)
       | slowest cell rebuffer10357/Y (sg13g2_inv_4) 0.068 ns into 33.3 fF

.. list-table:: ``func_binned``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.063
     - ``u_line_store.g_channel[0].channel_address_q[6]$_DFF_P_`` to ``u_line_store.u_line0.u_macro/A_ADDR[6]``
     - | launch clock 0.873, clock to output 0.257 (sg13g2_sdfrbpq_1)
       | 1 cell 0.117, wires 0.018
       | capture clock 0.879, hold time 0.298, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.084 (slack +0.147 without them)
       | slowest cell load_slew2846/X (sg13g2_buf_2) 0.117 ns into 31.7 fF
   * - 2
     - +0.070
     - ``u_line_store.g_channel[1].channel_ren_q[0]$_DFF_P_`` to ``u_line_store.u_line2.u_macro/A_MEN``
     - | launch clock 0.843, clock to output 0.147 (sg13g2_sdfrbpq_1)
       | 2 cells 0.101, wires 0.002
       | capture clock 0.856, hold time 0.140, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.074 (slack +0.144 without them)
       | slowest cell _26081_/Y (sg13g2_nor2_1) 0.054 ns into 7.3 fF
   * - 3
     - +0.075
     - ``u_line_store.g_channel[0].high_q[31]$_DFF_P_`` to ``u_line_store.u_line0.u_macro/A_DIN[63]``
     - | launch clock 0.892, clock to output 0.137 (sg13g2_sdfrbpq_1)
       | 2 cells 0.306, wires 0.003
       | capture clock 0.879, hold time 0.359, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.088 (slack +0.163 without them)
       | slowest cell hold11028/X (sg13g2_dlygate4sd3_1) 0.240 ns into 4.0 fF

.. list-table:: ``scan_shift``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +4.303
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.492 (sg13g2_sdfrbpq_1)
       | 10 cells 3.295, wires 0.028
       | capture clock not counted, setup time 0.355, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.182 (slack +4.485 without them)
       | slowest cell _26446_/Y (sg13g2_a22oi_1) 0.542 ns into 55.1 fF
   * - 2
     - +4.359
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[20]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.492 (sg13g2_sdfrbpq_1)
       | 10 cells 3.246, wires 0.023
       | capture clock not counted, setup time 0.354, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.179 (slack +4.539 without them)
       | slowest cell _26453_/Y (sg13g2_a22oi_1) 0.488 ns into 49.9 fF
   * - 3
     - +4.361
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[25]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.492 (sg13g2_sdfrbpq_1)
       | 10 cells 3.248, wires 0.023
       | capture clock not counted, setup time 0.350, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.179 (slack +4.540 without them)
       | slowest cell _26463_/Y (sg13g2_a22oi_1) 0.517 ns into 54.2 fF

.. list-table:: ``scan_shift``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.077
     - ``u_lane0.u_interp.stage3_centre[1]$_DFF_P_`` to ``u_lane0.u_interp.stage4_centre[1]$_DFF_P_/D``
     - | launch clock 0.858, clock to output 0.139 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.000
       | capture clock 0.986, hold time -0.091, uncertainty 0.050, CRPR credit 0.025
       | derates change slack by -0.075 (slack +0.152 without them)
   * - 2
     - +0.078
     - ``s_axis_tdata[16]`` to ``u_frame_timer.beat_pixels[16]$_DFF_P_/D``
     - | launch clock 0.882, input delay 0.002 (port)
       | 1 cell 0.137, wires 0.002
       | capture clock 0.999, hold time -0.104, uncertainty 0.050, CRPR credit 0.000
       | derates change slack by -0.101 (slack +0.180 without them)
       | slowest cell input56/X (sg13g2_dlygate4sd2_1) 0.137 ns into 16.5 fF
   * - 3
     - +0.079
     - ``s_axis_tdata[4]`` to ``u_frame_timer.beat_pixels[4]$_DFF_P_/D``
     - | launch clock 0.882, input delay 0.002 (port)
       | 1 cell 0.150, wires 0.002
       | capture clock 1.002, hold time -0.095, uncertainty 0.050, CRPR credit 0.000
       | derates change slack by -0.102 (slack +0.181 without them)
       | slowest cell input67/X (sg13g2_dlygate4sd2_1) 0.150 ns into 18.5 fF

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
