# Sizing of the configuration clock's tree to its loads, on the routed layout

# The configuration clock runs at 50 MHz, yet its tree is sized as the pixel clock's: the clock stage drives
# the ungated registers from the trunk's 16-drive buffer, and the tree builder gives the spokes 16-drive
# buffers and leaves of two to seven flops 8-drive ones. This stage gives each buffer and inverter of the
# tree the smallest drive of its kind with which every pin of the tree stays within the aim at the slow
# corner, on the routed wires as extracted. Only the cells' masters change, and the nets that reach their
# pins are routed again. The clock gates come in one size and the delay cell is a balance, so both stay as
# they are. The ECO that follows repairs hold on the sized tree.

source flow/setup.tcl
set ::clock_tree_built 1
set design $::env(DESIGN)
read_stage $::env(IN)/$design.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources

set block [ord::get_db_block]
source flow/extraction.tcl
source flow/clock_slew.tcl

# Aim for every pin of the configuration tree, at the slow corner
# The registers' clock pins are held to 150 ps at the typical corner, and every pin of the trees to 200 ps at
# the slow one. An aim of 150 ps at the slow corner meets the first at every corner, and leaves 50 ps of the
# second for the nets that the ECO routes again beside the tree.
set sizing_aim 0.15

# Sizes of each kind, smallest first
set sizing_steps {
  buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  inverter {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# The configuration clock's tree: every buffer, inverter, delay cell and clock gate reached from clk_cfg,
# each as {inst output_net depth}
proc configuration_tree {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm clk_cfg]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port clk_cfg has no net"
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
    error "no cell of the configuration clock's tree found"
  }
  return $found
}

# Worst pin of the configuration tree at the slow corner, as {slew inst}
proc configuration_worst {tree} {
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

# Cells of the tree by master, and the input capacitance of its buffers and inverters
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

# Take out the fill and open the routes to edits
remove_fillers
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental

# Time the routed layout on its extraction
time_extracted $::env(OUT)/$design.spef "before the sizing"
set tree [configuration_tree]
lassign [configuration_worst $tree] worst worst_name
puts [format "clock sizing: %d cells on clk_cfg, worst pin %.1f ps (net of %s) at the slow corner; %s" \
  [llength $tree] [expr {$worst * 1000}] $worst_name [tree_summary $tree]]
if {$worst > $sizing_aim} {
  error [format "clock sizing: the tree is over its aim of %.0f ps before the sizing" [expr {$sizing_aim * 1000}]]
}

# Size the cells, leaves first, so that each driver is sized on its loads' final input pins
# Each cell takes the smallest drive of its kind, up to its present one, with which no pin of the whole tree
# is over the aim, since a smaller cell also slows the edges that its loads pass on.
set ordered [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap item $tree {
  lassign $item inst net depth
  list [$inst getName] $depth $inst $net
}]]]
set sized {}
foreach item $ordered {
  lassign $item name depth inst net
  set master [[$inst getMaster] getName]
  set kind [clock_cell_kind $master]
  if {$kind ni {buffer inverter}} continue
  set steps [dict get $sizing_steps $kind]
  set present [lsearch -exact $steps $master]
  if {$present < 0} {
    error "clock sizing: [$inst getName] is a $master, not one of the sizes of its kind"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach candidate [lrange $steps 0 [expr {$present - 1}]] {
    replace_cell [get_cells [$inst getName]] $candidate
    lassign [configuration_worst $tree] slew
    if {$slew <= $sizing_aim} {
      dict set sized [$inst getName] [list $master $candidate]
      puts [format "clock sizing: %s, depth %d, %s to %s, worst pin of the tree %.1f ps" \
        [$inst getName] $depth $master $candidate [expr {$slew * 1000}]]
      break
    }
    replace_cell [get_cells [$inst getName]] $master
  }
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $held
}
lassign [configuration_worst $tree] worst worst_name
puts [format "clock sizing: %d of %d cells sized, worst pin %.1f ps (net of %s); %s" [dict size $sized] \
  [llength $tree] [expr {$worst * 1000}] $worst_name [tree_summary $tree]]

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

# Read the tree again on the new routes, and stop where a pin passes the aim
time_extracted $::env(OUT)/${design}_routed.spef "after the sizing"
lassign [configuration_worst $tree] worst worst_name
puts [format "clock sizing: worst pin %.1f ps (net of %s) at the slow corner on the new routes" \
  [expr {$worst * 1000}] $worst_name]
if {$worst > $sizing_aim} {
  error [format "clock sizing: a pin of the tree is over its aim of %.0f ps after the route" [expr {$sizing_aim * 1000}]]
}
