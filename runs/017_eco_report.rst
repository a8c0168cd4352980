.. Copy of build/rana_dms/final/eco_report.rst from the release build of commit bc0b0bd (run 017), as
   scripts/eco_report.py wrote it (make eco-report).

Functional ECO of rana_dms
==========================

This report was written by ``scripts/eco_report.py`` from the records of the ECO stages and from the
DEF of the layout before and after the change. Do not edit it by hand: run the script again.

The change stage takes the new cones into the routed layout, and the timing passes repair only the
change's cells and nets. Fill and decap cells are counted apart from the other cells.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - input
     - file
     - sha256
   * - base layout
     - ``build/rana_dms/base/source/build/rana_dms/final/rana_dms.def``
     - ``96e3439fddbdae24d204f6cc7c45150e253bd5201ac02bf65f1340e359f54079``
   * - final layout
     - ``build/rana_dms/final/rana_dms.def``
     - ``f397250aedb49f1ac86e2d5b371a79619c5dd86c1d776e5fc8bc9ccc220b2ac5``
   * - record
     - ``build/rana_dms/change/edits.txt``
     - ``68179e0d95f00a9737c2d844fe027a3e549ba664acb8a67a46ad1af80274bba5``
   * - record
     - ``build/rana_dms/change/scope.txt``
     - ``c63f6057b0422cc738e4f4df85d9542b23a4098e66dd91db2d59bb64b9238a43``
   * - record
     - ``build/rana_dms/change_timing/first/edits.txt``
     - ``76a4f7a183448db9507eb403a6517b215a4fedae49381d09cb01e4a12d9d97bc``
   * - record
     - ``build/rana_dms/change_timing/edits.txt``
     - ``e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855``
   * - record
     - ``build/rana_dms/change_timing/scope.txt``
     - ``fb0ae8f0fa3714da3285602c753f2ab92f94ab6bfb327c981d4c55206515b2b1``

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - count
   * - cells added by the change stage
     - 53
   * - cells added by timing pass 1
     - 2
   * - cells added by timing pass 2
     - 0
   * - cells removed
     - 20
   * - cells resized
     - 0
   * - old cells moved in the layout
     - 0
   * - largest legalization distance (um)
     - 65.2, ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
   * - nets added
     - 55
   * - nets removed
     - 20
   * - nets routed again, by the records
     - 112
   * - ports added
     - 1
   * - new clock sinks
     - 8
   * - flops put into scan chains
     - 7
   * - fill cells taken out
     - 103
   * - fill cells added
     - 98
   * - nets in both layouts
     - 39863
   * - nets in both layouts with unchanged wiring
     - 39779
   * - nets routed again, with changed wiring
     - 57
   * - **nets outside the change with changed wiring**
     - **27**
   * - records that disagree with the layouts
     - 0

Cells added
-----------

The legalization distance is how far, in x plus y, the change stage's placement moved a cell from
its first place at the mean of the pins that it connects to. The timing passes record no such
distance.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - stage
     - x (um)
     - y (um)
     - legalization distance (um)
   * - ``eco_25807``
     - ``sg13g2_nor3_1``
     - change
     - 555.36
     - 204.12
     - 2.6
   * - ``eco_25808``
     - ``sg13g2_nor3_1``
     - change
     - 548.16
     - 204.12
     - 8.1
   * - ``eco_25809``
     - ``sg13g2_nand2b_1``
     - change
     - 543.84
     - 226.80
     - 10.5
   * - ``eco_25810``
     - ``sg13g2_inv_1``
     - change
     - 543.36
     - 257.04
     - 0.9
   * - ``eco_25849``
     - ``sg13g2_nand3_1``
     - change
     - 555.84
     - 230.58
     - 7.5
   * - ``eco_25851``
     - ``sg13g2_nor2_1``
     - change
     - 530.88
     - 230.58
     - 1.1
   * - ``eco_25854``
     - ``sg13g2_nor2_2``
     - change
     - 555.36
     - 241.92
     - 3.9
   * - ``eco_25856``
     - ``sg13g2_and2_1``
     - change
     - 539.04
     - 230.58
     - 12.0
   * - ``eco_25857``
     - ``sg13g2_and2_1``
     - change
     - 536.64
     - 230.58
     - 13.0
   * - ``eco_26121``
     - ``sg13g2_a22oi_1``
     - change
     - 539.52
     - 241.92
     - 6.8
   * - ``eco_26123``
     - ``sg13g2_a22oi_1``
     - change
     - 546.24
     - 241.92
     - 7.6
   * - ``eco_26124``
     - ``sg13g2_nand2_1``
     - change
     - 540.96
     - 298.62
     - 2.9
   * - ``eco_26125``
     - ``sg13g2_nand3_1``
     - change
     - 534.24
     - 257.04
     - 0.8
   * - ``eco_26128``
     - ``sg13g2_a22oi_1``
     - change
     - 506.88
     - 253.26
     - 6.9
   * - ``eco_26130``
     - ``sg13g2_inv_1``
     - change
     - 556.80
     - 234.36
     - 6.0
   * - ``eco_26131``
     - ``sg13g2_inv_1``
     - change
     - 552.96
     - 234.36
     - 4.6
   * - ``eco_26132``
     - ``sg13g2_a22oi_1``
     - change
     - 560.64
     - 238.14
     - 2.3
   * - ``eco_26135``
     - ``sg13g2_nand2_1``
     - change
     - 556.80
     - 219.24
     - 9.9
   * - ``eco_26136``
     - ``sg13g2_a22oi_1``
     - change
     - 543.36
     - 260.82
     - 2.8
   * - ``eco_26137``
     - ``sg13g2_and3_1``
     - change
     - 558.24
     - 234.36
     - 8.6
   * - ``eco_26138``
     - ``sg13g2_a21oi_1``
     - change
     - 546.24
     - 291.06
     - 0.6
   * - ``eco_26139``
     - ``sg13g2_nand4_1``
     - change
     - 540.96
     - 253.26
     - 0.2
   * - ``eco_26142``
     - ``sg13g2_a22oi_1``
     - change
     - 511.20
     - 249.48
     - 6.9
   * - ``eco_26143``
     - ``sg13g2_a22oi_1``
     - change
     - 552.48
     - 245.70
     - 7.7
   * - ``eco_26145``
     - ``sg13g2_a22oi_1``
     - change
     - 551.52
     - 223.02
     - 3.4
   * - ``eco_26150``
     - ``sg13g2_a22oi_1``
     - change
     - 549.60
     - 245.70
     - 5.3
   * - ``eco_26151``
     - ``sg13g2_nand3_1``
     - change
     - 535.20
     - 245.70
     - 5.9
   * - ``eco_26152``
     - ``sg13g2_a22oi_1``
     - change
     - 505.44
     - 241.92
     - 5.4
   * - ``eco_26153``
     - ``sg13g2_inv_1``
     - change
     - 512.16
     - 173.88
     - 3.7
   * - ``eco_26155``
     - ``sg13g2_inv_1``
     - change
     - 513.60
     - 181.44
     - 0.6
   * - ``eco_26156``
     - ``sg13g2_inv_1``
     - change
     - 511.68
     - 192.78
     - 2.5
   * - ``eco_26158``
     - ``sg13g2_inv_1``
     - change
     - 541.92
     - 257.04
     - 0.3
   * - ``eco_26181``
     - ``sg13g2_a22oi_1``
     - change
     - 548.16
     - 223.02
     - 4.0
   * - ``eco_26182``
     - ``sg13g2_a22oi_1``
     - change
     - 540.48
     - 226.80
     - 3.6
   * - ``eco_26183``
     - ``sg13g2_a21oi_1``
     - change
     - 529.44
     - 219.24
     - 1.2
   * - ``eco_26184``
     - ``sg13g2_a21o_1``
     - change
     - 496.80
     - 249.48
     - 3.4
   * - ``eco_50658``
     - ``sg13g2_nor2_1``
     - change
     - 536.64
     - 226.80
     - 0.3
   * - ``eco_50661``
     - ``sg13g2_nand4_1``
     - change
     - 533.28
     - 234.36
     - 1.7
   * - ``eco_50662``
     - ``sg13g2_nor2b_1``
     - change
     - 548.16
     - 298.62
     - 1.7
   * - ``eco_50663``
     - ``sg13g2_a21o_1``
     - change
     - 545.76
     - 234.36
     - 2.1
   * - ``eco_50825``
     - ``sg13g2_a22oi_1``
     - change
     - 546.24
     - 306.18
     - 1.1
   * - ``eco_50826``
     - ``sg13g2_a22oi_1``
     - change
     - 546.24
     - 226.80
     - 5.1
   * - ``eco_50827``
     - ``sg13g2_nand2_1``
     - change
     - 555.36
     - 245.70
     - 6.9
   * - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 544.80
     - 253.26
     - 18.5
   * - ``u_cfg_regs.bist_end$_DFFE_PP0P_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 586.56
     - 215.46
     - 47.8
   * - ``u_cfg_regs.cfg_irq$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 583.20
     - 185.22
     - 28.0
   * - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 603.36
     - 215.46
     - 65.2
   * - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 566.40
     - 185.22
     - 36.8
   * - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 569.76
     - 215.46
     - 27.7
   * - ``u_cfg_regs.irq_enable[3]$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - change
     - 548.16
     - 207.90
     - 10.6
   * - ``u_cfg_regs.u_irq_enable_gate.u_gate``
     - ``sg13g2_slgcp_1``
     - change
     - 541.92
     - 219.24
     - 8.1
   * - ``eco_output_cfg_irq``
     - ``sg13g2_buf_1``
     - change
     - 653.28
     - 98.28
     - 1.7
   * - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - ``sg13g2_buf_1``
     - change
     - 546.24
     - 207.90
     - 4.9
   * - ``fanout11173``
     - ``sg13g2_buf_1``
     - timing pass 1
     - 493.92
     - 204.12
     - 
   * - ``fanout11174``
     - ``sg13g2_buf_1``
     - timing pass 1
     - 509.76
     - 253.26
     - 

