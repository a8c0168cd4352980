# Worst slack of a mode's constraints

source flow/handoff_libraries.tcl
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
read_layout_libraries
read_timing_libraries $corners
read_db $::env(FINAL_DB)
foreach corner $corners {
  read_corner_parasitics $corner $::env(SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints
puts [format "sdc check: %s setup %.4f hold %.4f endpoints %d" $::env(SDC) [sta::worst_slack -max] \
  [sta::worst_slack -min] [llength [sta::endpoints]]]
