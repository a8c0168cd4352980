# Clocks of the engine

# Pixel clock, at the mode's pixel_period
create_clock -name clk_pix -period $pixel_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Configuration clock, at the mode's config_period
create_clock -name clk_cfg -period $config_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
