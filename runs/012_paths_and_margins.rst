##############################
Run 012: paths and margins
##############################

The final layout of commit ``76d2905``, the one that passed the whole sign-off
in run 007, was timed by ``make paths`` with sign-off's extracted parasitics.
The target runs ``scripts/path_report.tcl`` in one openroad session for each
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

* Setup, +0.747 ns: from a window row register into lane 0's gradient register
  ``near_difference[12][4]``, 24 cells. One cell takes 1.51 ns of it. The
  register sits beside the logic that reads it, at x = 642 um, while the
  gradient logic that feeds it sits near the middle of the die at x = 1,261 um.
  The last ``sg13g2_xnor2_1`` of the cone drives the 620 um wire, 152 fF,
  with a 1.94 ns slew, which also raises the register's setup time to
  0.67 ns against about 0.32 ns elsewhere. The launching row register is
  clocked 0.20 ns after the capturing one (late against early arrival), and
  the derates cost 0.47 ns.
* Setup, +0.804 and +0.809 ns: line memory 5's read data into its read
  registers. The memory's access time is 6.81 ns after derating. Its clock
  pin is clocked 0.23 ns after the read registers (late against early
  arrival), through the delay buffers that balance the memory clock pins to
  the registers' mean (run 006). One repair buffer and the setup time take the
  rest.
* The clock gate enables and the input ports have their worst at the same
  path, +1.35 ns: ``s_axis_tuser`` with its 3.4 ns input delay into the
  request gate of map bank 1, through 12 cells. The gates are clustered near
  the root of the tree, and this one is clocked at 1.50 ns against the
  registers' mean of 2.30 ns (both without derates), from which the input
  delay counts. The path therefore has about 0.8 ns less than it would into a
  register. The outputs have +2.63 ns, at ``scan_out[5]`` with its 40% budget.
* Hold, +0.078 ns: scan links, where a register's output goes straight into
  the next register's scan input with no cell between. The capturing register
  is clocked 0.13 ns after the launching one, on another gated branch, and the
  link has only a clock to output of 0.13 ns and a hold requirement of
  -0.09 ns against it. The timer checks these scan inputs in the functional
  modes too. Next come the line memory address inputs, +0.091 ns, where two
  hold buffers and a slew buffer (0.20 ns) cover most of the memory's 0.28 ns
  hold time, and the register port's inputs, +0.099 ns, with their zero
  minimum input delay.

``scan_shift`` has the same hold paths. Its setup is limited by no shift path
but by the crossing bound of one pixel period (8.474 ns, clock latency not
counted) from the bridge's ``response_error`` to the register file's read data,
+4.471 ns, through ten cells. The same bound holds in the functional modes with
the same slack. Every path that a shift clock captures has 21.5 ns or more, the
scan outputs being the closest, and the reset inputs' bound has 7.57 ns. No
memory input has a setup or hold check in this mode, since ``scan_mode`` holds
``A_MEN`` low.

The worst slack of each mode and check equals sign-off's figure for this
layout (setup +0.747 ns in the functional modes and +4.471 ns in
``scan_shift``, hold +0.078 ns) to the last of the six digits that sign-off
reports, and each worst path has sign-off's start and end (first table).

Tables
======

.. generated path tables begin

.. Generated by scripts/path_tables.py from the fields that scripts/path_report.tcl wrote
   (make paths) and from sign-off's report of the same layout. Do not edit: make paths-record
   writes it again.

