# Sizing of the clock trees' drivers to their loads, on the routed layout

# The clock stage sizes the pixel clock's drivers on global-route estimates, to the level's slew plan with a
# margin for wires that come out slower once extracted; many of them come out faster. The configuration
# clock runs at 50 MHz, yet its tree is sized as the pixel clock's: the clock stage drives the ungated
# registers from the trunk's 16-drive buffer, and the tree builder gives the spokes 16-drive buffers and
# leaves of two to seven flops 8-drive ones. This stage gives each buffer and inverter of both trees the
# smallest drive of its kind with which, on the routed wires as extracted at the slow corner, the pins that
# the cell's size reaches stay within the tree's slew aim and no sink below the cell is clocked later than
# the tree's latest sink before the sizing. The insertion delay therefore does not grow at the sizing. A
# smaller cell delays only the sinks below it, toward the latest one, and its lighter input load quickens the
# branches beside it by a few picoseconds. Only the cells' masters change, and the nets that reach their pins
# are routed again. The clock gates come in one size and the delay cells are the balance, so both stay as
# they are. The ECO that follows repairs hold on the sized trees.

source flow/setup.tcl
set ::clock_tree_built 1
set design $::env(DESIGN)
read_stage $::env(IN)/$design.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources

set block [ord::get_db_block]
source flow/extraction.tcl
source flow/clock_slew.tcl
source $::env(LEVEL_DIR)/clock_plan.tcl

# Slew aim of each tree at the slow corner
# The pixel clock's tree keeps the level's slew plan, which the clock stage sized it for. The registers'
# clock pins are held to 150 ps at the typical corner, and every pin of the trees to 200 ps at the slow one;
# an aim of 150 ps at the slow corner for the configuration clock's tree meets the first at every corner.
set sizing_aims [list clk_cfg 0.15 clk_pix $clock_slew_plan]

# Sizes of each kind, smallest first
set sizing_steps {
  buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  inverter {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# A clock's tree: every buffer, inverter, delay cell and clock gate reached from its port, each as
# {inst output_net depth}, and its sinks, the flop and memory clock pins that the tree reaches
proc port_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port has no net"
  }
  set level [list [$bterm getNet]]
  set found {}
  set seen {}
  for {set depth 1} {[llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_cell_kind [[$inst getMaster] getName]] eq "" || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [list $inst [$output getNet] $depth]
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
  if {[llength $found] == 0} {
    error "no cell of $port's tree found"
  }
  return $found
}

# Sinks on a net: the clock pins of the cells that are not cells of the trees
proc net_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_cell_kind [[$inst getMaster] getName]] ne ""} continue
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Sinks below each cell of a tree, as a dict from the cell's name, filled from the deepest cells up
proc sinks_below {tree} {
  set below {}
  foreach item [lsort -integer -decreasing -index 2 $tree] {
    lassign $item inst net
    set pins [net_sinks $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $below $name]} { lappend pins {*}[dict get $below $name] }
    }
    dict set below [$inst getName] $pins
  }
  return $below
}

# Latest and earliest arrival over sink pins at the slow corner, each the earlier of the rising and falling
# edges' late arrivals, as the own clock check reads them
proc sink_spread {pins} {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "clock sizing: arrival at [get_full_name $pin] not understood: $rise, $fall"
    }
    set arrival [expr {min($rise, $fall)}]
    if {abs($arrival) > 1e6} {
      error "clock sizing: no clock arrives at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  list $earliest $latest
}

# Worst pin of a tree at the slow corner, as {slew inst}
proc tree_worst {tree} {
  set worst 0.0
  set worst_name ""
  foreach item $tree {
    lassign $item inst net
    set slew [net_worst_slew $net]
    if {$slew > $worst} {
      set worst $slew
      set worst_name [$inst getName]
    }
  }
  return [list $worst $worst_name]
}

# The nets whose slews a cell's size reaches: its input net, whose load it is, its output net, and the output
# nets of the tree cells that it drives, whose input edge it gives
proc reached_nets {inst net} {
  set nets [list [lindex [clock_parent $inst] 0] $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [clock_cell_kind [[[$iterm getInst] getMaster] getName]] eq ""} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $nets
}

proc nets_worst {nets} {
  set worst 0.0
  foreach net $nets { set worst [expr {max($worst, [net_worst_slew $net])}] }
  return $worst
}