Cells removed
-------------

.. list-table::
   :header-rows: 1

   * - cell
     - master
   * - ``_26373_``
     - ``sg13g2_inv_1``
   * - ``_26381_``
     - ``sg13g2_inv_1``
   * - ``_26389_``
     - ``sg13g2_a21o_1``
   * - ``_26414_``
     - ``sg13g2_o21ai_1``
   * - ``_26372_``
     - ``sg13g2_a22oi_1``
   * - ``_26380_``
     - ``sg13g2_a22oi_1``
   * - ``_26388_``
     - ``sg13g2_a21oi_1``
   * - ``_26413_``
     - ``sg13g2_nand2_1``
   * - ``_26412_``
     - ``sg13g2_a22oi_1``
   * - ``_26368_``
     - ``sg13g2_nand3_1``
   * - ``_26379_``
     - ``sg13g2_nand3_1``
   * - ``_26386_``
     - ``sg13g2_a22oi_1``
   * - ``_26387_``
     - ``sg13g2_a22oi_1``
   * - ``_26363_``
     - ``sg13g2_a22oi_1``
   * - ``_26365_``
     - ``sg13g2_a22oi_1``
   * - ``_26367_``
     - ``sg13g2_a21oi_1``
   * - ``_26377_``
     - ``sg13g2_nand2_1``
   * - ``_26378_``
     - ``sg13g2_a22oi_1``
   * - ``_26375_``
     - ``sg13g2_a22oi_1``
   * - ``fanout3814``
     - ``sg13g2_buf_1``

Cells resized
-------------

None.

Cells moved
-----------

Every cell of the base layout other than fill keeps its place, unless it is listed here. The list
compares the two DEFs, and the records' own moves are listed after it.

No old cell moved.

The change stage recorded no moved or resized old cell.

Nets
----

The stages routed 112 nets again. Of these, 55 are new and the others
changed their connections. The last column compares the net's wiring in the two DEFs.

