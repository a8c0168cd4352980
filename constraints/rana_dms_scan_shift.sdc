# Scan shift at 25 MHz

set pixel_period 40.0
set config_period 40.0
set crossing_bound 7.692
source constraints/rana_dms_clocks.sdc

# Hold the test controls high
# Shift runs with every flop on its scan input and the reset synchronizers held released, so only the
# chains, the ports and the bypassed resets are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/rana_dms_ports.sdc
source constraints/rana_dms_crossings.sdc
