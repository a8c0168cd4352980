# Constraints of the timing model comparison

# Clocks at the level's functional periods
create_clock -name clk_pix -period $::env(PIXEL_PERIOD) [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
set_propagated_clock [all_clocks]

# Time each port against each clock alone
# Paths between the clocks are crossings, bounded inside the block and absent from the model's arcs.
set_clock_groups -asynchronous -group clk_pix -group clk_cfg

# Give every input the slew of the neighbours' port buffer and every output its load
set data_inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_full_name $port]]} { lappend data_inputs [get_full_name $port] }
}
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# Start every input and end every output at each clock's port edge
foreach clock {clk_pix clk_cfg} {
  set_input_delay -clock $clock -add_delay 0.0 [get_ports $data_inputs]
  set_output_delay -clock $clock -add_delay 0.0 [all_outputs]
}

# Leave the resets without a hold check, as the model does
set_false_path -hold -from [get_ports {rst_pix_n rst_cfg_n}]

# Derate cell and net delays as sign-off does
# The model's setup and hold arcs already hold these derates, since they were written with them. Its
# clock-to-output arcs are nominal, and the derates apply to them here as to any cell delay.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