Layout ``build/rana_dms/final/rana_dms.def``, sha256 ``0e96d9e02bc8``, timed with sign-off's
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
     - +0.746824
     - +0.746824
     - +0.000
   * - ``func_full``
     - hold, fast
     - +0.078153
     - +0.078153
     - +0.000
   * - ``func_binned``
     - setup, slow
     - +0.746824
     - +0.746824
     - +0.000
   * - ``func_binned``
     - hold, fast
     - +0.078153
     - +0.078153
     - +0.000
   * - ``scan_shift``
     - setup, slow
     - +4.470929
     - +4.470929
     - +0.000
   * - ``scan_shift``
     - hold, fast
     - +0.078162
     - +0.078162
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
     - +0.804 at ``u_line_store.u_line5.rdata[63]$_DFF_P_/D``
     - +1.692 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``func_full``
     - memory inputs
     - +4.499 at ``u_line_store.u_line4.u_macro/A_MEN``
     - +0.091 at ``u_line_store.u_line6.u_macro/A_ADDR[1]``
   * - ``func_full``
     - clock gate enables
     - +1.352 at ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``
     - +0.260 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_full``
     - input ports
     - +1.352 at ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``
   * - ``func_full``
     - output ports
     - +2.626 at ``scan_out[5]``
     - +0.157 at ``cfg_rdata[5]``
   * - ``func_full``
     - captured by clk_pix
     - +0.747 at ``u_lane0.u_gradient.near_difference[12][4]$_DFF_P_/D``
     - +0.078 at ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
   * - ``func_full``
     - captured by clk_cfg
     - +4.697 at ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``
   * - ``func_full``
     - asynchronous resets
     - +4.678 at ``u_formatter.m_axis_tuser$_DFF_PP0_/RESET_B``
     - +0.147 at ``u_cfg_bridge.command_data[4]$_DFF_PP0_/RESET_B``
   * - ``func_binned``
     - memory read data
     - +0.804 at ``u_line_store.u_line5.rdata[63]$_DFF_P_/D``
     - +1.692 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``func_binned``
     - memory inputs
     - +4.499 at ``u_line_store.u_line4.u_macro/A_MEN``
     - +0.091 at ``u_line_store.u_line6.u_macro/A_ADDR[1]``
   * - ``func_binned``
     - clock gate enables
     - +1.350 at ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``
     - +0.260 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``func_binned``
     - input ports
     - +1.350 at ``u_map_store.g_bank[1].u_request_gate.u_gate/GATE``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``
   * - ``func_binned``
     - output ports
     - +2.627 at ``scan_out[5]``
     - +0.157 at ``cfg_rdata[5]``
   * - ``func_binned``
     - captured by clk_pix
     - +0.747 at ``u_lane0.u_gradient.near_difference[12][4]$_DFF_P_/D``
     - +0.078 at ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
   * - ``func_binned``
     - captured by clk_cfg
     - +4.697 at ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``
   * - ``func_binned``
     - asynchronous resets
     - +4.678 at ``u_formatter.m_axis_tuser$_DFF_PP0_/RESET_B``
     - +0.147 at ``u_cfg_bridge.command_data[4]$_DFF_PP0_/RESET_B``
   * - ``scan_shift``
     - memory read data
     - +32.330 at ``u_line_store.u_line5.rdata[63]$_DFF_P_/D``
     - +1.692 at ``u_map_store.u_map0.rdata[26]$_DFF_P_/D``
   * - ``scan_shift``
     - memory inputs
     - no check in this mode
     - no check in this mode
   * - ``scan_shift``
     - clock gate enables
     - +26.909 at ``u_cfg_regs.u_read_gate.u_gate/GATE``
     - +0.260 at ``u_cfg_regs.u_mode_gate.u_gate/GATE``
   * - ``scan_shift``
     - input ports
     - +7.569 at ``u_cfg_bridge.u_cfg_reset_sync.meta$_DFF_PP0_/D``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``
   * - ``scan_shift``
     - output ports
     - +21.541 at ``scan_out[5]``
     - +0.157 at ``cfg_rdata[5]``
   * - ``scan_shift``
     - captured by clk_pix
     - +21.541 at ``scan_out[5]``
     - +0.078 at ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
   * - ``scan_shift``
     - captured by clk_cfg
     - +22.504 at ``scan_out[7]``
     - +0.099 at ``u_cfg_bridge.held_addr[5]$_DFF_P_/D``

