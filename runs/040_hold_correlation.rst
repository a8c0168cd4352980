##################################################################
Run 040: hold correlation of release 1.8
##################################################################

Sign-off's 30 worst hold paths at the fast corner in ``func_full``, timed in a
sign-off session on sign-off's extraction and in the ECO's own session on the
ECO's extraction, on release 1.8's final layouts (run 040). The tables below
are written by ``scripts/hold_correlation.py`` (``make hold-correlation``) on
each level's release build and copied here unchanged; do not edit them.

On ``rana_dms_4k`` the ECO's figures stray from sign-off's by -0.1 to +1.4 ps
(worst path +0.0653 ns at sign-off, +0.0656 ns in the ECO); on ``rana_dms`` by
-0.2 to +0.3 ps (+0.0659 and +0.0661 ns), as release 1.7's -0.1 to +0.4 ps
(run 031).

rana_dms_4k
===========

.. list-table:: Hold paths at the fast corner
   :header-rows: 1

   * - Path
     - Start
     - End
     - signoff slack (ns)
     - eco slack (ns)
     - eco - signoff (ps)
   * - 0
     - ``u_core.u_line_store.g_channel[2].low_q[0]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0653
     - +0.0656
     - +0.3
   * - 1
     - ``s_axis_tdata[16]``
     - ``u_core.u_frame_timer.beat_pixels[16]$_DFF_P_``
     - +0.0654
     - +0.0667
     - +1.3
   * - 2
     - ``u_core.u_line_store.g_channel[2].low_q[20]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0654
     - +0.0658
     - +0.4
   * - 3
     - ``u_core.u_line_store.g_channel[3].high_q[0]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0656
     - +0.0660
     - +0.4
   * - 4
     - ``u_core.u_line_store.g_channel[3].high_q[0]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0656
     - +0.0660
     - +0.4
   * - 5
     - ``s_axis_tdata[17]``
     - ``u_core.u_frame_timer.beat_pixels[17]$_DFF_P_``
     - +0.0656
     - +0.0670
     - +1.4
   * - 6
     - ``u_core.u_line_store.g_channel[0].high_q[15]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line0.u_macro``
     - +0.0657
     - +0.0658
     - +0.1
   * - 7
     - ``u_core.u_line_store.g_channel[3].low_q[27]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0658
     - +0.0659
     - +0.1
   * - 8
     - ``u_core.u_line_store.g_channel[2].low_q[4]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0658
     - +0.0662
     - +0.4
   * - 9
     - ``u_core.u_line_store.g_channel[0].high_q[13]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line1.u_macro``
     - +0.0658
     - +0.0658
     - +0.0
   * - 10
     - ``u_core.u_map_store.din_q[13]$_DFF_P_``
     - ``u_core.u_map_store.u_map0.u_macro``
     - +0.0660
     - +0.0661
     - +0.1
   * - 11
     - ``u_core.u_line_store.g_channel[1].low_q[4]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line2.u_macro``
     - +0.0660
     - +0.0662
     - +0.2
   * - 12
     - ``u_core.u_line_store.g_channel[1].low_q[0]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line3.u_macro``
     - +0.0661
     - +0.0662
     - +0.1
   * - 13
     - ``u_core.u_map_store.din_q[10]$_DFF_P_``
     - ``u_core.u_map_store.u_map1.u_macro``
     - +0.0661
     - +0.0660
     - -0.1
   * - 14
     - ``u_core.u_line_store.g_channel[0].high_q[10]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line1.u_macro``
     - +0.0662
     - +0.0662
     - +0.0
   * - 15
     - ``u_core.u_line_store.g_channel[3].low_q[22]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0662
     - +0.0664
     - +0.2
   * - 16
     - ``u_core.u_map_store.din_q[17]$_DFF_P_``
     - ``u_core.u_map_store.u_map1.u_macro``
     - +0.0663
     - +0.0664
     - +0.1
   * - 17
     - ``u_core.u_line_store.g_channel[2].low_q[11]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0664
     - +0.0666
     - +0.2
   * - 18
     - ``u_core.u_line_store.g_channel[2].low_q[15]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0664
     - +0.0666
     - +0.2
   * - 19
     - ``u_core.u_line_store.g_channel[2].low_q[26]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line4.u_macro``
     - +0.0668
     - +0.0671
     - +0.3
   * - 20
     - ``u_core.u_cfg_regs.last_line[1]$_DFF_PP1_``
     - ``u_core.u_cfg_regs.waiting$_DFF_PP0_``
     - +0.1221
     - +0.1222
     - +0.1
   * - 21
     - ``u_core.u_cfg_regs.last_line[2]$_DFF_PP1_``
     - ``u_core.u_cfg_regs.armed$_DFFE_PP1P_``
     - +0.1325
     - +0.1326
     - +0.1
   * - 22
     - ``u_core.u_cfg_bridge.held_addr[4]$_DFF_P_``
     - ``u_core.u_cfg_bridge.u_ack_sync.meta$_DFF_PP0_``
     - +0.1334
     - +0.1335
     - +0.1
   * - 23
     - ``u_core.u_cfg_regs.cfg_rdata[21]$_DFF_PP0_``
     - ``u_core.u_cfg_regs.u_status_sync.stable[13]$_DFF_PP0_``
     - +0.1376
     - +0.1377
     - +0.1
   * - 24
     - ``u_core.u_cfg_regs.irq_enable[3]$_DFF_PP0_``
     - ``u_core.u_cfg_regs.bist_end$_DFFE_PP0P_``
     - +0.1403
     - +0.1404
     - +0.1
   * - 25
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_map_store.host_bank_pipe[2]$_DFF_PP0_``
     - +0.2192
     - +0.2192
     - +0.0
   * - 26
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_map_store.host_bank_pipe[0]$_DFF_PP0_``
     - +0.2499
     - +0.2498
     - -0.1
   * - 27
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_map_store.host_bank_pipe[1]$_DFF_PP0_``
     - +0.2661
     - +0.2661
     - +0.0
   * - 28
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_lane0.stage_valid[3]$_DFF_PP0_``
     - +0.3066
     - +0.3066
     - +0.0
   * - 29
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_lane0.stage_valid[1]$_DFF_PP0_``
     - +0.3081
     - +0.3081
     - +0.0

