# Crossings and asynchronous inputs of the engine

# Bound the register bridge and the status synchronizers
# The two clocks are asynchronous. Each crossing is held to one pixel period of wire and logic, not counting
# the trees, so a synchronizer's first stage gets its full settling time. Hold between unrelated clocks has
# no meaning. The bound is the level's functional pixel period, which each mode's file sets as
# crossing_bound (7.692 ns in rana_dms's 130 MHz grade, 8.474 ns in rana_dms_4k), in every mode: a
# crossing's wires do not change with the mode, and the bound that holds at the pixel clock's own period
# holds in scan shift too.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_cfg]

# Bound the reset inputs
# Both resets are asynchronous to every clock and enter through reset synchronizers, so they get the same
# bound as a crossing and no hold check. The zero input delay only gives the bound a start.
set_input_delay -clock clk_pix 0.0 [get_ports rst_pix_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_pix_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_cfg_n}]
