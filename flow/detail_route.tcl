# Detailed route

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(IN)/$::env(DESIGN).odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_route_resources

# Route globally again, stopping on any overflow
# The route is the global route stage's own, in the router's own net order, and the detailed route follows
# its guides.
set congestion_report $::env(OUT)/congestion.rpt
set overflow [route_globally $congestion_report $::env(OUT)/$::env(DESIGN).guide]
if {$overflow > 0} {
  error "the global route leaves $overflow gcell edges short of tracks, see $congestion_report"
}

# Stop unless setup is nearly met on the global routes
# Detailed routing takes most of the flow's time, so a layout that misses by more than 0.1 ns goes back to
# placement or the clock tree first.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "detailed route: worst setup slack %.3f ns on the global routes" $setup_slack]
if {$setup_slack < -0.1} {
  error "setup misses by [format %.3f [expr {-$setup_slack}]] ns before detailed routing"
}

# Repair antennas on the global routes
# The margin keeps each repaired net 30% under the kit's ratios, so the detailed route's own detours do not
# break them again.
repair_antennas sg13g2_antennanp -ratio_margin 30
puts "detailed route: [check_antennas] antenna violations on the global routes"

# Fill the rows
# Plain fill cells only, since the kit's decap cells break its Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail on Metal2 to Metal5, with Metal1 for pin access
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Check antennas after the route
puts "detailed route: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"

check_spares "detailed route"
write_db $::env(OUT)/$::env(DESIGN).odb
write_def $::env(OUT)/$::env(DESIGN).def
write_verilog $::env(OUT)/$::env(DESIGN).v
