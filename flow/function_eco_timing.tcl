# Timing repair of a functional ECO's new paths on the routed layout
#
# As the timing ECO stage (flow/eco.tcl) repairs the whole layout, this stage repairs only what the
# functional ECO changed: its cells and the nets whose connections it changed. Every other cell and net is
# held with set_dont_touch, so the repair can only size the new cells and buffer the changed nets. Timing is
# read from the routed layout's extraction, scaled per corner as sign-off scales it.
#
# Inputs: IN (the routed database and its scope.txt: the ECO's cells and nets), OUT, FILL_PREFIX.

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(IN)/rana_dms.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources
set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The functional ECO's cells and nets
set scope_cells {}
set scope_nets {}
set in [open $::env(IN)/scope.txt]
foreach line [split [read $in] "\n"] {
  lassign [split $line "\t"] kind name
  if {$kind eq "cell"} { dict set scope_cells $name 1 }
  if {$kind eq "net"} { dict set scope_nets $name 1 }
}
close $in
if {[dict size $scope_cells] == 0} { error "$::env(IN)/scope.txt names no cells" }

# Note where each cell stands and what it is, and each net's connections
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
proc net_states {block} {
  set states {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Time the routed layout from its extraction at each corner, as the timing ECO stage does
set capacitance_scale {slow 1.12 fast 0.88}
proc time_extracted {rules spef when} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  foreach corner $::env(CORNERS) {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    if {$scaled eq $text} {
      error "$spef has no capacitance unit of 1 PF to scale"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set out [open $corner_spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $corner_spef
    puts [format "function eco timing: %s, %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
      $when $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
time_extracted $rules $::env(OUT)/rana_dms.spef before
read_constraints $::env(FLOW_SDC)
puts [format "function eco timing: constraints read again, worst hold slack %.3f ns at the fast corner" \
  [sta::worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out the fill, which comes back under its own names after the route wherever no new cell took its place
set fill_before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set cells_before [cell_states $block]
set nets_before [net_states $block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental

# Hold everything outside the ECO
set held_cells [get_cells [lmap inst [$block getInsts] {
  if {[dict exists $scope_cells [$inst getName]]} continue
  $inst getName
}]]
set held_nets [get_nets [lmap net [$block getNets] {
  if {[$net isSpecial] || [dict exists $scope_nets [$net getName]]} continue
  $net getName
}]]
set_dont_touch $held_cells
set_dont_touch $held_nets

# Repair slew, load and fan-out, size for setup, then repair hold, with the timing ECO stage's targets
repair_design
repair_timing -setup -setup_margin 0.55 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set hold_target [expr {0.05 + 0.015}]
set memory_allowance 0.015
set memory_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold [expr {0.05 + $memory_allowance}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_target {*}$::env(HOLD_REPAIR_OPTIONS)
set_clock_uncertainty -hold 0.05 $memory_clock_pins
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# Legalize what the repair added, with every other cell locked
set cells_after [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route again the nets whose connections changed or whose cells moved or changed
set cells_after [cell_states $block]
set nets_after [net_states $block]
set torn {}
set record [open $::env(OUT)/edits.txt w]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] ne $state} {
      puts $record "resized\t$name\t[lindex [dict get $cells_before $name] 2]\t[lindex $state 2]"
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set torn [$net getName] 1 }
      }
    }
  } else {
    puts $record "added\t$name\t[lindex $state 2]\t[expr {[lindex $state 0] / 1000.0}]\t[expr {[lindex $state 1] / 1000.0}]"
    dict set scope_cells $name 1
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set torn $name 1 }
}
foreach name [dict keys $nets_after] {
  if {![dict exists $nets_before $name]} { dict set scope_nets $name 1 }
}
foreach name [dict keys $torn] {
  set net [$block findNet $name]
  if {![dict exists $scope_nets $name]} {
    error "the repair changed the net $name, which lies outside the ECO"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $record "rerouted\t$name"
}
close $record
puts "function eco timing: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, [dict size $torn] nets routed again"
global_route -end_incremental
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "the updated global routes overflow at [$markers getMarkerCount] places"
}
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "function eco timing: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"

# Bring back each fill cell that no new cell overlaps, and fill the rest of the gaps
set boxes {}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} continue
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed 0
dict for {name state} $fill_before {
  lassign $state master x y orient
  set cell_master [$db findMaster $master]
  set x1 [expr {$x + [$cell_master getWidth]}]
  set y1 [expr {$y + [$cell_master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set overlap 1; break }
  }
  if {$overlap} {
    incr fill_removed
    continue
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix $::env(FILL_PREFIX) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "function eco timing: $fill_removed fill cells taken out"

# Write the scope for the next pass, and the layout before extraction, which drops the router's patches
set out [open $::env(OUT)/scope.txt w]
foreach name [lsort [dict keys $scope_cells]] { puts $out "cell\t$name" }
foreach name [lsort [dict keys $scope_nets]] { puts $out "net\t$name" }
close $out
write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
write_verilog $::env(OUT)/rana_dms.v

time_extracted $rules $::env(OUT)/rana_dms.spef after
