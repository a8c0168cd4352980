# ECO of rana_dms on the routed layout

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(IN)/rana_dms.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Note where each cell stands and what it is
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

source flow/extraction.tcl
time_extracted $rules $::env(OUT)/rana_dms.spef before

# Choose the port budgets' reference register again, now on extracted wires
# The budgets count from the register nearest the mean clock arrival. Chosen when the constraints were
# first read, without wires, it hid hold misses of up to 15 ps on the pixel inputs that sign-off found.
read_constraints $::env(FLOW_SDC)
puts [format "eco: constraints read again, worst hold slack %.3f ns at the fast corner" [sta::worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out the fill and open the routes to edits
remove_fillers
set before [cell_states $block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental

# Repair slew, load and fan-out, then hold at both corners
# Sign-off must see at least 50 ps of hold slack. On the release 1.0 layout, with both extractions scaled to
# the fast corner, sign-off read ends under 0.12 ns up to 15 ps worse than this one, and the memories' pins
# up to 26 ps worse. The repair therefore aims 15 ps past the target at every end, and the memories' pins
# get 15 ps more as extra hold uncertainty on their clock pins.
repair_design

# Size up cells on the paths under 0.55 ns of setup slack
# Sign-off must see at least 0.5 ns in the functional modes. Only sizing is allowed, so the routes change
# little; at 0.65 ns the repair took on so many paths that the updated global routes overflowed.
repair_timing -setup -setup_margin 0.55 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set hold_target [expr {0.05 + 0.015}]
set memory_allowance 0.015
set memory_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold [expr {0.05 + $memory_allowance}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_target {*}$::env(HOLD_REPAIR_OPTIONS)
set_clock_uncertainty -hold 0.05 $memory_clock_pins
detailed_placement
check_placement -verbose

# Tear up the wires of every net whose cells are new, moved or resized
# The global route then routes these nets again, and the detailed route leaves the other wires as they are.
set after [cell_states $block]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# Stop on any overflow of the updated global routes
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "the updated global routes overflow at [$markers getMarkerCount] places"
}

# Route the torn nets, repair antennas on them and fill the rows again
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "eco: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Write before extraction, which drops the router's patches
check_spares "ECO"
write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
write_verilog $::env(OUT)/rana_dms.v

time_extracted $rules $::env(OUT)/rana_dms.spef after
