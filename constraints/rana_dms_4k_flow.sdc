# Layout constraints

# Time the functional clocks with the test controls free
# With scan_en and scan_mode under no case analysis, repair sees the functional paths and the shift paths
# together. The sign-off modes then hold each control by case analysis.
# Pixel clock at 118 MHz, as in the functional modes
set pixel_period 8.474
set config_period 20.0
set crossing_bound $pixel_period
source constraints/rana_dms_clocks.sdc
source constraints/rana_dms_ports.sdc
source constraints/rana_dms_crossings.sdc