.. list-table:: ``func_full``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.747
     - ``u_window.g_row[2].g_kept.row_q[49]$_DFF_P_`` to ``u_lane0.u_gradient.near_difference[12][4]$_DFF_P_/D``
     - | launch clock 2.405, clock to output 0.470 (sg13g2_sdfrbpq_1)
       | 24 cells 6.133, wires 0.082
       | capture clock 2.200, setup time 0.669, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.467 (slack +1.214 without them)
       | slowest cell _48128_/Y (sg13g2_xnor2_1) 1.507 ns into 151.8 fF
   * - 2
     - +0.804
     - ``u_line_store.u_line5.u_macro`` to ``u_line_store.u_line5.rdata[63]$_DFF_P_/D``
     - | launch clock 2.416, memory access 6.806 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 1 cell 0.137, wires 0.009
       | capture clock 2.186, setup time 0.320, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.479 (slack +1.284 without them)
       | slowest cell max_cap2771/X (sg13g2_buf_8) 0.137 ns into 37.8 fF
   * - 3
     - +0.809
     - ``u_line_store.u_line5.u_macro`` to ``u_line_store.u_line5.rdata[60]$_DFF_P_/D``
     - | launch clock 2.416, memory access 6.812 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 1 cell 0.128, wires 0.005
       | capture clock 2.180, setup time 0.316, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.479 (slack +1.288 without them)
       | slowest cell rebuffer5930/X (sg13g2_buf_8) 0.128 ns into 17.5 fF

.. list-table:: ``func_full``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.078
     - ``u_frame_timer.s1_outside[4]$_DFF_PP0_`` to ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
     - | launch clock 0.870, clock to output 0.134 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.000
       | capture clock 1.003, hold time -0.094, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.068 (slack +0.146 without them)
   * - 2
     - +0.091
     - ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_`` to ``u_line_store.u_line6.u_macro/A_ADDR[1]``
     - | launch clock 0.882, clock to output 0.247 (sg13g2_sdfrbpq_1)
       | 3 cells 0.200, wires 0.018
       | capture clock 0.971, hold time 0.284, uncertainty 0.050, CRPR credit 0.049
       | derates change slack by -0.069 (slack +0.159 without them)
       | slowest cell hold8694/X (sg13g2_buf_2) 0.089 ns into 3.1 fF
   * - 3
     - +0.092
     - ``u_frame_timer.s1_tlast$_DFF_PP0_`` to ``u_line_store.g_column[8].g_kept.pair_q[10]$_DFF_P_/SCD``
     - | launch clock 0.869, clock to output 0.146 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 1.003, hold time -0.097, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.069 (slack +0.161 without them)

.. list-table:: ``func_binned``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.747
     - ``u_window.g_row[2].g_kept.row_q[49]$_DFF_P_`` to ``u_lane0.u_gradient.near_difference[12][4]$_DFF_P_/D``
     - | launch clock 2.405, clock to output 0.470 (sg13g2_sdfrbpq_1)
       | 24 cells 6.133, wires 0.082
       | capture clock 2.200, setup time 0.669, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.467 (slack +1.214 without them)
       | slowest cell _48128_/Y (sg13g2_xnor2_1) 1.507 ns into 151.8 fF
   * - 2
     - +0.804
     - ``u_line_store.u_line5.u_macro`` to ``u_line_store.u_line5.rdata[63]$_DFF_P_/D``
     - | launch clock 2.416, memory access 6.806 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 1 cell 0.137, wires 0.009
       | capture clock 2.186, setup time 0.320, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.479 (slack +1.284 without them)
       | slowest cell max_cap2771/X (sg13g2_buf_8) 0.137 ns into 37.8 fF
   * - 3
     - +0.809
     - ``u_line_store.u_line5.u_macro`` to ``u_line_store.u_line5.rdata[60]$_DFF_P_/D``
     - | launch clock 2.416, memory access 6.812 (RM_IHPSG13_1P_512x64_c2_bm_bist)
       | 1 cell 0.128, wires 0.005
       | capture clock 2.180, setup time 0.316, uncertainty 0.250, CRPR credit 0.082
       | derates change slack by -0.479 (slack +1.288 without them)
       | slowest cell rebuffer5930/X (sg13g2_buf_8) 0.128 ns into 17.5 fF