# Cells of a tree by master, and the input capacitance of its buffers and inverters
proc tree_summary {tree} {
  set counts {}
  set capacitance 0.0
  foreach item $tree {
    lassign $item inst
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {[clock_cell_kind $master] in {buffer inverter}} {
      set capacitance [expr {$capacitance + [pin_capacitance $master]}]
    }
  }
  return [format "%s; %.1f fF of buffer and inverter input capacitance" \
    [join [lmap {master count} [lsort -stride 2 $counts] { format "%s %d" [string map {sg13g2_ ""} $master] $count }] ", "] \
    [expr {$capacitance * 1000}]]
}

# Log a tree's slew, insertion delay and skew at the slow corner
proc report_tree {port tree sinks when} {
  lassign [tree_worst $tree] worst worst_name
  lassign [sink_spread $sinks] earliest latest
  puts [format "clock sizing: %s, %s: %d cells, %d sinks, worst pin %.1f ps (net of %s), sinks clocked at %.3f to %.3f ns, skew %.3f ns; %s" \
    $port $when [llength $tree] [llength $sinks] [expr {$worst * 1000}] $worst_name $earliest $latest \
    [expr {$latest - $earliest}] [tree_summary $tree]]
  return $worst
}

# Take out the fill and open the routes to edits
remove_fillers
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental

# Time the routed layout on its extraction
time_extracted $::env(OUT)/$design.spef "before the sizing"

# Size each tree's cells, leaves first, so that each driver is sized on its loads' final input pins
# A cell takes the smallest drive of its kind, up to its present one, with which the nets that its size
# reaches stay within the tree's aim, or within their slew before the sizing where that is higher, and the
# latest sink below it within the tree's latest sink before the sizing. Cells are taken in order of depth
# and name, so the result does not depend on the order in which the database lists them.
set sized {}
set trees {}
foreach {port aim} $sizing_aims {
  set tree [port_tree $port]
  set below [sinks_below $tree]
  set sinks [net_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
  foreach item $tree {
    if {[lindex $item 2] == 1} { lappend sinks {*}[dict get $below [[lindex $item 0] getName]] }
  }
  dict set trees $port [list $tree $sinks]
  report_tree $port $tree $sinks "before the sizing"
  set latest_before [lindex [sink_spread $sinks] 1]
  set ordered [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap item $tree {
    lassign $item inst net depth
    list [$inst getName] $depth $inst $net
  }]]]
  set count 0
  foreach item $ordered {
    lassign $item name depth inst net
    set master [[$inst getMaster] getName]
    set kind [clock_cell_kind $master]
    if {$kind ni {buffer inverter}} continue
    set steps [dict get $sizing_steps $kind]
    set present [lsearch -exact $steps $master]
    if {$present < 0} {
      error "clock sizing: $name is a $master, not one of the sizes of its kind"
    }
    set nets [reached_nets $inst $net]
    set limit [expr {max($aim, [nets_worst $nets])}]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach candidate [lrange $steps 0 [expr {$present - 1}]] {
      replace_cell [get_cells $name] $candidate
      if {[nets_worst $nets] <= $limit && [lindex [sink_spread [dict get $below $name]] 1] <= $latest_before} {
        dict set sized $name [list $master $candidate]
        incr count
        break
      }
      replace_cell [get_cells $name] $master
    }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $held
  }
  puts "clock sizing: $port, $count cells sized"
  report_tree $port $tree $sinks "after the sizing"
}

# Legalize the sized cells, whose smaller masters stand inside their old sites, and route their nets again
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![dict exists $sized [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose
set touched {}
foreach name [dict keys $sized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "clock sizing: [dict size $touched] nets routed again"
global_route -end_incremental
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "the updated global routes overflow at [$markers getMarkerCount] places"
}
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "clock sizing: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_spares "clock sizing"
write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v

# Read the trees again on the new routes, and stop where a pin passes the ECO's slew aim
# The ECO mends a pin over that aim by sizing up, which would undo the sizing here.
time_extracted $::env(OUT)/${design}_routed.spef "after the sizing"
foreach {port aim} $sizing_aims {
  lassign [dict get $trees $port] tree sinks
  if {[report_tree $port $tree $sinks "on the new routes"] > $clock_slew_aim} {
    error [format "clock sizing: a pin of %s's tree is over %.0f ps on the new routes" $port [expr {$clock_slew_aim * 1000}]]
  }
}