.. list-table:: Terms of each path, eco minus signoff (ps); capture terms lower the slack
   :header-rows: 1

   * - Path
     - launch cells
     - launch wires
     - input delay
     - data cells
     - data wires
     - capture cells
     - capture wires
     - uncertainty
     - library hold
     - launch point
   * - 0
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - -0.2
     - same
   * - 1
     - +1.1
     - +0.2
     - +0.0
     - -0.2
     - +0.1
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - ``u_core.u_lane1.u_gradient.gradient[1][5]$_DFF_P_/CLK``
   * - 2
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - -0.3
     - same
   * - 3
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 4
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.3
     - same
   * - 5
     - +1.1
     - +0.2
     - +0.0
     - -0.2
     - +0.2
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - ``u_core.u_lane1.u_gradient.gradient[1][5]$_DFF_P_/CLK``
   * - 6
     - -2.5
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.3
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 7
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.1
     - same
   * - 8
     - -2.5
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - -0.3
     - same
   * - 9
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.3
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 10
     - -2.6
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 11
     - -2.4
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.3
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 12
     - -2.4
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.3
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 13
     - -2.6
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.4
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 14
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.3
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 15
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 16
     - -2.6
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.4
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 17
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - -0.1
     - same
   * - 18
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 19
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.4
     - +2.7
     - +0.0
     - -0.3
     - same
   * - 20
     - -0.9
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 21
     - -0.9
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 22
     - -0.9
     - +1.0
     - +0.0
     - -0.1
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - -0.1
     - same
   * - 23
     - -1.0
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 24
     - -0.9
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 25
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.8
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 26
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 27
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 28
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 29
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.4
     - +2.8
     - +0.0
     - +0.0
     - same

Worst path on the signoff side: launch clock at ``u_core.u_line_store.g_channel[2].low_q[0]$_DFF_P_/CLK``, capture clock at ``u_core.u_line_store.g_deep.u_line4.u_macro/A_CLK``.