.. list-table:: ``func_binned``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.078
     - ``u_frame_timer.s1_outside[4]$_DFF_PP0_`` to ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
     - | launch clock 0.870, clock to output 0.134 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.000
       | capture clock 1.003, hold time -0.094, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.068 (slack +0.146 without them)
   * - 2
     - +0.091
     - ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_`` to ``u_line_store.u_line6.u_macro/A_ADDR[1]``
     - | launch clock 0.882, clock to output 0.247 (sg13g2_sdfrbpq_1)
       | 3 cells 0.200, wires 0.018
       | capture clock 0.971, hold time 0.284, uncertainty 0.050, CRPR credit 0.049
       | derates change slack by -0.069 (slack +0.159 without them)
       | slowest cell hold8694/X (sg13g2_buf_2) 0.089 ns into 3.1 fF
   * - 3
     - +0.092
     - ``u_frame_timer.s1_tlast$_DFF_PP0_`` to ``u_line_store.g_column[8].g_kept.pair_q[10]$_DFF_P_/SCD``
     - | launch clock 0.869, clock to output 0.146 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 1.003, hold time -0.097, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.069 (slack +0.161 without them)

.. list-table:: ``scan_shift``, worst setup paths at the slow corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +4.471
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[17]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.453 (sg13g2_sdfrbpq_1)
       | 10 cells 3.176, wires 0.023
       | capture clock not counted, setup time 0.351, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.174 (slack +4.645 without them)
       | slowest cell _26446_/Y (sg13g2_a22oi_1) 0.533 ns into 53.9 fF
   * - 2
     - +4.506
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[21]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.453 (sg13g2_sdfrbpq_1)
       | 10 cells 3.139, wires 0.024
       | capture clock not counted, setup time 0.352, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.172 (slack +4.678 without them)
       | slowest cell _26442_/Y (sg13g2_a22oi_1) 0.477 ns into 49.0 fF
   * - 3
     - +4.577
     - ``u_cfg_bridge.response_error$_DFF_P_`` to ``u_cfg_regs.cfg_rdata[23]$_DFF_PP0_/D``
     - | launch clock not counted (bound without clock latency), clock to output 0.453 (sg13g2_sdfrbpq_1)
       | 10 cells 3.042, wires 0.021
       | capture clock not counted, setup time 0.382, uncertainty 0.000, CRPR credit 0.000
       | derates change slack by -0.167 (slack +4.744 without them)
       | slowest cell _26441_/Y (sg13g2_nor2_1) 0.414 ns into 29.4 fF

.. list-table:: ``scan_shift``, worst hold paths at the fast corner (ns)
   :header-rows: 1
   :widths: 6 10 34 50

   * - Path
     - Slack
     - Start and end
     - Where the time goes
   * - 1
     - +0.078
     - ``u_frame_timer.s1_outside[4]$_DFF_PP0_`` to ``u_line_store.g_column[0].g_kept.pair_q[9]$_DFF_P_/SCD``
     - | launch clock 0.870, clock to output 0.134 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.000
       | capture clock 1.003, hold time -0.094, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.068 (slack +0.146 without them)
   * - 2
     - +0.092
     - ``u_frame_timer.s1_tlast$_DFF_PP0_`` to ``u_line_store.g_column[8].g_kept.pair_q[10]$_DFF_P_/SCD``
     - | launch clock 0.869, clock to output 0.146 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 1.003, hold time -0.097, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.069 (slack +0.161 without them)
   * - 3
     - +0.093
     - ``u_window.g_row[3].g_kept.row_q[107]$_DFF_P_`` to ``u_window.g_row[5].g_kept.row_q[97]$_DFF_P_/SCD``
     - | launch clock 0.877, clock to output 0.138 (sg13g2_sdfrbpq_1)
       | 0 cells 0.000, wires 0.001
       | capture clock 1.000, hold time -0.093, uncertainty 0.050, CRPR credit 0.033
       | derates change slack by -0.068 (slack +0.161 without them)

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
above. The long wire into ``near_difference[12][4]`` and the hold of the scan
links were found and left as they are, for the layout that replaces this one.
