# Port budgets of the engine

# Drive every input, clocks included, from the neighbours' port buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
# The RGB output crosses a channel to color correction, so it carries twice the load of the others.
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count budgets from the mean clock arrival
# The neighbours balance their trees to this block's, so every port delay refers to the register nearest
# the mean insertion delay once the tree is built.
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set config_clock [at_mean_arrival clk_cfg]

# Pixel input from the sensor interface
set_input_delay {*}$pixel_clock -max 3.4 [get_ports s_axis_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports s_axis_*]

# RGB output to color correction
set_output_delay {*}$pixel_clock -max 4.2 [get_ports m_axis_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports m_axis_*]

# Register port
set_input_delay {*}$config_clock -max 9.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$config_clock -max 9.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]

# Test interface at 40% of the period of each chain's clock
# Chains 0 to 6 shift on the pixel clock and chain 7 on the configuration clock. The scan enable and the
# test mode are timed against the pixel clock, which holds most of the flops.
set pixel_test_delay [expr {0.4 * $pixel_period}]
set config_test_delay [expr {0.4 * $config_period}]
set pixel_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max $pixel_test_delay $pixel_test_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_test_inputs
set_output_delay {*}$pixel_clock -max $pixel_test_delay $pixel_test_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_test_outputs
set_input_delay {*}$config_clock -max $config_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max $config_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {scan_out[7]}]
