##################################################################
Run 041: hold correlation of release 1.9
##################################################################

Sign-off's 30 worst hold paths at the fast corner in ``func_full``, timed in a
sign-off session on sign-off's extraction and in the ECO's own session on the
ECO's extraction, on release 1.9's final layouts (run 041). The tables below
are written by ``scripts/hold_correlation.py`` (``make hold-correlation``) on
each level's release build and copied here unchanged; do not edit them.

On ``rana_dms_4k`` the ECO's figures stray from sign-off's by 0.0 to +0.4 ps
(worst path +0.0657 ns in both sessions); on ``rana_dms`` by -0.1 to +0.2 ps
(+0.0655 and +0.0657 ns), as in release 1.8 (-0.1 to +1.4 ps and -0.2 to
+0.3 ps, run 040).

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
     - ``u_core.u_line_store.g_channel[3].high_q[3]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0657
     - +0.0657
     - +0.0
   * - 1
     - ``u_core.u_line_store.g_channel[3].low_q[5]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0657
     - +0.0660
     - +0.3
   * - 2
     - ``u_core.u_line_store.g_channel[3].low_q[28]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0658
     - +0.0659
     - +0.1
   * - 3
     - ``u_core.u_line_store.g_channel[3].high_q[12]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0661
     - +0.0662
     - +0.1
   * - 4
     - ``u_core.u_line_store.g_channel[3].low_q[4]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0662
     - +0.0665
     - +0.3
   * - 5
     - ``u_core.u_map_store.din_q[4]$_DFF_P_``
     - ``u_core.u_map_store.u_map0.u_macro``
     - +0.0662
     - +0.0663
     - +0.1
   * - 6
     - ``u_core.u_line_store.g_channel[3].high_q[22]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0663
     - +0.0664
     - +0.1
   * - 7
     - ``u_core.u_line_store.g_channel[3].low_q[31]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0663
     - +0.0667
     - +0.4
   * - 8
     - ``u_core.u_line_store.g_channel[3].low_q[11]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0664
     - +0.0665
     - +0.1
   * - 9
     - ``u_core.u_line_store.g_channel[3].high_q[29]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0665
     - +0.0665
     - +0.0
   * - 10
     - ``u_core.u_line_store.g_channel[0].high_q[13]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line1.u_macro``
     - +0.0666
     - +0.0667
     - +0.1
   * - 11
     - ``u_core.u_line_store.g_channel[3].high_q[8]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0667
     - +0.0668
     - +0.1
   * - 12
     - ``u_core.u_line_store.g_channel[3].low_q[19]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0668
     - +0.0672
     - +0.4
   * - 13
     - ``u_core.u_line_store.g_channel[3].high_q[0]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0671
     - +0.0674
     - +0.3
   * - 14
     - ``u_core.u_line_store.g_channel[3].low_q[26]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0674
     - +0.0676
     - +0.2
   * - 15
     - ``u_core.u_line_store.g_channel[3].low_q[27]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0678
     - +0.0681
     - +0.3
   * - 16
     - ``u_core.u_line_store.g_channel[3].high_q[11]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line6.u_macro``
     - +0.0678
     - +0.0679
     - +0.1
   * - 17
     - ``u_core.u_line_store.g_channel[3].low_q[12]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line7.u_macro``
     - +0.0678
     - +0.0682
     - +0.4
   * - 18
     - ``u_core.u_line_store.g_channel[0].low_q[23]$_DFF_P_``
     - ``u_core.u_line_store.g_deep.u_line1.u_macro``
     - +0.0680
     - +0.0681
     - +0.1
   * - 19
     - ``u_core.u_map_store.din_q[13]$_DFF_P_``
     - ``u_core.u_map_store.u_map1.u_macro``
     - +0.0681
     - +0.0682
     - +0.1
   * - 20
     - ``u_core.u_cfg_bridge.held_addr[6]$_DFF_P_``
     - ``u_core.u_cfg_bridge.u_ack_sync.meta$_DFF_PP0_``
     - +0.1199
     - +0.1200
     - +0.1
   * - 21
     - ``u_core.u_cfg_bridge.held_op[0]$_DFF_P_``
     - ``u_core.u_cfg_bridge.returning$_DFF_PP0_``
     - +0.1214
     - +0.1215
     - +0.1
   * - 22
     - ``u_core.u_cfg_regs.cfg_rdata[22]$_DFF_PP0_``
     - ``u_core.u_cfg_regs.u_status_sync.stable[8]$_DFF_PP0_``
     - +0.1312
     - +0.1313
     - +0.1
   * - 23
     - ``u_core.u_cfg_bridge.held_data[22]$_DFF_P_``
     - ``u_core.u_cfg_bridge.loading$_DFF_PP0_``
     - +0.1410
     - +0.1411
     - +0.1
   * - 24
     - ``u_core.u_cfg_regs.cfg_rdata[23]$_DFF_PP0_``
     - ``u_core.u_cfg_regs.u_status_sync.stable[15]$_DFF_PP0_``
     - +0.1413
     - +0.1413
     - +0.0
   * - 25
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_mbist.element[0]$_DFFE_PP0P_``
     - +0.2705
     - +0.2707
     - +0.2
   * - 26
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_mbist.issuing$_DFFE_PP0P_``
     - +0.2722
     - +0.2725
     - +0.3
   * - 27
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_mbist.step$_DFFE_PP0P_``
     - +0.2734
     - +0.2737
     - +0.3
   * - 28
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_mbist.element[2]$_DFFE_PP0P_``
     - +0.2741
     - +0.2744
     - +0.3
   * - 29
     - ``u_core.u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_core.u_mbist.address[8]$_DFFE_PP0P_``
     - +0.2799
     - +0.2801
     - +0.2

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
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 1
     - -2.6
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 2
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
   * - 3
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
   * - 4
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 5
     - -2.5
     - +2.5
     - +0.0
     - -0.1
     - +0.0
     - -2.8
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 6
     - -2.5
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 7
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 8
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 9
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 10
     - -2.7
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -2.7
     - +2.7
     - +0.0
     - +0.0
     - same
   * - 11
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
   * - 12
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - -0.3
     - same
   * - 13
     - -2.5
     - +2.5
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - -0.3
     - same
   * - 14
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - -0.1
     - same
   * - 15
     - -2.5
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - -0.1
     - same
   * - 16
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
   * - 17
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
   * - 18
     - -2.8
     - +2.5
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
     - +0.0
     - +0.0
     - -2.8
     - +2.8
     - +0.0
     - -0.1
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
     - -1.0
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.1
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 23
     - -0.9
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.2
     - +1.1
     - +0.0
     - +0.1
     - same
   * - 24
     - -1.0
     - +1.0
     - +0.0
     - +0.0
     - +0.0
     - -1.1
     - +1.1
     - +0.0
     - +0.0
     - same
   * - 25
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -3.0
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 26
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -3.1
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 27
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -3.1
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 28
     - -2.6
     - +2.5
     - +0.0
     - +0.2
     - +0.0
     - -3.1
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 29
     - -2.6
     - +2.5
     - +0.0
     - +0.1
     - +0.0
     - -3.0
     - +2.8
     - +0.0
     - +0.0
     - same

