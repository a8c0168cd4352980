# Functional mode, binned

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

# Hold the frame timer in binned mode
# The active binned-mode setting changes only between frames, so within this mode it is constant and the
# full-resolution paths that it selects against are not timed.
set_case_analysis 1 [get_pins {u_core.u_frame_timer.active_binned$*/Q}]

# Close the cluster-tap clock gates of both lanes
# In binned mode the cluster sites are remapped to normal sites, so the cluster-tap registers never load and
# their gates stay closed. The layout clones each gate once per group of its registers; a clone, named after
# its gate with _clone and a number, takes the gate's enable, so the pattern holds the clones too.
set_case_analysis 0 [get_pins {*.u_cluster_gate.u_gate*/GATE}]

source constraints/rana_dms_ports.sdc
source constraints/rana_dms_crossings.sdc
