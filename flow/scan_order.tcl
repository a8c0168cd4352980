# Scan chain order by the clock tree

source flow/scan_chains.tcl
set pixel_chains 7

# Find each pixel clock scan flop's leaf, group and gate
# A group of one leaf is driven by its leaf buffer, which then names the group. Ungated flops share the
# trunk, which stands for their gate.
set tree_paths [sinks_below [[$block findBTerm clk_pix] getNet]]
set gate_groups {}
set group_leaves {}
set leaf_flops {}
set unit_flops {}
set tree_place {}
set flop_point {}
set flop_arrival {}
foreach inst [dict get $flops clk_pix] {
  set name [$inst getName]
  if {![dict exists $tree_paths $name/CLK]} {
    error "scan flop $name is not a sink of the pixel clock tree"
  }
  set path [dict get $tree_paths $name/CLK]
  set leaf [[lindex $path end] getName]
  set group $leaf
  set gate ungated
  foreach cell $path {
    if {[regexp {^clock_group[0-9]*$} [$cell getName]]} { set group [$cell getName] }
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} { set gate [$cell getName] }
  }
  if {![dict exists $gate_groups $gate] || $group ni [dict get $gate_groups $gate]} { dict lappend gate_groups $gate $group }
  if {![dict exists $group_leaves $group] || $leaf ni [dict get $group_leaves $group]} { dict lappend group_leaves $group $leaf }
  dict lappend leaf_flops $leaf $name
  foreach unit [lsort -unique [list $gate $group $leaf]] { dict lappend unit_flops $unit $name }
  dict set tree_place $name [list $gate $group $leaf]
  dict set flop_point $name [center $inst]
  dict set flop_arrival $name [corner_arrival [get_pins $name/CLK] fast]
}
puts "scan order: [dict size $tree_place] flops of clk_pix under [dict size $leaf_flops] leaves,\
  [dict size $group_leaves] groups and [dict size $gate_groups] gates, the ungated branch counted as one"

# List the links into the scan inputs of the given flops, each as launch and capture flop
proc scan_links {insts} {
  set links {}
  foreach inst $insts {
    set source [net_source [[$inst findITerm SCD] getNet]]
    if {$source eq "" || [string match *dbBTerm* $source]} continue
    lappend links [list [[$source getInst] getName] [$inst getName]]
  }
  return $links
}

# Count the links of the pixel clock's chains by where they part in the tree, and their wire
# A link between groups or gates meets the hold order when its capture flop is clocked no later than its
# launch flop at the fast corner.
proc report_links {label links} {
  set counts {leaf 0 group 0 gate 0 across 0}
  set ordered 0
  set reversed 0
  set wire 0.0
  foreach link $links {
    lassign $link launch capture
    lassign [dict get $::tree_place $launch] launch_gate launch_group launch_leaf
    lassign [dict get $::tree_place $capture] capture_gate capture_group capture_leaf
    set wire [expr {$wire + [distance [dict get $::flop_point $launch] [dict get $::flop_point $capture]]}]
    if {$launch_leaf eq $capture_leaf} {
      dict incr counts leaf
      continue
    }
    if {$launch_group eq $capture_group} {
      dict incr counts group
      continue
    }
    dict incr counts [expr {$launch_gate eq $capture_gate ? "gate" : "across"}]
    if {[dict get $::flop_arrival $capture] <= [dict get $::flop_arrival $launch]} {
      incr ordered
    } else {
      incr reversed
    }
  }
  puts [format "scan order: %s, %d links: %d under one leaf, %d in one group, %d under one gate, %d across gates;\
    wire %.1f mm" $label [llength $links] {*}[dict values $counts] [expr {$wire / 1000}]]
  puts "scan order: $label, links between groups or gates: $ordered with the capture clock no later than the launch\
    clock at the fast corner, $reversed later"
}
set pixel_flops [dict get $flops clk_pix]
report_links before [scan_links $pixel_flops]