- signoff: launch cells 0.8300, launch wires 0.1466, input delay 0.0000, data cells 0.4404, data wires 0.0025, capture cells 0.8393, capture wires 0.1565, uncertainty 0.0500, library hold 0.3896, slack +0.0653 ns
- eco: launch cells 0.8275, launch wires 0.1491, input delay 0.0000, data cells 0.4405, data wires 0.0025, capture cells 0.8369, capture wires 0.1592, uncertainty 0.0500, library hold 0.3894, slack +0.0656 ns

rana_dms
========

.. list-table:: Hold paths at the fast corner
   :header-rows: 1

   * - Path
     - Start
     - End
     - signoff slack (ns)
     - eco slack (ns)
     - eco - signoff (ps)
   * - 0
     - ``u_line_store.g_channel[2].high_q[18]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line4.u_macro``
     - +0.0659
     - +0.0661
     - +0.2
   * - 1
     - ``u_line_store.g_channel[3].high_q[29]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0660
     - +0.0660
     - +0.0
   * - 2
     - ``cfg_addr[7]``
     - ``u_cfg_bridge.held_addr[7]$_DFF_P_``
     - +0.0661
     - +0.0660
     - -0.1
   * - 3
     - ``u_line_store.g_channel[3].high_q[22]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0664
     - +0.0665
     - +0.1
   * - 4
     - ``u_line_store.g_channel[3].high_q[20]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line7.u_macro``
     - +0.0666
     - +0.0666
     - +0.0
   * - 5
     - ``u_line_store.g_channel[3].high_q[19]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0666
     - +0.0667
     - +0.1
   * - 6
     - ``u_line_store.g_channel[1].high_q[30]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0667
     - +0.0668
     - +0.1
   * - 7
     - ``u_line_store.g_channel[0].high_q[30]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line1.u_macro``
     - +0.0667
     - +0.0668
     - +0.1
   * - 8
     - ``u_line_store.g_channel[1].channel_ren_q[1]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0668
     - +0.0671
     - +0.3
   * - 9
     - ``u_line_store.g_channel[3].high_q[24]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0668
     - +0.0669
     - +0.1
   * - 10
     - ``u_line_store.g_channel[2].high_q[27]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line4.u_macro``
     - +0.0681
     - +0.0682
     - +0.1
   * - 11
     - ``u_line_store.g_channel[0].high_q[0]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line1.u_macro``
     - +0.0685
     - +0.0686
     - +0.1
   * - 12
     - ``u_line_store.g_channel[0].high_q[17]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line1.u_macro``
     - +0.0695
     - +0.0695
     - +0.0
   * - 13
     - ``u_line_store.g_channel[2].low_q[27]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line4.u_macro``
     - +0.0698
     - +0.0700
     - +0.2
   * - 14
     - ``u_line_store.g_channel[3].high_q[18]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0699
     - +0.0700
     - +0.1
   * - 15
     - ``u_line_store.g_channel[1].high_q[30]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0705
     - +0.0706
     - +0.1
   * - 16
     - ``u_line_store.g_channel[3].high_q[26]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0708
     - +0.0708
     - +0.0
   * - 17
     - ``u_line_store.g_channel[2].low_q[10]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line4.u_macro``
     - +0.0708
     - +0.0710
     - +0.2
   * - 18
     - ``u_line_store.g_channel[1].high_q[21]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0709
     - +0.0710
     - +0.1
   * - 19
     - ``u_line_store.g_channel[3].high_q[10]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0709
     - +0.0710
     - +0.1
   * - 20
     - ``u_cfg_regs.busy_last$_DFF_PP0_``
     - ``u_cfg_bridge.held_data[12]$_DFF_P_``
     - +0.1196
     - +0.1196
     - +0.0
   * - 21
     - ``u_cfg_bridge.u_ack_sync.meta$_DFF_PP0_``
     - ``u_cfg_bridge.held_data[26]$_DFF_P_``
     - +0.1200
     - +0.1199
     - -0.1
   * - 22
     - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - ``u_cfg_bridge.held_op[2]$_DFF_P_``
     - +0.1271
     - +0.1271
     - +0.0
   * - 23
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.cfg_rdata[9]$_DFF_PP0_``
     - +0.1341
     - +0.1341
     - +0.0
   * - 24
     - ``u_reset_cfg.meta$_DFF_PN0_``
     - ``u_cfg_regs.cfg_rdata[7]$_DFF_PP0_``
     - +0.1479
     - +0.1478
     - -0.1
   * - 25
     - ``u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_cfg_bridge.command_data[5]$_DFF_PP0_``
     - +0.2399
     - +0.2400
     - +0.1
   * - 26
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.irq_enable[4]$_DFF_PP0_``
     - +0.2960
     - +0.2959
     - -0.1
   * - 27
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_``
     - +0.2966
     - +0.2964
     - -0.2
   * - 28
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_``
     - +0.2967
     - +0.2966
     - -0.1
   * - 29
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.binned$_DFF_PP0_``
     - +0.2969
     - +0.2968
     - -0.1