.. list-table::
   :header-rows: 1

   * - net
     - state
     - routed again by
     - wiring against the base
   * - ``_00732_``
     - changed
     - change (changed)
     - changed
   * - ``_00735_``
     - changed
     - change (changed)
     - changed
   * - ``_00738_``
     - changed
     - change (changed)
     - changed
   * - ``_00739_``
     - changed
     - change (changed)
     - changed
   * - ``_00742_``
     - changed
     - change (changed)
     - changed
   * - ``_00744_``
     - changed
     - change (changed)
     - changed
   * - ``_00849_``
     - changed
     - change (changed)
     - changed
   * - ``_00854_``
     - changed
     - change (changed)
     - changed
   * - ``_00861_``
     - changed
     - change (changed)
     - changed
   * - ``_00862_``
     - changed
     - change (changed)
     - changed
   * - ``_00873_``
     - changed
     - change (changed)
     - changed
   * - ``_00987_``
     - changed
     - change (changed)
     - changed
   * - ``_00992_``
     - changed
     - change (changed)
     - changed
   * - ``_00996_``
     - changed
     - change (changed)
     - changed
   * - ``_00999_``
     - changed
     - change (changed)
     - changed
   * - ``_01000_``
     - changed
     - change (changed)
     - changed
   * - ``_01004_``
     - changed
     - change (changed)
     - changed
   * - ``_01006_``
     - changed
     - change (changed)
     - changed
   * - ``_01010_``
     - changed
     - change (changed), timing pass 1
     - changed
   * - ``_01014_``
     - changed
     - change (changed)
     - changed
   * - ``_01016_``
     - changed
     - change (changed)
     - changed
   * - ``_01023_``
     - changed
     - change (changed)
     - changed
   * - ``_01051_``
     - changed
     - change (changed)
     - changed
   * - ``cfg_irq``
     - added
     - change (new)
     - 
   * - ``clknet_leaf_0_clk_cfg``
     - changed
     - change (changed)
     - changed
   * - ``clknet_leaf_0_clock_config_ungated7875``
     - changed
     - change (changed)
     - changed
   * - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - added
     - change (new)
     - 
   * - ``eco_n_00601``
     - added
     - change (new)
     - 
   * - ``eco_n_00741``
     - added
     - change (new)
     - 
   * - ``eco_n_00742``
     - added
     - change (new)
     - 
   * - ``eco_n_00743``
     - added
     - change (new)
     - 
   * - ``eco_n_00744``
     - added
     - change (new)
     - 
   * - ``eco_n_00783``
     - added
     - change (new)
     - 
   * - ``eco_n_00785``
     - added
     - change (new)
     - 
   * - ``eco_n_00788``
     - added
     - change (new)
     - 
   * - ``eco_n_00790``
     - added
     - change (new)
     - 
   * - ``eco_n_00791``
     - added
     - change (new)
     - 
   * - ``eco_n_01055``
     - added
     - change (new)
     - 
   * - ``eco_n_01057``
     - added
     - change (new)
     - 
   * - ``eco_n_01058``
     - added
     - change (new)
     - 
   * - ``eco_n_01059``
     - added
     - change (new)
     - 
   * - ``eco_n_01062``
     - added
     - change (new)
     - 
   * - ``eco_n_01064``
     - added
     - change (new)
     - 
   * - ``eco_n_01065``
     - added
     - change (new)
     - 
   * - ``eco_n_01066``
     - added
     - change (new)
     - 
   * - ``eco_n_01069``
     - added
     - change (new)
     - 
   * - ``eco_n_01070``
     - added
     - change (new)
     - 
   * - ``eco_n_01071``
     - added
     - change (new)
     - 
   * - ``eco_n_01072``
     - added
     - change (new)
     - 
   * - ``eco_n_01073``
     - added
     - change (new)
     - 
   * - ``eco_n_01076``
     - added
     - change (new)
     - 
   * - ``eco_n_01077``
     - added
     - change (new)
     - 
   * - ``eco_n_01079``
     - added
     - change (new)
     - 
   * - ``eco_n_01084``
     - added
     - change (new)
     - 
   * - ``eco_n_01085``
     - added
     - change (new)
     - 
   * - ``eco_n_01086``
     - added
     - change (new)
     - 
   * - ``eco_n_01087``
     - added
     - change (new)
     - 
   * - ``eco_n_01089``
     - added
     - change (new)
     - 
   * - ``eco_n_01090``
     - added
     - change (new)
     - 
   * - ``eco_n_01092``
     - added
     - change (new)
     - 
   * - ``eco_n_01115``
     - added
     - change (new)
     - 
   * - ``eco_n_01116``
     - added
     - change (new)
     - 
   * - ``eco_n_01117``
     - added
     - change (new)
     - 
   * - ``eco_n_01118``
     - added
     - change (new)
     - 
   * - ``eco_n_25592``
     - added
     - change (new)
     - 
   * - ``eco_n_25595``
     - added
     - change (new)
     - 
   * - ``eco_n_25596``
     - added
     - change (new)
     - 
   * - ``eco_n_25597``
     - added
     - change (new)
     - 
   * - ``eco_n_25759``
     - added
     - change (new)
     - 
   * - ``eco_n_25760``
     - added
     - change (new)
     - 
   * - ``eco_n_25761``
     - added
     - change (new)
     - 
   * - ``eco_n_cfg_irq``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_bist_done_last``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_bist_end``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_irq_enable_0``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_irq_enable_1``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_irq_enable_2``
     - added
     - change (new)
     - 
   * - ``eco_n_u_cfg_regs_irq_enable_3``
     - added
     - change (new)
     - 
   * - ``net1``
     - changed
     - change (changed)
     - changed
   * - ``net10988``
     - added
     - timing pass 1
     - 
   * - ``net10989``
     - added
     - timing pass 1
     - 
   * - ``net14``
     - changed
     - change (changed)
     - changed
   * - ``net25``
     - changed
     - change (changed)
     - changed
   * - ``net2789``
     - changed
     - change (changed)
     - changed
   * - ``net2803``
     - changed
     - change (changed)
     - changed
   * - ``net36``
     - changed
     - change (changed)
     - changed
   * - ``net3802``
     - changed
     - change (changed)
     - changed
   * - ``net4``
     - changed
     - change (changed)
     - changed
   * - ``net43``
     - changed
     - change (changed)
     - changed
   * - ``net46``
     - changed
     - change (changed)
     - changed
   * - ``net76``
     - changed
     - change (changed)
     - changed
   * - ``net8315``
     - changed
     - change (changed)
     - changed
   * - ``net8316``
     - changed
     - change (changed)
     - changed
   * - ``net8623``
     - changed
     - change (changed)
     - changed
   * - ``net9605``
     - changed
     - change (changed), timing pass 1
     - changed
   * - ``u_cfg_bridge.response_data[0]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_bridge.response_data[1]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_bridge.response_data[2]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_bridge.response_data[7]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_bridge.u_pix_reset_sync.stable``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.bank``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.binned``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.error``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.u_status_sync.stable[0]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.u_status_sync.stable[1]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.u_status_sync.stable[5]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.u_status_sync.stable[6]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.u_status_sync.stable[7]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.width[0]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.width[1]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.width[2]``
     - changed
     - change (changed)
     - changed
   * - ``u_cfg_regs.width[7]``
     - changed
     - change (changed)
     - changed

The change stage removed 20 nets, which lost every connection.

.. list-table::
   :header-rows: 1

   * - removed net
   * - ``_01003_``
   * - ``_01005_``
   * - ``_01007_``
   * - ``_01008_``
   * - ``_01012_``
   * - ``_01013_``
   * - ``_01015_``
   * - ``_01017_``
   * - ``_01018_``
   * - ``_01019_``
   * - ``_01020_``
   * - ``_01021_``
   * - ``_01026_``
   * - ``_01027_``
   * - ``_01028_``
   * - ``_01029_``
   * - ``_01052_``
   * - ``_01053_``
   * - ``_01054_``
   * - ``net3806``

These pins of new cells were moved from an old net that would have driven more than eight loads
to another net of the same signal:

.. list-table::
   :header-rows: 1

   * - pin
     - first net
     - net taken
   * - ``eco_26121/B2``
     - ``_00992_``
     - ``net8316``
   * - ``eco_26121/A1``
     - ``_00742_``
     - ``net3802``
   * - ``eco_26136/B2``
     - ``_00742_``
     - ``net3802``
   * - ``eco_26143/B2``
     - ``_00742_``
     - ``net3802``
   * - ``u_cfg_regs.bist_done_last$_DFF_PP0_/RESET_B``
     - ``_01014_``
     - ``net2789``
   * - ``u_cfg_regs.bist_end$_DFFE_PP0P_/RESET_B``
     - ``_01014_``
     - ``net2803``

Clock sinks
-----------

A new port pin of a clock is joined to the nearest leaf of its clock that has room, and the distance
is to that leaf's nearest other load. A new flop behind a new clock gate or leaf buffer is listed
with that driver. The last column says whether the final layout has the cell on that net.