# Choose the next unit from the point where the sequence stands, and the flop to enter it by
# A unit is entered by its nearest flop. Where the hold order counts, a flop clocked no later than the
# last one at the fast corner is taken instead if it lies at most the penalty farther, since scan wire
# costs less than the hold buffers of a reversed link. Of the 173 links between groups or gates, 94 were
# reversed with no penalty, 73 at 50 um and 50 at 150 um, for 6 mm more scan wire.
set hold_penalty 150.0
proc next_unit {units hold_order} {
  set best ""
  foreach unit $units {
    set nearest Inf
    set nearest_ordered Inf
    foreach flop [dict get $::unit_flops $unit] {
      set length [distance $::sequence_point [dict get $::flop_point $flop]]
      if {$length < $nearest} {
        set nearest $length
        set entry $flop
      }
      if {$length < $nearest_ordered && [dict get $::flop_arrival $flop] <= $::sequence_arrival} {
        set nearest_ordered $length
        set ordered_entry $flop
      }
    }
    set cost $nearest
    if {$hold_order} {
      set cost [expr {$nearest + $::hold_penalty}]
      if {$nearest_ordered < $cost} {
        set cost $nearest_ordered
        set entry $ordered_entry
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best [list $unit $entry]
      set best_cost $cost
    }
  }
  return $best
}

# Add a flop to the sequence
proc visit {flop} {
  lappend ::sequence $flop
  set ::sequence_point [dict get $::flop_point $flop]
  set ::sequence_arrival [dict get $::flop_arrival $flop]
}

# Order the flops: gates, their groups, the groups' leaves, each leaf's flops
# The sequence starts at scan_in[0]. Within a leaf it takes the nearest flop next. The entry flop of a gate
# or group also fixes its first group and leaf.
set port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set sequence_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
set sequence_arrival Inf
set sequence {}
set gates_left [dict keys $gate_groups]
while {[llength $gates_left]} {
  lassign [next_unit $gates_left 1] gate entry
  set gates_left [lsearch -all -inline -exact -not $gates_left $gate]
  set groups_left [dict get $gate_groups $gate]
  while {[llength $groups_left]} {
    if {$entry eq ""} {
      lassign [next_unit $groups_left 1] group entry
    } else {
      set group [lindex [dict get $tree_place $entry] 1]
    }
    set groups_left [lsearch -all -inline -exact -not $groups_left $group]
    set leaves_left [dict get $group_leaves $group]
    while {[llength $leaves_left]} {
      if {$entry eq ""} {
        lassign [next_unit $leaves_left 0] leaf entry
      } else {
        set leaf [lindex [dict get $tree_place $entry] 2]
      }
      set leaves_left [lsearch -all -inline -exact -not $leaves_left $leaf]
      set flops_left [dict get $leaf_flops $leaf]
      while {[llength $flops_left]} {
        visit $entry
        set flops_left [lsearch -all -inline -exact -not $flops_left $entry]
        set entry ""
        set nearest Inf
        foreach flop $flops_left {
          set length [distance $sequence_point [dict get $flop_point $flop]]
          if {$length < $nearest} {
            set nearest $length
            set entry $flop
          }
        }
      }
    }
  }
}
if {[llength $sequence] != [llength $pixel_flops]} {
  error "the scan order holds [llength $sequence] of [llength $pixel_flops] pixel clock flops"
}

# Cut the sequence into seven chains of equal length and connect them
# The configuration clock's chain stays as placement stitched it.
set total [llength $sequence]
set chains {}
for {set index 0} {$index < $pixel_chains} {incr index} {
  set first [expr {$index * $total / $pixel_chains}]
  set last [expr {($index + 1) * $total / $pixel_chains - 1}]
  set chain [connect_chain [lmap name [lrange $sequence $first $last] { $block findInst $name }] $index]
  lappend chains $chain
  puts "scan order: chain $index on clk_pix, [llength $chain] flops"
}

# Remove the buffers and inverters that the old links leave without a load
set removed 0
while {[llength $released_nets]} {
  set net [$block findNet [lindex $released_nets end]]
  set released_nets [lrange $released_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  if {[string match spare_* [$buffer getName]]} continue
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend released_nets [$input getName] }
}
puts "scan order: $removed buffers and inverters left without a load removed"

# Trace every new chain back in the netlist and stop where a link is not the one intended
for {set index 0} {$index < $pixel_chains} {incr index} {
  set expected "scan_in\[$index\]"
  foreach inst [lindex $chains $index] {
    set source [net_source [[$inst findITerm SCD] getNet]]
    set found [expr {$source eq "" ? "nothing" : [string match *dbBTerm* $source] ? [$source getName] : [[$source getInst] getName]}]
    if {$found ne $expected} {
      error "chain $index: [$inst getName] is fed by $found, not by $expected"
    }
    set expected [$inst getName]
  }
  set source [net_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$source eq "" || [string match *dbBTerm* $source] || [[$source getInst] getName] ne $expected} {
    error "chain $index: scan_out\[$index\] is not fed by its last flop $expected"
  }
}
report_links after [scan_links $pixel_flops]
estimate_parasitics -placement