Worst path on the signoff side: launch clock at ``u_core.u_line_store.g_channel[3].high_q[3]$_DFF_P_/CLK``, capture clock at ``u_core.u_line_store.g_deep.u_line7.u_macro/A_CLK``.

- signoff: launch cells 0.7662, launch wires 0.1316, input delay 0.0000, data cells 0.4877, data wires 0.0015, capture cells 0.7934, capture wires 0.1404, uncertainty 0.0500, library hold 0.3963, slack +0.0657 ns
- eco: launch cells 0.7637, launch wires 0.1341, input delay 0.0000, data cells 0.4877, data wires 0.0015, capture cells 0.7908, capture wires 0.1432, uncertainty 0.0500, library hold 0.3963, slack +0.0657 ns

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
     - ``u_line_store.g_channel[1].high_q[20]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0655
     - +0.0657
     - +0.2
   * - 1
     - ``u_line_store.g_channel[1].high_q[7]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0659
     - +0.0660
     - +0.1
   * - 2
     - ``u_line_store.g_channel[1].high_q[20]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0660
     - +0.0661
     - +0.1
   * - 3
     - ``u_line_store.g_channel[1].high_q[7]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0662
     - +0.0663
     - +0.1
   * - 4
     - ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line7.u_macro``
     - +0.0663
     - +0.0665
     - +0.2
   * - 5
     - ``u_window.g_row[8].g_kept.row_q[51]$_DFF_P_``
     - ``u_window.g_row[8].g_kept.row_q[19]$_DFF_P_``
     - +0.0664
     - +0.0665
     - +0.1
   * - 6
     - ``u_line_store.g_channel[2].high_q[30]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line5.u_macro``
     - +0.0664
     - +0.0666
     - +0.2
   * - 7
     - ``u_line_store.g_channel[1].high_q[2]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0669
     - +0.0670
     - +0.1
   * - 8
     - ``u_line_store.g_channel[1].high_q[2]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0671
     - +0.0672
     - +0.1
   * - 9
     - ``u_line_store.g_channel[1].high_q[19]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0671
     - +0.0672
     - +0.1
   * - 10
     - ``u_line_store.g_channel[1].high_q[19]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0675
     - +0.0676
     - +0.1
   * - 11
     - ``u_line_store.g_channel[1].high_q[3]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0677
     - +0.0678
     - +0.1
   * - 12
     - ``u_line_store.g_channel[3].channel_address_q[1]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line6.u_macro``
     - +0.0677
     - +0.0679
     - +0.2
   * - 13
     - ``u_line_store.g_channel[1].high_q[3]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0682
     - +0.0683
     - +0.1
   * - 14
     - ``u_window.g_row[8].g_kept.row_q[51]$_DFF_P_``
     - ``u_window.g_row[8].g_kept.row_q[19]$_DFF_P_``
     - +0.0686
     - +0.0688
     - +0.2
   * - 15
     - ``u_line_store.g_channel[1].high_q[10]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0688
     - +0.0689
     - +0.1
   * - 16
     - ``u_line_store.g_channel[1].high_q[25]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line2.u_macro``
     - +0.0690
     - +0.0691
     - +0.1
   * - 17
     - ``u_line_store.g_channel[1].high_q[10]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0690
     - +0.0692
     - +0.2
   * - 18
     - ``u_line_store.g_channel[1].high_q[25]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line3.u_macro``
     - +0.0693
     - +0.0694
     - +0.1
   * - 19
     - ``u_line_store.g_channel[2].high_q[22]$_DFF_P_``
     - ``u_line_store.g_shallow.u_line5.u_macro``
     - +0.0697
     - +0.0698
     - +0.1
   * - 20
     - ``u_cfg_regs.cfg_rdata[7]$_DFF_PP0_``
     - ``u_cfg_regs.cfg_ack$_DFF_PP0_``
     - +0.0965
     - +0.0966
     - +0.1
   * - 21
     - ``u_cfg_bridge.held_addr[1]$_DFF_P_``
     - ``u_cfg_regs.u_status_sync.stable[1]$_DFF_PP0_``
     - +0.1196
     - +0.1196
     - +0.0
   * - 22
     - ``u_cfg_bridge.held_data[8]$_DFF_P_``
     - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - +0.1262
     - +0.1263
     - +0.1
   * - 23
     - ``u_cfg_bridge.held_data[3]$_DFF_P_``
     - ``u_cfg_regs.u_status_sync.stable[7]$_DFF_PP0_``
     - +0.1275
     - +0.1275
     - +0.0
   * - 24
     - ``u_cfg_bridge.held_data[23]$_DFF_P_``
     - ``u_cfg_regs.busy_last$_DFF_PP0_``
     - +0.1301
     - +0.1302
     - +0.1
   * - 25
     - ``u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_cfg_bridge.command_data[29]$_DFF_PP0_``
     - +0.2875
     - +0.2876
     - +0.1
   * - 26
     - ``u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_frame_timer.row[5]$_DFFE_PP0P_``
     - +0.3180
     - +0.3179
     - -0.1
   * - 27
     - ``u_reset_pix.g_staged.reset_q$_DFF_P_``
     - ``u_frame_timer.row[7]$_DFFE_PP0P_``
     - +0.3183
     - +0.3182
     - -0.1
   * - 28
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.busy_last$_DFF_PP0_``
     - +0.3192
     - +0.3192
     - +0.0
   * - 29
     - ``u_reset_cfg.stable$_DFF_PN0_``
     - ``u_cfg_regs.idle$_DFFE_PP0P_``
     - +0.3252
     - +0.3252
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
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 1
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 2
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 3
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 4
     - -2.8
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.4
     - +2.8
     - +0.0
     - -0.3
     - same
   * - 5
     - -2.5
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 6
     - -2.8
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 7
     - -2.6
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 8
     - -2.6
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 9
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 10
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 11
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 12
     - -2.8
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 13
     - -2.6
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 14
     - -2.5
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 15
     - -2.6
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 16
     - -2.5
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 17
     - -2.6
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 18
     - -2.5
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.6
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 19
     - -2.8
     - +2.6
     - +0.0
     - +0.0
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - -0.2
     - same
   * - 20
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 21
     - -1.3
     - +1.1
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 22
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 23
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 24
     - -1.2
     - +1.1
     - +0.0
     - +0.0
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 25
     - -2.8
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.7
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 26
     - -2.8
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - +0.0
     - same
   * - 27
     - -2.8
     - +2.6
     - +0.0
     - +0.1
     - +0.0
     - -2.5
     - +2.8
     - +0.0
     - +0.1
     - same
   * - 28
     - -1.2
     - +1.1
     - +0.0
     - +0.1
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.0
     - same
   * - 29
     - -1.2
     - +1.1
     - +0.0
     - +0.1
     - +0.0
     - -1.3
     - +1.3
     - +0.0
     - +0.1
     - same

Worst path on the signoff side: launch clock at ``u_line_store.g_channel[1].high_q[20]$_DFF_P_/CLK``, capture clock at ``u_line_store.g_shallow.u_line2.u_macro/A_CLK``.

- signoff: launch cells 0.5619, launch wires 0.1410, input delay 0.0000, data cells 0.4385, data wires 0.0019, capture cells 0.5452, capture wires 0.1505, uncertainty 0.0500, library hold 0.3848, slack +0.0655 ns
- eco: launch cells 0.5593, launch wires 0.1436, input delay 0.0000, data cells 0.4386, data wires 0.0019, capture cells 0.5426, capture wires 0.1533, uncertainty 0.0500, library hold 0.3848, slack +0.0657 ns