.. list-table::
   :header-rows: 1

   * - cell
     - clock leaf
     - distance (um)
     - behind
     - in the layout
   * - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - ``clknet_leaf_0_clock_config_ungated7875``
     - 99.1
     - ``clkbuf_leaf_0_clock_config_ungated7875``
     - yes
   * - ``u_cfg_regs.bist_end$_DFFE_PP0P_``
     - ``clknet_leaf_0_clock_config_ungated7875``
     - 39.1
     - ``clkbuf_leaf_0_clock_config_ungated7875``
     - yes
   * - ``u_cfg_regs.cfg_irq$_DFF_PP0_``
     - ``clknet_leaf_0_clock_config_ungated7875``
     - 23.3
     - ``clkbuf_leaf_0_clock_config_ungated7875``
     - yes
   * - ``u_cfg_regs.u_irq_enable_gate.u_gate``
     - ``clknet_leaf_0_clk_cfg``
     - 27.5
     - 
     - yes
   * - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
     - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - 
     - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - yes
   * - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_``
     - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - 
     - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - yes
   * - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_``
     - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - 
     - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - yes
   * - ``u_cfg_regs.irq_enable[3]$_DFF_PP0_``
     - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - 
     - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - yes

A leaf buffer went below each new clock gate, between the gate's output and its flops:

.. list-table::
   :header-rows: 1

   * - buffer
     - gate's output net
     - leaf net
     - in the layout
   * - ``eco_clkbuf_u_cfg_regs_u_irq_enable_gate_u_gate``
     - ``eco_n_00601``
     - ``eco_clknet_u_cfg_regs_u_irq_enable_gate_u_gate``
     - yes

Scan chain positions
--------------------

Each new flop went into its chain after the listed flop, in the order of the records, so a later flop
can split the place of an earlier one. The last two columns give each flop's neighbours in the
final layout: the driver of its scan input and the scan inputs that its output feeds.

.. list-table::
   :header-rows: 1

   * - flop
     - recorded after
     - recorded before
     - scan input from
     - output to scan inputs
   * - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - ``u_cfg_bridge.u_pix_reset_sync.stable$_DFF_PP0_``
     - ``u_cfg_regs.sending$_DFF_PP0_/SCD``
     - ``u_cfg_bridge.u_pix_reset_sync.stable$_DFF_PP0_/Q``
     - ``u_cfg_regs.bist_end$_DFFE_PP0P_/SCD``
   * - ``u_cfg_regs.bist_end$_DFFE_PP0P_``
     - ``u_cfg_regs.bist_done_last$_DFF_PP0_``
     - ``u_cfg_regs.sending$_DFF_PP0_/SCD``
     - ``u_cfg_regs.bist_done_last$_DFF_PP0_/Q``
     - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_/SCD``
   * - ``u_cfg_regs.cfg_irq$_DFF_PP0_``
     - ``u_cfg_regs.bist_end$_DFFE_PP0P_``
     - ``u_cfg_regs.sending$_DFF_PP0_/SCD``
     - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_/Q``
     - ``u_cfg_regs.sending$_DFF_PP0_/SCD``
   * - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
     - ``u_cfg_regs.bist_end$_DFFE_PP0P_``
     - ``u_cfg_regs.cfg_irq$_DFF_PP0_/SCD``
     - ``u_cfg_regs.bist_end$_DFFE_PP0P_/Q``
     - ``u_cfg_regs.irq_enable[3]$_DFF_PP0_/SCD``
   * - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_``
     - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
     - ``u_cfg_regs.cfg_irq$_DFF_PP0_/SCD``
     - ``u_cfg_regs.irq_enable[3]$_DFF_PP0_/Q``
     - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_/SCD``
   * - ``u_cfg_regs.irq_enable[2]$_DFF_PP0_``
     - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_``
     - ``u_cfg_regs.cfg_irq$_DFF_PP0_/SCD``
     - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_/Q``
     - ``u_cfg_regs.cfg_irq$_DFF_PP0_/SCD``
   * - ``u_cfg_regs.irq_enable[3]$_DFF_PP0_``
     - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_``
     - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_/SCD``
     - ``u_cfg_regs.irq_enable[0]$_DFF_PP0_/Q``
     - ``u_cfg_regs.irq_enable[1]$_DFF_PP0_/SCD``

New pins
--------

.. list-table::
   :header-rows: 1

   * - port
     - buffer
     - layer
     - x (um)
     - y (um)
     - in the layout
     - direction
   * - ``cfg_irq``
     - ``sg13g2_buf_1``
     - Metal2
     - 746.32
     - 3.04
     - FIXED
     - OUTPUT

Every old pin is the same in both DEFs.

Fill cells
----------

The change stage recorded 101 fill cells taken out under new cells. The
timing passes record only their count in their logs, so the tables below compare the two DEFs.
A fill cell that kept its name but moved counts as taken out and added.

Fill cells taken out: 103.

.. list-table::
   :header-rows: 1

   * - master
     - count
   * - ``sg13g2_fill_1``
     - 8
   * - ``sg13g2_fill_2``
     - 13
   * - ``sg13g2_fill_4``
     - 11
   * - ``sg13g2_fill_8``
     - 71

Fill cells added: 98.

.. list-table::
   :header-rows: 1

   * - master
     - count
   * - ``sg13g2_fill_1``
     - 31
   * - ``sg13g2_fill_2``
     - 33
   * - ``sg13g2_fill_4``
     - 29
   * - ``sg13g2_fill_8``
     - 5

