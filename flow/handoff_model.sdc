# Constraints of the block's timing model

# Clock periods of the level, which make takes from its design description
set pixel_period $::env(PIXEL_PERIOD)
set config_period 20.0
set crossing_bound $pixel_period
source constraints/rana_dms_clocks.sdc

# Leave the test controls free
# The model then holds the functional and the shift paths together, so scan_en, scan_mode and scan_in get
# their arcs, and each functional arc is the worse of the two modes.

# Load the outputs as the port budgets do
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# Derate for on-chip variation, as sign-off does
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Leave out the drivers
# The model's tables take the slew at each port, so a driving cell here would count the neighbour's buffer
# twice. Port delays are left out too, since the arcs count from the ports.

source constraints/rana_dms_crossings.sdc
