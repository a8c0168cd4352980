# Stand-alone constraints of one mode

source flow/handoff_libraries.tcl
set mode $::env(MODE)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Read the final layout at all three corners with their parasitics
# The port budgets count from the register nearest the mean clock arrival at every corner loaded, so one
# file serves all three.
read_layout_libraries
read_timing_libraries $corners
read_db $::env(FINAL_DB)
foreach corner $corners {
  read_corner_parasitics $corner $::env(SPEF_DIR)/$corner.spef
}

# Read the mode's constraints with the tree built, as sign-off does
set ::clock_tree_built 1
read_checked_sdc constraints/$::env(DESIGN)_$mode.sdc
set_propagated_clock [all_clocks]

# Write them as plain commands on the flat design
write_sdc -map_hpins -digits 6 $::env(OUT)/$::env(DESIGN)_$mode.sdc
puts "sdc: wrote $::env(OUT)/$::env(DESIGN)_$mode.sdc"