.. list-table::
   :header-rows: 1

   * - fill cell taken out
     - master
     - x (um)
     - y (um)
     - recorded
   * - ``FILLER_20_1313``
     - ``sg13g2_fill_8``
     - 650.400
     - 98.280
     - yes
   * - ``FILLER_20_1321``
     - ``sg13g2_fill_8``
     - 654.240
     - 98.280
     - yes
   * - ``FILLER_40_1023``
     - ``sg13g2_fill_4``
     - 511.200
     - 173.880
     - yes
   * - ``FILLER_40_1027``
     - ``sg13g2_fill_1``
     - 513.120
     - 173.880
     - yes
   * - ``FILLER_42_1024``
     - ``sg13g2_fill_8``
     - 511.680
     - 181.440
     - yes
   * - ``FILLER_43_1138``
     - ``sg13g2_fill_8``
     - 566.400
     - 185.220
     - yes
   * - ``FILLER_43_1146``
     - ``sg13g2_fill_8``
     - 570.240
     - 185.220
     - yes
   * - ``FILLER_43_1154``
     - ``sg13g2_fill_8``
     - 574.080
     - 185.220
     - yes
   * - ``FILLER_43_1162``
     - ``sg13g2_fill_8``
     - 577.920
     - 185.220
     - yes
   * - ``FILLER_43_1170``
     - ``sg13g2_fill_8``
     - 581.760
     - 185.220
     - yes
   * - ``FILLER_43_1178``
     - ``sg13g2_fill_8``
     - 585.600
     - 185.220
     - yes
   * - ``FILLER_43_1186``
     - ``sg13g2_fill_8``
     - 589.440
     - 185.220
     - yes
   * - ``FILLER_43_1194``
     - ``sg13g2_fill_8``
     - 593.280
     - 185.220
     - yes
   * - ``FILLER_43_1202``
     - ``sg13g2_fill_8``
     - 597.120
     - 185.220
     - yes
   * - ``FILLER_45_1017``
     - ``sg13g2_fill_8``
     - 508.320
     - 192.780
     - yes
   * - ``FILLER_45_1025``
     - ``sg13g2_fill_8``
     - 512.160
     - 192.780
     - yes
   * - ``FILLER_48_1094``
     - ``sg13g2_fill_8``
     - 545.280
     - 204.120
     - yes
   * - ``FILLER_48_1102``
     - ``sg13g2_fill_2``
     - 549.120
     - 204.120
     - yes
   * - ``FILLER_48_1104``
     - ``sg13g2_fill_1``
     - 550.080
     - 204.120
     - yes
   * - ``FILLER_48_1114``
     - ``sg13g2_fill_8``
     - 554.880
     - 204.120
     - yes
   * - ``FILLER_48_984``
     - ``sg13g2_fill_8``
     - 492.480
     - 204.120
     - no
   * - ``FILLER_49_1095``
     - ``sg13g2_fill_8``
     - 545.760
     - 207.900
     - yes
   * - ``FILLER_49_1103``
     - ``sg13g2_fill_8``
     - 549.600
     - 207.900
     - yes
   * - ``FILLER_49_1111``
     - ``sg13g2_fill_8``
     - 553.440
     - 207.900
     - yes
   * - ``FILLER_49_1119``
     - ``sg13g2_fill_8``
     - 557.280
     - 207.900
     - yes
   * - ``FILLER_49_1127``
     - ``sg13g2_fill_8``
     - 561.120
     - 207.900
     - yes
   * - ``FILLER_51_1145``
     - ``sg13g2_fill_8``
     - 569.760
     - 215.460
     - yes
   * - ``FILLER_51_1153``
     - ``sg13g2_fill_8``
     - 573.600
     - 215.460
     - yes
   * - ``FILLER_51_1161``
     - ``sg13g2_fill_8``
     - 577.440
     - 215.460
     - yes
   * - ``FILLER_51_1169``
     - ``sg13g2_fill_8``
     - 581.280
     - 215.460
     - yes
   * - ``FILLER_51_1177``
     - ``sg13g2_fill_8``
     - 585.120
     - 215.460
     - yes
   * - ``FILLER_51_1185``
     - ``sg13g2_fill_8``
     - 588.960
     - 215.460
     - yes
   * - ``FILLER_51_1193``
     - ``sg13g2_fill_8``
     - 592.800
     - 215.460
     - yes
   * - ``FILLER_51_1201``
     - ``sg13g2_fill_8``
     - 596.640
     - 215.460
     - yes
   * - ``FILLER_51_1209``
     - ``sg13g2_fill_8``
     - 600.480
     - 215.460
     - yes
   * - ``FILLER_51_1217``
     - ``sg13g2_fill_8``
     - 604.320
     - 215.460
     - yes
   * - ``FILLER_51_1225``
     - ``sg13g2_fill_8``
     - 608.160
     - 215.460
     - yes
   * - ``FILLER_51_1233``
     - ``sg13g2_fill_8``
     - 612.000
     - 215.460
     - yes
   * - ``FILLER_51_1241``
     - ``sg13g2_fill_8``
     - 615.840
     - 215.460
     - yes
   * - ``FILLER_51_1249``
     - ``sg13g2_fill_8``
     - 619.680
     - 215.460
     - yes
   * - ``FILLER_52_1054``
     - ``sg13g2_fill_8``
     - 526.080
     - 219.240
     - yes
   * - ``FILLER_52_1062``
     - ``sg13g2_fill_8``
     - 529.920
     - 219.240
     - yes
   * - ``FILLER_52_1085``
     - ``sg13g2_fill_8``
     - 540.960
     - 219.240
     - yes
   * - ``FILLER_52_1093``
     - ``sg13g2_fill_8``
     - 544.800
     - 219.240
     - yes
   * - ``FILLER_52_1101``
     - ``sg13g2_fill_2``
     - 548.640
     - 219.240
     - yes
   * - ``FILLER_52_1103``
     - ``sg13g2_fill_1``
     - 549.600
     - 219.240
     - yes
   * - ``FILLER_52_1118``
     - ``sg13g2_fill_4``
     - 556.800
     - 219.240
     - yes
   * - ``FILLER_53_1100``
     - ``sg13g2_fill_8``
     - 548.160
     - 223.020
     - yes
   * - ``FILLER_53_1108``
     - ``sg13g2_fill_4``
     - 552.000
     - 223.020
     - yes
   * - ``FILLER_53_1112``
     - ``sg13g2_fill_2``
     - 553.920
     - 223.020
     - yes
   * - ``FILLER_54_1069``
     - ``sg13g2_fill_8``
     - 533.280
     - 226.800
     - yes
   * - ``FILLER_54_1077``
     - ``sg13g2_fill_8``
     - 537.120
     - 226.800
     - yes
   * - ``FILLER_54_1085``
     - ``sg13g2_fill_8``
     - 540.960
     - 226.800
     - yes
   * - ``FILLER_54_1093``
     - ``sg13g2_fill_8``
     - 544.800
     - 226.800
     - yes
   * - ``FILLER_54_1101``
     - ``sg13g2_fill_2``
     - 548.640
     - 226.800
     - yes
   * - ``FILLER_55_1064``
     - ``sg13g2_fill_8``
     - 530.880
     - 230.580
     - yes
   * - ``FILLER_55_1072``
     - ``sg13g2_fill_8``
     - 534.720
     - 230.580
     - yes
   * - ``FILLER_55_1080``
     - ``sg13g2_fill_4``
     - 538.560
     - 230.580
     - yes
   * - ``FILLER_55_1084``
     - ``sg13g2_fill_2``
     - 540.480
     - 230.580
     - yes
   * - ``FILLER_55_1116``
     - ``sg13g2_fill_8``
     - 555.840
     - 230.580
     - yes
   * - ``FILLER_56_1069``
     - ``sg13g2_fill_4``
     - 533.280
     - 234.360
     - yes
   * - ``FILLER_56_1073``
     - ``sg13g2_fill_2``
     - 535.200
     - 234.360
     - yes
   * - ``FILLER_56_1095``
     - ``sg13g2_fill_8``
     - 545.760
     - 234.360
     - yes
   * - ``FILLER_56_1110``
     - ``sg13g2_fill_4``
     - 552.960
     - 234.360
     - yes
   * - ``FILLER_56_1118``
     - ``sg13g2_fill_8``
     - 556.800
     - 234.360
     - yes
   * - ``FILLER_56_1126``
     - ``sg13g2_fill_2``
     - 560.640
     - 234.360
     - yes
   * - ``FILLER_58_1004``
     - ``sg13g2_fill_8``
     - 502.080
     - 241.920
     - yes
   * - ``FILLER_58_1012``
     - ``sg13g2_fill_8``
     - 505.920
     - 241.920
     - yes
   * - ``FILLER_58_1081``
     - ``sg13g2_fill_4``
     - 539.040
     - 241.920
     - yes
   * - ``FILLER_58_1085``
     - ``sg13g2_fill_2``
     - 540.960
     - 241.920
     - yes
   * - ``FILLER_58_1087``
     - ``sg13g2_fill_1``
     - 541.920
     - 241.920
     - yes
   * - ``FILLER_58_1096``
     - ``sg13g2_fill_4``
     - 546.240
     - 241.920
     - yes
   * - ``FILLER_58_1100``
     - ``sg13g2_fill_2``
     - 548.160
     - 241.920
     - yes
   * - ``FILLER_58_1115``
     - ``sg13g2_fill_4``
     - 555.360
     - 241.920
     - yes
   * - ``FILLER_58_1119``
     - ``sg13g2_fill_2``
     - 557.280
     - 241.920
     - yes
   * - ``FILLER_59_1069``
     - ``sg13g2_fill_8``
     - 533.280
     - 245.700
     - yes
   * - ``FILLER_59_1077``
     - ``sg13g2_fill_1``
     - 537.120
     - 245.700
     - yes
   * - ``FILLER_59_1108``
     - ``sg13g2_fill_8``
     - 552.000
     - 245.700
     - yes
   * - ``FILLER_59_1116``
     - ``sg13g2_fill_8``
     - 555.840
     - 245.700
     - yes
   * - ``FILLER_60_1023``
     - ``sg13g2_fill_8``
     - 511.200
     - 249.480
     - yes
   * - ``FILLER_60_989``
     - ``sg13g2_fill_8``
     - 494.880
     - 249.480
     - yes
   * - ``FILLER_60_997``
     - ``sg13g2_fill_2``
     - 498.720
     - 249.480
     - yes
   * - ``FILLER_60_999``
     - ``sg13g2_fill_1``
     - 499.680
     - 249.480
     - yes
   * - ``FILLER_61_1014``
     - ``sg13g2_fill_8``
     - 506.880
     - 253.260
     - yes
   * - ``FILLER_61_1022``
     - ``sg13g2_fill_4``
     - 510.720
     - 253.260
     - no
   * - ``FILLER_61_1078``
     - ``sg13g2_fill_8``
     - 537.600
     - 253.260
     - yes
   * - ``FILLER_61_1086``
     - ``sg13g2_fill_8``
     - 541.440
     - 253.260
     - yes
   * - ``FILLER_61_1094``
     - ``sg13g2_fill_8``
     - 545.280
     - 253.260
     - yes
   * - ``FILLER_61_1102``
     - ``sg13g2_fill_8``
     - 549.120
     - 253.260
     - yes
   * - ``FILLER_61_1110``
     - ``sg13g2_fill_8``
     - 552.960
     - 253.260
     - yes
   * - ``FILLER_61_1118``
     - ``sg13g2_fill_8``
     - 556.800
     - 253.260
     - yes
   * - ``FILLER_61_1126``
     - ``sg13g2_fill_2``
     - 560.640
     - 253.260
     - yes
   * - ``FILLER_62_1068``
     - ``sg13g2_fill_8``
     - 532.800
     - 257.040
     - yes
   * - ``FILLER_62_1084``
     - ``sg13g2_fill_8``
     - 540.480
     - 257.040
     - yes
   * - ``FILLER_62_1092``
     - ``sg13g2_fill_1``
     - 544.320
     - 257.040
     - yes
   * - ``FILLER_63_1085``
     - ``sg13g2_fill_8``
     - 540.960
     - 260.820
     - yes
   * - ``FILLER_63_1093``
     - ``sg13g2_fill_2``
     - 544.800
     - 260.820
     - yes
   * - ``FILLER_63_1095``
     - ``sg13g2_fill_1``
     - 545.760
     - 260.820
     - yes
   * - ``FILLER_71_1093``
     - ``sg13g2_fill_8``
     - 544.800
     - 291.060
     - yes
   * - ``FILLER_73_1085``
     - ``sg13g2_fill_8``
     - 540.960
     - 298.620
     - yes
   * - ``FILLER_73_1093``
     - ``sg13g2_fill_8``
     - 544.800
     - 298.620
     - yes
   * - ``FILLER_73_1101``
     - ``sg13g2_fill_4``
     - 548.640
     - 298.620
     - yes
   * - ``FILLER_75_1094``
     - ``sg13g2_fill_8``
     - 545.280
     - 306.180
     - yes

