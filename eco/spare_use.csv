function,cell,group,kind,clock,what
busy_last,spare_cfg_bridge_flop0,cfg_bridge,flop,ungated,"STATUS.busy as read, one clk_cfg cycle late"
idle,spare_cfg_bridge_flop1,cfg_bridge,flop,ungated,"STATUS.idle, bit 8: set on a fall of busy while configured, cleared by a STATUS write with bit 8"
idle_enable,spare_cfg_regs_flop1,cfg_regs,flop,irq_enable,"IRQ_ENABLE.idle, bit 8, written with the other enables"
fall,spare_cfg_bridge_nand0,cfg_bridge,gate,,"NAND of busy_last and configured as read"
idle_next,spare_cfg_bridge_o21ai,cfg_bridge,gate,,"idle's next state: a fall while configured, or idle held unless cleared"
idle_hold,spare_cfg_regs_o21ai,cfg_regs,gate,,"low while idle is held: idle and not cleared"
clear_access,spare_cfg_regs_nand0,cfg_regs,gate,,"NAND of the two terms of a finished, not failed STATUS access that the clear of bit 7 uses"
clear_data,spare_cfg_regs_nand1,cfg_regs,gate,,"NAND of cfg_we and cfg_wdata[8]"
read_select,spare_cfg_regs_a21oi,cfg_regs,gate,,"a local read that returns bit 8 of STATUS or IRQ_ENABLE as 1"
read_status,spare_pix_grid_c1r0_nand0,pix_grid_c1r0,gate,,"NAND of the STATUS address decode and idle"
read_enable,spare_pix_grid_c1r0_nand1,pix_grid_c1r0,gate,,"NAND of the IRQ_ENABLE address decode and the idle enable"
read_or,spare_pix_grid_c1r0_nor0,pix_grid_c1r0,gate,,"NOR of the old read data bit 8 and the new term"
read_bit8,spare_pix_grid_c1r0_inv0,pix_grid_c1r0,gate,,"read data bit 8 into cfg_rdata[8]'s flop"
irq_term,spare_pix_grid_c1r0_a21oi,pix_grid_c1r0,gate,,"NOR of the four old enabled causes and idle AND its enable"
irq_next,spare_pix_grid_c1r0_inv1,pix_grid_c1r0,gate,,"cfg_irq's next state, the OR of five enabled causes"
