# ECO on the routed layout

source flow/setup.tcl
set ::clock_tree_built 1
set design $::env(DESIGN)
read_stage $::env(IN)/$design.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources

set block [ord::get_db_block]

# Note where each cell stands and what it is
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Time the routed layout on its extraction
source flow/extraction.tcl
time_extracted $::env(OUT)/$design.spef before

# Choose the port budgets' reference register again, now on extracted wires
# The budgets count from the register nearest the mean clock arrival, which moves once the wires are in.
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

# Size the clock trees' drivers whose pins pass the slew aim on the extraction, before any hold repair
# The tree is built on global routes, and a few nets that run beside a macro edge come out slower once
# detail-routed and extracted. They are mended here so that hold is repaired on the final tree.
source flow/clock_slew.tcl
report_clock_slew "extracted, before the ECO"
mend_clock_slew $clock_slew_aim "extracted"

# Repair slew, load and fan-out
repair_design

# Buffer the slow nets on the input ports' worst paths
# The hand-off model's setup arc of an input port read up to 14 ps tighter than the flat layout where the
# port's worst path ran through a net of about 0.9 ns slew at the slow corner, against the model check's 10 ps.
# Each net over the limit on one of a port's four worst setup paths gets a buffer at its driver.
set port_slew_limit 0.5
proc port_slew_nets {limit} {
  set nets {}
  foreach port [all_inputs] {
    if {[string match clk_* [get_full_name $port]]} continue
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
          puts [format "eco: %s from %s, slew %.3f ns, is held against changes and left" \
            [get_full_name $net] [get_full_name $port] [get_property $pin slew_max]]
          continue
        }
        dict set nets [get_full_name $net] [list $net [get_full_name $port] [get_property $pin slew_max]]
      }
    }
  }
  return $nets
}
set port_nets [port_slew_nets $port_slew_limit]
dict for {name entry} $port_nets {
  lassign $entry net port slew
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} { error "eco: $name on the path from $port has no cell driver" }
  lassign [[$driver getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name port_slew
  puts [format "eco: buffered %s from %s, slew %.3f ns" $name $port $slew]
}
puts "eco: [dict size $port_nets] nets over $port_slew_limit ns on the input ports' worst paths buffered"

# Size up cells on the paths under 0.55 ns of setup slack
# Only sizing is allowed, so the routes change little. A wider margin takes on so many paths that the
# updated global routes overflow.
repair_timing -setup -setup_margin 0.55 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Repair hold at both corners, 15 ps past the target of 50 ps
# The nets that the repair changes are timed on estimated wires until the next pass routes and extracts them.
set hold_target [expr {0.05 + 0.015}]
repair_timing -hold -hold_margin $hold_target {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose

# Tear up the wires of every net whose cells are new, moved or resized, and route them again
# The global route then routes these nets again, and the detailed route leaves the other wires as they are.
proc route_changes {block before} {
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
}

# Write the database, the layout and the netlist, and time them on their extraction
proc write_layout {block design when} {
  check_spares "ECO"
  write_db $::env(OUT)/$design.odb
  write_def $::env(OUT)/$design.def
  write_verilog $::env(OUT)/$design.v
  time_extracted $::env(OUT)/$design.spef $when
}
route_changes $block $before
write_layout $block $design after

# Read every clock tree pin again on the hold repair's routes, and mend while one is over the aim
# A round sizes or moves the drivers, repairs hold again on the changed tree, routes the changed nets and
# extracts the layout again. Two rounds at most; a pin still over the bound then stops the stage.
for {set round 1} {$round <= 2 && [llength [clock_slew_over $clock_slew_aim]]} {incr round} {
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  mend_clock_slew $clock_slew_aim "round $round on the ECO's routes"
  repair_timing -hold -hold_margin $hold_target {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  check_placement -verbose
  route_changes $block $before
  write_layout $block $design "after slew round $round"
}
if {[report_clock_slew "extracted, after the ECO"] > 0} {
  error "clock tree pins over [expr {$clock_slew_bound * 1000}] ps at the slow corner after the ECO"
}