.. list-table::
   :header-rows: 1

   * - fill cell added
     - master
     - x (um)
     - y (um)
   * - ``ECO_FILL_20_1313``
     - ``sg13g2_fill_4``
     - 650.400
     - 98.280
   * - ``ECO_FILL_20_1317``
     - ``sg13g2_fill_2``
     - 652.320
     - 98.280
   * - ``ECO_FILL_20_1323``
     - ``sg13g2_fill_4``
     - 655.200
     - 98.280
   * - ``ECO_FILL_20_1327``
     - ``sg13g2_fill_2``
     - 657.120
     - 98.280
   * - ``ECO_FILL_35_1044``
     - ``sg13g2_fill_4``
     - 521.280
     - 154.980
   * - ``ECO_FILL_35_1048``
     - ``sg13g2_fill_2``
     - 523.200
     - 154.980
   * - ``ECO_FILL_40_1023``
     - ``sg13g2_fill_2``
     - 511.200
     - 173.880
   * - ``ECO_FILL_42_1024``
     - ``sg13g2_fill_4``
     - 511.680
     - 181.440
   * - ``ECO_FILL_42_1031``
     - ``sg13g2_fill_1``
     - 515.040
     - 181.440
   * - ``ECO_FILL_43_1059``
     - ``sg13g2_fill_4``
     - 528.480
     - 185.220
   * - ``ECO_FILL_43_1063``
     - ``sg13g2_fill_1``
     - 530.400
     - 185.220
   * - ``ECO_FILL_43_1069``
     - ``sg13g2_fill_4``
     - 533.280
     - 185.220
   * - ``ECO_FILL_43_1073``
     - ``sg13g2_fill_2``
     - 535.200
     - 185.220
   * - ``ECO_FILL_43_1208``
     - ``sg13g2_fill_2``
     - 600.000
     - 185.220
   * - ``ECO_FILL_45_1017``
     - ``sg13g2_fill_4``
     - 508.320
     - 192.780
   * - ``ECO_FILL_45_1021``
     - ``sg13g2_fill_2``
     - 510.240
     - 192.780
   * - ``ECO_FILL_45_1023``
     - ``sg13g2_fill_1``
     - 511.200
     - 192.780
   * - ``ECO_FILL_45_1027``
     - ``sg13g2_fill_4``
     - 513.120
     - 192.780
   * - ``ECO_FILL_45_1031``
     - ``sg13g2_fill_2``
     - 515.040
     - 192.780
   * - ``ECO_FILL_48_1094``
     - ``sg13g2_fill_4``
     - 545.280
     - 204.120
   * - ``ECO_FILL_48_1098``
     - ``sg13g2_fill_2``
     - 547.200
     - 204.120
   * - ``ECO_FILL_48_1114``
     - ``sg13g2_fill_1``
     - 554.880
     - 204.120
   * - ``ECO_FILL_48_1120``
     - ``sg13g2_fill_2``
     - 557.760
     - 204.120
   * - ``ECO_FILL_49_1095``
     - ``sg13g2_fill_1``
     - 545.760
     - 207.900
   * - ``ECO_FILL_50_1087``
     - ``sg13g2_fill_4``
     - 541.920
     - 211.680
   * - ``ECO_FILL_50_1091``
     - ``sg13g2_fill_2``
     - 543.840
     - 211.680
   * - ``ECO_FILL_51_1250``
     - ``sg13g2_fill_4``
     - 620.160
     - 215.460
   * - ``ECO_FILL_51_1254``
     - ``sg13g2_fill_2``
     - 622.080
     - 215.460
   * - ``ECO_FILL_51_1256``
     - ``sg13g2_fill_1``
     - 623.040
     - 215.460
   * - ``ECO_FILL_52_1054``
     - ``sg13g2_fill_4``
     - 526.080
     - 219.240
   * - ``ECO_FILL_52_1058``
     - ``sg13g2_fill_2``
     - 528.000
     - 219.240
   * - ``ECO_FILL_52_1060``
     - ``sg13g2_fill_1``
     - 528.960
     - 219.240
   * - ``ECO_FILL_52_1066``
     - ``sg13g2_fill_4``
     - 531.840
     - 219.240
   * - ``ECO_FILL_52_1085``
     - ``sg13g2_fill_2``
     - 540.960
     - 219.240
   * - ``ECO_FILL_53_1106``
     - ``sg13g2_fill_1``
     - 551.040
     - 223.020
   * - ``ECO_FILL_53_1113``
     - ``sg13g2_fill_1``
     - 554.400
     - 223.020
   * - ``ECO_FILL_54_1069``
     - ``sg13g2_fill_4``
     - 533.280
     - 226.800
   * - ``ECO_FILL_54_1073``
     - ``sg13g2_fill_2``
     - 535.200
     - 226.800
   * - ``ECO_FILL_54_1075``
     - ``sg13g2_fill_1``
     - 536.160
     - 226.800
   * - ``ECO_FILL_54_1080``
     - ``sg13g2_fill_4``
     - 538.560
     - 226.800
   * - ``ECO_FILL_54_1090``
     - ``sg13g2_fill_1``
     - 543.360
     - 226.800
   * - ``ECO_FILL_54_1102``
     - ``sg13g2_fill_1``
     - 549.120
     - 226.800
   * - ``ECO_FILL_55_1068``
     - ``sg13g2_fill_8``
     - 532.800
     - 230.580
   * - ``ECO_FILL_55_1121``
     - ``sg13g2_fill_2``
     - 558.240
     - 230.580
   * - ``ECO_FILL_55_1123``
     - ``sg13g2_fill_1``
     - 559.200
     - 230.580
   * - ``ECO_FILL_56_1102``
     - ``sg13g2_fill_1``
     - 549.120
     - 234.360
   * - ``ECO_FILL_56_1113``
     - ``sg13g2_fill_1``
     - 554.400
     - 234.360
   * - ``ECO_FILL_58_1004``
     - ``sg13g2_fill_4``
     - 502.080
     - 241.920
   * - ``ECO_FILL_58_1008``
     - ``sg13g2_fill_2``
     - 504.000
     - 241.920
   * - ``ECO_FILL_58_1010``
     - ``sg13g2_fill_1``
     - 504.960
     - 241.920
   * - ``ECO_FILL_58_1017``
     - ``sg13g2_fill_2``
     - 508.320
     - 241.920
   * - ``ECO_FILL_58_1019``
     - ``sg13g2_fill_1``
     - 509.280
     - 241.920
   * - ``ECO_FILL_58_1081``
     - ``sg13g2_fill_1``
     - 539.040
     - 241.920
   * - ``ECO_FILL_58_1105``
     - ``sg13g2_fill_8``
     - 550.560
     - 241.920
   * - ``ECO_FILL_58_1113``
     - ``sg13g2_fill_2``
     - 554.400
     - 241.920
   * - ``ECO_FILL_58_1122``
     - ``sg13g2_fill_8``
     - 558.720
     - 241.920
   * - ``ECO_FILL_58_1130``
     - ``sg13g2_fill_2``
     - 562.560
     - 241.920
   * - ``ECO_FILL_59_1069``
     - ``sg13g2_fill_4``
     - 533.280
     - 245.700
   * - ``ECO_FILL_59_1098``
     - ``sg13g2_fill_4``
     - 547.200
     - 245.700
   * - ``ECO_FILL_59_1102``
     - ``sg13g2_fill_1``
     - 549.120
     - 245.700
   * - ``ECO_FILL_59_1119``
     - ``sg13g2_fill_4``
     - 557.280
     - 245.700
   * - ``ECO_FILL_59_1123``
     - ``sg13g2_fill_1``
     - 559.200
     - 245.700
   * - ``ECO_FILL_60_1029``
     - ``sg13g2_fill_2``
     - 514.080
     - 249.480
   * - ``ECO_FILL_60_1041``
     - ``sg13g2_fill_4``
     - 519.840
     - 249.480
   * - ``ECO_FILL_60_1045``
     - ``sg13g2_fill_2``
     - 521.760
     - 249.480
   * - ``ECO_FILL_60_1069``
     - ``sg13g2_fill_4``
     - 533.280
     - 249.480
   * - ``ECO_FILL_60_1073``
     - ``sg13g2_fill_1``
     - 535.200
     - 249.480
   * - ``ECO_FILL_60_1113``
     - ``sg13g2_fill_4``
     - 554.400
     - 249.480
   * - ``ECO_FILL_60_1117``
     - ``sg13g2_fill_1``
     - 556.320
     - 249.480
   * - ``ECO_FILL_60_989``
     - ``sg13g2_fill_4``
     - 494.880
     - 249.480
   * - ``ECO_FILL_61_1033``
     - ``sg13g2_fill_8``
     - 516.000
     - 253.260
   * - ``ECO_FILL_61_1041``
     - ``sg13g2_fill_4``
     - 519.840
     - 253.260
   * - ``ECO_FILL_61_1045``
     - ``sg13g2_fill_1``
     - 521.760
     - 253.260
   * - ``ECO_FILL_61_1078``
     - ``sg13g2_fill_4``
     - 537.600
     - 253.260
   * - ``ECO_FILL_61_1082``
     - ``sg13g2_fill_2``
     - 539.520
     - 253.260
   * - ``ECO_FILL_61_1084``
     - ``sg13g2_fill_1``
     - 540.480
     - 253.260
   * - ``ECO_FILL_61_1091``
     - ``sg13g2_fill_2``
     - 543.840
     - 253.260
   * - ``ECO_FILL_62_1068``
     - ``sg13g2_fill_2``
     - 532.800
     - 257.040
   * - ``ECO_FILL_62_1070``
     - ``sg13g2_fill_1``
     - 533.760
     - 257.040
   * - ``ECO_FILL_62_1084``
     - ``sg13g2_fill_2``
     - 540.480
     - 257.040
   * - ``ECO_FILL_62_1086``
     - ``sg13g2_fill_1``
     - 541.440
     - 257.040
   * - ``ECO_FILL_63_1085``
     - ``sg13g2_fill_4``
     - 540.960
     - 260.820
   * - ``ECO_FILL_63_1089``
     - ``sg13g2_fill_1``
     - 542.880
     - 260.820
   * - ``ECO_FILL_69_1022``
     - ``sg13g2_fill_4``
     - 510.720
     - 283.500
   * - ``ECO_FILL_71_1093``
     - ``sg13g2_fill_2``
     - 544.800
     - 291.060
   * - ``ECO_FILL_71_1095``
     - ``sg13g2_fill_1``
     - 545.760
     - 291.060
   * - ``ECO_FILL_73_1089``
     - ``sg13g2_fill_8``
     - 542.880
     - 298.620
   * - ``ECO_FILL_73_1097``
     - ``sg13g2_fill_2``
     - 546.720
     - 298.620
   * - ``ECO_FILL_73_1099``
     - ``sg13g2_fill_1``
     - 547.680
     - 298.620
   * - ``ECO_FILL_75_1094``
     - ``sg13g2_fill_2``
     - 545.280
     - 306.180
   * - ``ECO_FILL_89_1083``
     - ``sg13g2_fill_4``
     - 540.000
     - 359.100
   * - ``ECO_FILL_89_1087``
     - ``sg13g2_fill_2``
     - 541.920
     - 359.100
   * - ``ECO_FILL_89_1114``
     - ``sg13g2_fill_4``
     - 554.880
     - 359.100
   * - ``ECO_FILL_89_1118``
     - ``sg13g2_fill_2``
     - 556.800
     - 359.100
   * - ``ECO_FILL_A_48_984``
     - ``sg13g2_fill_2``
     - 492.480
     - 204.120
   * - ``ECO_FILL_A_48_986``
     - ``sg13g2_fill_1``
     - 493.440
     - 204.120
   * - ``ECO_FILL_A_48_991``
     - ``sg13g2_fill_1``
     - 495.840
     - 204.120
   * - ``ECO_FILL_A_61_1024``
     - ``sg13g2_fill_2``
     - 511.680
     - 253.260

