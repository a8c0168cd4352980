# Functional mode, full resolution

# Pixel clock at 118 MHz and the configuration clock at 50 MHz
set pixel_period 8.474
set config_period 20.0
set crossing_bound $pixel_period
source constraints/rana_dms_clocks.sdc

# Hold the test controls low
# In functional operation the chip holds scan_en and scan_mode low, so shift paths and the reset bypass
# are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/rana_dms_ports.sdc
source constraints/rana_dms_crossings.sdc