.. list-table:: Terms of each path, eco minus signoff (ps); capture terms lower the slack
   :header-rows: 1

   * - Path
     - launch cells
     - launch wires
     - input delay
     - data cells
     - data wires
     - capture cells
     - capture wires
     - uncertainty
     - library hold
     - launch point
   * - 0
     - -2.4
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - -0.1
     - same
   * - 1
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 2
     - -1.2
     - +1.3
     - +0.0
     - -0.2
     - +0.2
     - -1.3
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 3
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 4
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 5
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 6
     - -2.3
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 7
     - -2.3
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.8
     - +2.7
     - +0.0
     - -0.1
     - same
   * - 8
     - -2.3
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - -0.3
     - same
   * - 9
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 10
     - -2.3
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 11
     - -2.3
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.8
     - +2.7
     - +0.0
     - -0.2
     - same
   * - 12
     - -2.3
     - +2.6
     - +0.0
     - +0.2
     - +0.0
     - -2.8
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 13
     - -2.4
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 14
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 15
     - -2.3
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 16
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 17
     - -2.4
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 18
     - -2.3
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 19
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 20
     - -1.5
     - +1.3
     - +0.0
     - +0.1
     - +0.0
     - -1.3
     - +1.4
     - +0.0
     - -0.1
     - same
   * - 21
     - -1.5
     - +1.3
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 22
     - -1.5
     - +1.3
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 23
     - -1.5
     - +1.3
     - +0.0
     - +0.0
     - +0.0
     - -1.4
     - +1.4
     - +0.0
     - -0.1
     - same
   * - 24
     - -1.5
     - +1.3
     - +0.0
     - +0.0
     - +0.0
     - -1.4
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 25
     - -2.3
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.6
     - +0.0
     - +0.0
     - same
   * - 26
     - -1.5
     - +1.3
     - +0.0
     - -0.1
     - +0.0
     - -1.4
     - +1.4
     - +0.0
     - -0.1
     - same
   * - 27
     - -1.5
     - +1.3
     - +0.0
     - -0.1
     - +0.0
     - -1.4
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 28
     - -1.5
     - +1.3
     - +0.0
     - -0.1
     - +0.0
     - -1.4
     - +1.4
     - +0.0
     - +0.0
     - same
   * - 29
     - -1.5
     - +1.3
     - +0.0
     - -0.1
     - +0.0
     - -1.3
     - +1.4
     - +0.0
     - +0.0
     - same

Worst path on the signoff side: launch clock at ``u_line_store.g_channel[2].high_q[18]$_DFF_P_/CLK``, capture clock at ``u_line_store.g_shallow.u_line4.u_macro/A_CLK``.

- signoff: launch cells 0.6353, launch wires 0.1032, input delay 0.0000, data cells 0.4393, data wires 0.0012, capture cells 0.6046, capture wires 0.1105, uncertainty 0.0500, library hold 0.3952, slack +0.0659 ns
- eco: launch cells 0.6329, launch wires 0.1057, input delay 0.0000, data cells 0.4394, data wires 0.0012, capture cells 0.6019, capture wires 0.1132, uncertainty 0.0500, library hold 0.3951, slack +0.0661 ns