Route comparison
----------------

For each net in both layouts, the wiring of the NETS section (its ROUTED and NEW statements) is
compared as text with its white space normalized. The flow routes again only the change's nets, so
any other net whose wiring changed is listed here.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - nets
     - count
   * - nets in both layouts
     - 39863
   * - wiring unchanged
     - 39779
   * - wiring changed, routed again by the records
     - 57
   * - wiring unchanged, though routed again by the records
     - 0
   * - **wiring changed outside the change**
     - **27**
   * - connections changed outside the change
     - 0
   * - supply nets of SPECIALNETS that differ
     - 0

27 nets outside the change have changed wiring, although the flow routes
only the change's nets again.

23 of the 27 have every changed wiring point within 15 um of a cell that
the ECO added. Their connections are unchanged: the detailed router, routing the change's nets
next to them, took up and routed again neighbouring wires in the same area to clear its own
rule violations. The router gives no way to hold them.

The table gives each net's wiring statements that only the base or only the final layout has,
and the box around the points of these statements.

.. list-table::
   :header-rows: 1

   * - net
     - use
     - connections
     - connections changed
     - statements gone
     - statements new
     - changed wiring within (um)
   * - ``_00005_``
     - signal
     - 4
     - no
     - 3
     - 7
     - (570.245, 176.350) to (578.885, 192.730)
   * - ``_00733_``
     - signal
     - 6
     - no
     - 3
     - 5
     - (505.925, 250.270) to (510.725, 257.830)
   * - ``_00740_``
     - signal
     - 4
     - no
     - 3
     - 7
     - (551.525, 229.320) to (553.445, 232.675)
   * - ``_00743_``
     - signal
     - 4
     - no
     - 3
     - 7
     - (544.325, 227.590) to (556.325, 236.045)
   * - ``_00860_``
     - signal
     - 4
     - no
     - 3
     - 5
     - (536.165, 220.030) to (552.485, 225.910)
   * - ``_00867_``
     - signal
     - 2
     - no
     - 2
     - 10
     - (552.485, 214.990) to (557.285, 223.810)
   * - ``_00869_``
     - signal
     - 3
     - no
     - 2
     - 7
     - (537.125, 201.550) to (550.565, 215.830)
   * - ``_00997_``
     - signal
     - 3
     - no
     - 3
     - 5
     - (536.165, 243.970) to (541.925, 247.750)
   * - ``_01041_``
     - signal
     - 2
     - no
     - 4
     - 7
     - (538.085, 218.350) to (542.405, 220.870)
   * - ``_01044_``
     - signal
     - 2
     - no
     - 1
     - 7
     - (532.325, 228.430) to (533.285, 237.670)
   * - ``_01074_``
     - signal
     - 2
     - no
     - 1
     - 5
     - (493.925, 152.830) to (494.405, 227.590)
   * - ``_01098_``
     - signal
     - 2
     - no
     - 5
     - 19
     - (545.285, 199.450) to (558.725, 257.830)
   * - ``_02113_``
     - signal
     - 9
     - no
     - 2
     - 12
     - (538.565, 213.730) to (541.445, 235.150)
   * - ``_02115_``
     - signal
     - 7
     - no
     - 2
     - 4
     - (551.045, 206.215) to (552.005, 213.730)
   * - ``_02125_``
     - signal
     - 2
     - no
     - 3
     - 7
     - (559.685, 234.310) to (567.365, 240.190)
   * - ``_02136_``
     - signal
     - 2
     - no
     - 3
     - 5
     - (551.525, 214.055) to (557.765, 220.870)
   * - ``_02137_``
     - signal
     - 2
     - no
     - 1
     - 9
     - (508.805, 221.710) to (509.285, 268.330)
   * - ``_02145_``
     - signal
     - 2
     - no
     - 3
     - 5
     - (541.925, 218.350) to (549.605, 223.390)
   * - ``_02146_``
     - signal
     - 2
     - no
     - 4
     - 8
     - (508.805, 225.490) to (542.405, 307.810)
   * - ``_21414_``
     - signal
     - 2
     - no
     - 3
     - 7
     - (526.565, 244.810) to (537.125, 251.110)
   * - ``clknet_leaf_1__00600_``
     - clock
     - 7
     - no
     - 6
     - 4
     - (575.935, 199.030) to (587.525, 220.870)
   * - ``net2791``
     - signal
     - 4
     - no
     - 3
     - 5
     - (541.925, 257.830) to (546.725, 266.230)
   * - ``net2793``
     - signal
     - 9
     - no
     - 4
     - 8
     - (510.245, 172.150) to (518.405, 179.710)
   * - ``net2806``
     - signal
     - 7
     - no
     - 6
     - 8
     - (494.885, 249.010) to (538.565, 282.190)
   * - ``net41``
     - signal
     - 5
     - no
     - 1
     - 5
     - (557.285, 196.510) to (557.765, 212.470)
   * - ``u_cfg_bridge.request``
     - signal
     - 7
     - no
     - 7
     - 13
     - (497.285, 248.170) to (509.285, 269.590)
   * - ``u_cfg_regs.u_status_sync.stable[2]``
     - signal
     - 3
     - no
     - 1
     - 5
     - (540.005, 225.070) to (540.485, 244.810)

Records against the layouts
---------------------------

Every record agrees with the two DEFs: the removed cells and nets are gone, the added ones and
the new pin are where the records put them, and no other cell, net or port came or went.
