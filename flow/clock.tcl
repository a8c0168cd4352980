# Clock tree and timing repair

source flow/setup.tcl
set design $::env(DESIGN)
read_stage $::env(IN)/$design.odb $::env(FLOW_SDC)
set_routing_resources
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Log how many objects a query found, and stop on none
proc found {what objects} {
  puts "clock query: [llength $objects] $what"
  if {![llength $objects]} {
    error "clock query: no $what"
  }
  return $objects
}

# Find a port's net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock query: no net on the port $name"
  }
  $bterm getNet
}

# Read the level's plan of the trunk, the distribution point, the branches and the memory lead
source $::env(LEVEL_DIR)/clock_plan.tcl

# Read a cell's delay and slew tables and its input capacitance from the slow-corner Liberty
# Each table is {slews loads rows} in ns and pF, averaged over the rising and falling output.
set slow_liberty [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $library_corners slow stdcell].lib]
set liberty_text [read $slow_liberty]
close $slow_liberty

proc liberty_table {section kind} {
  set pattern [string map [list KIND $kind] {KIND \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
  if {![regexp $pattern $section -> slews loads values]} {
    error "no $kind table in the Liberty section [string range $section 0 40]"
  }
  set slews [lmap value [split $slews ,] { string trim $value }]
  set loads [lmap value [split $loads ,] { string trim $value }]
  set numbers [regexp -all -inline {[0-9][0-9.eE+-]*} $values]
  set rows {}
  for {set row 0} {$row < [llength $slews]} {incr row} {
    lappend rows [lrange $numbers [expr {$row * [llength $loads]}] [expr {($row + 1) * [llength $loads] - 1}]]
  }
  list $slews $loads $rows
}

proc liberty_cell {name {with_input_load 1}} {
  set start [string first "cell ($name)" $::liberty_text]
  if {$start < 0} {
    error "cell $name is missing from the slow-corner Liberty"
  }
  set end [string first "\n  cell (" $::liberty_text [expr {$start + 1}]]
  set section [string range $::liberty_text $start [expr {$end < 0 ? "end" : $end}]]
  set tables {}
  if {$with_input_load} {
    if {![regexp {pin \((\w+)\) \{\s*direction : "input";[^\}]*\scapacitance : ([0-9.eE+-]+);} $section -> pin input_load]} {
      error "no input pin capacitance for $name"
    }
    dict set tables input_load $input_load
  }
  foreach kind {cell_rise cell_fall rise_transition fall_transition} {
    dict set tables $kind [liberty_table $section $kind]
  }
  return $tables
}

# Interpolate a table, extending its end segments
proc table_value {table slew load} {
  lassign $table slews loads rows
  set row [bracket $slews $slew]
  set column [bracket $loads $load]
  set slew_share [expr {($slew - [lindex $slews $row]) / ([lindex $slews $row+1] - [lindex $slews $row])}]
  set load_share [expr {($load - [lindex $loads $column]) / ([lindex $loads $column+1] - [lindex $loads $column])}]
  set low [expr {[lindex $rows $row $column] * (1 - $load_share) + [lindex $rows $row $column+1] * $load_share}]
  set high [expr {[lindex $rows $row+1 $column] * (1 - $load_share) + [lindex $rows $row+1 $column+1] * $load_share}]
  expr {$low * (1 - $slew_share) + $high * $slew_share}
}

proc bracket {axis value} {
  for {set index 0} {$index < [llength $axis] - 2} {incr index} {
    if {$value < [lindex $axis $index+1]} break
  }
  return $index
}

proc cell_delay {tables slew load} {
  expr {([table_value [dict get $tables cell_rise] $slew $load] + [table_value [dict get $tables cell_fall] $slew $load]) / 2}
}

proc cell_slew {tables slew load} {
  expr {([table_value [dict get $tables rise_transition] $slew $load] + [table_value [dict get $tables fall_transition] $slew $load]) / 2}
}

# Time one stage of a line of equal buffers at a spacing, once its slew has settled
# The wire is a distributed line: 0.38 rcL2 + 0.69 rLCin to its far end, and its slew adds to the
# driver's as 2.2 times its Elmore delay.
proc repeated_stage {tables spacing resistance capacitance} {
  set input_load [dict get $tables input_load]
  set load [expr {$input_load + $capacitance * $spacing}]
  set wire_delay [expr {0.38 * $resistance * $capacitance * $spacing ** 2 + 0.69 * $resistance * $spacing * $input_load}]
  set wire_slew [expr {2.2 * (0.5 * $resistance * $capacitance * $spacing ** 2 + $resistance * $spacing * $input_load)}]
  set slew 0.1
  for {set pass 0} {$pass < 8} {incr pass} {
    set delay [cell_delay $tables $slew $load]
    set slew [expr {hypot([cell_slew $tables $slew $load], $wire_slew)}]
  }
  list [expr {$delay + $wire_delay}] $slew
}

# Read the resistance and capacitance per micron of the clock's layers from the platform's estimates
# The trunk, the spokes and the groups' nets are routed on Metal4 and Metal5, and the leaves' short nets
# mostly on Metal2 and Metal3, so a wire's values are the mean of its two layers.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
proc layer_pair_rc {layers} {
  set resistance 0.0
  set capacitance 0.0
  foreach layer $layers {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $::rc_text -> layer_resistance layer_capacitance]} {
      error "no values for $layer in setRC.tcl"
    }
    set resistance [expr {$resistance + $layer_resistance / [llength $layers]}]
    set capacitance [expr {$capacitance + $layer_capacitance / [llength $layers]}]
  }
  list $resistance $capacitance
}
set trunk_layers {Metal4 Metal5}
set leaf_layers {Metal2 Metal3}
lassign [layer_pair_rc $trunk_layers] wire_resistance wire_capacitance
set layer_rc [dict create trunk [list $wire_resistance $wire_capacitance] leaf [layer_pair_rc $leaf_layers]]

proc clock_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Find the buffers that the flow may use, with their Liberty tables and areas
set buffers {}
set areas {}
foreach cell [get_lib_cells -filter "is_buffer == 1 && dont_use == 0"] {
  set name [get_name $cell]
  if {![dict exists $buffers $name]} {
    dict set buffers $name [liberty_cell $name]
    dict set areas $name [get_property $cell area]
  }
}

# Nominal delay of each buffer, from a 0.1 ns slew into 10 fF
set delays {}
dict for {name tables} $buffers {
  lappend delays [list $name [cell_delay $tables 0.1 0.01]]
}
set delays [lsort -real -index 1 $delays]
set finest_cell [lindex $delays 0 0]

# Take the buffers within half again of the fastest one's delay as drivers, smallest first
# The slower ones are delay cells, which serve only to balance.
set drivers {}
foreach candidate $delays {
  if {[lindex $candidate 1] <= 1.5 * [lindex $delays 0 1]} {
    lappend drivers [list [lindex $candidate 0] [dict get $areas [lindex $candidate 0]]]
  }
}
set drivers [lmap candidate [lsort -real -index 1 $drivers] { lindex $candidate 0 }]

# Choose the trunk buffer and its spacing
# The trunk takes the buffer and spacing that carry the clock fastest per millimetre at the slow corner,
# with its slew at each input within the level's plan. Only the trunk is that long, and every other clock
# cell is sized for its own load below. Unbounded, the fastest spacing was 1,350 um at an estimated slew of
# 0.218 ns, and the derivative's second leg, 1,384 um in one segment, came out at 210 ps once extracted.
set trunk_cell ""
set trunk_speed Inf
foreach name $drivers {
  set tables [dict get $buffers $name]
  for {set spacing 100} {$spacing <= 1500} {incr spacing 25} {
    lassign [repeated_stage $tables $spacing $wire_resistance $wire_capacitance] delay slew
    if {$slew > $clock_slew_plan} continue
    set speed [expr {$delay / $spacing * 1000}]
    if {$speed < $trunk_speed} {
      lassign [list $name $spacing $speed $delay $slew] trunk_cell trunk_spacing trunk_speed trunk_delay trunk_slew
    }
  }
}
puts [format "clock trunk: %s every %d um, %.3f ns a stage, %.3f ns per mm, slew %.3f ns at each input" \
  $trunk_cell $trunk_spacing $trunk_delay $trunk_speed $trunk_slew]

# Time a driver into a lumped load at the end of a wire, from an input slew
# Returns the delay and the slew at the wire's far end.
proc wire_stage {tables slew pin_load length layers} {
  lassign [dict get $::layer_rc $layers] resistance capacitance
  set load [expr {$pin_load + $capacitance * $length}]
  set wire_delay [expr {0.38 * $resistance * $capacitance * $length ** 2 + 0.69 * $resistance * $length * $pin_load}]
  set wire_slew [expr {2.2 * (0.5 * $resistance * $capacitance * $length ** 2 + $resistance * $length * $pin_load)}]
  list [expr {[cell_delay $tables $slew $load] + $wire_delay}] [expr {hypot([cell_slew $tables $slew $load], $wire_slew)}]
}

# Choose the smallest driver whose delay and slew at the far end stay within the plan
# The driver's input is taken at the plan's slew, the worst that the cell before it may give. Where no
# buffer meets the delay, the fastest one within the slew is taken and counted. A leaf may take 0.40 ns,
# because its net is short and its routed delay close to the estimate, and a smaller leaf saves power in
# every cycle. Longer nets keep 0.25 ns, since drivers sized for slew alone stray from the estimate once
# routed and widen the spread between registers. The plan's slew is the level's.
set slew_plan $clock_slew_plan
set stage_delay_plan 0.25
set leaf_delay_plan 0.40
set over_delay_plan 0
proc smallest_driver {pin_load length layers {delay_plan ""} {slew_limit ""}} {
  if {$delay_plan eq ""} {
    set delay_plan $::stage_delay_plan
  }
  if {$slew_limit eq ""} {
    set slew_limit $::slew_plan
  }
  set fastest ""
  foreach name $::drivers {
    lassign [wire_stage [dict get $::buffers $name] $::slew_plan $pin_load $length $layers] delay slew
    if {$slew <= $slew_limit && $delay <= $delay_plan} {
      return $name
    }
    if {$slew <= $slew_limit && ($fastest eq "" || $delay < $fastest_delay)} {
      set fastest $name
      set fastest_delay $delay
    }
  }
  if {$fastest eq ""} {
    error [format "no buffer drives %.1f fF at the end of %.0f um within a slew of %.2f ns" \
      [expr {$pin_load * 1000}] $length $::slew_plan]
  }
  incr ::over_delay_plan
  return $fastest
}

# Time a driver into a cluster of loads spread around it
# The driver sees the whole wire and every pin as its load, but each load sits at the end of its own branch,
# so the wire's delay and slew go with the branch to the farthest load, not with the net's whole length as a
# single line would give. Returns the delay and the slew at the farthest load.
proc cluster_stage {tables slew pin_load length reach layers} {
  lassign [dict get $::layer_rc $layers] resistance capacitance
  set load [expr {$pin_load + $capacitance * $length}]
  set branch_load [expr {$pin_load / 8.0 + $capacitance * $reach}]
  set wire_delay [expr {0.38 * $resistance * $capacitance * $reach ** 2 + 0.69 * $resistance * $reach * $pin_load / 8.0}]
  set wire_slew [expr {2.2 * (0.5 * $resistance * $capacitance * $reach ** 2 + $resistance * $reach * $pin_load / 8.0)}]
  list [expr {[cell_delay $tables $slew $load] + $wire_delay}] [expr {hypot([cell_slew $tables $slew $load], $wire_slew)}]
}

# Choose the driver whose delay into a load at the end of a wire comes nearest a target, within the slew plan
# The shared tree and the groups are balanced by sizing first: a cell's delay follows its size against its
# load, and on Metal4 and Metal5 the wires of a cluster add only a few picoseconds, so drivers of one level
# sized to one delay give their tips nearly one arrival. Of two sizes within 10 ps of each other's error the
# smaller is taken. Returns the cell and its estimated delay.
proc driver_for_delay {pin_load length layers target {reach ""}} {
  set chosen ""
  foreach name $::drivers {
    if {$reach eq ""} {
      lassign [wire_stage [dict get $::buffers $name] $::slew_plan $pin_load $length $layers] delay slew
    } else {
      lassign [cluster_stage [dict get $::buffers $name] $::slew_plan $pin_load $length $reach $layers] delay slew
    }
    if {$slew > $::slew_plan} continue
    set error [expr {abs($delay - $target)}]
    if {$chosen eq "" || $error < $best - 0.01} {
      set chosen $name
      set best $error
      set chosen_delay $delay
    }
  }
  if {$chosen eq ""} {
    error [format "no buffer drives %.1f fF at the end of %.0f um within a slew of %.2f ns" \
      [expr {$pin_load * 1000}] $length $::slew_plan]
  }
  list $chosen $chosen_delay
}

# Add up the input capacitance of a list of pins, in pF
proc pin_load {pins} {
  set load 0.0
  foreach pin $pins {
    set load [expr {$load + [get_property [get_property $pin liberty_port] capacitance]}]
  }
  return $load
}

# Estimate the wire of a net from its points, the driver's included
# A rectilinear Steiner tree over n points is about 1 + 0.06 (n - 3) times their bounding box's
# half-perimeter, for 3 to 10 points.
proc net_length {points} {
  lassign [bounds $points] width height
  expr {($width + $height) * max(1.0, 1.0 + 0.06 * ([llength $points] - 3))}
}
proc bounds {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Find the pixel clock's gates, its ungated registers and the memories' clock pins on the port's net
set gates {}
set ungated {}
set memory_sinks {}
foreach iterm [[port_net clk_pix] getITerms] {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_clock_gate]} {
    lappend gates $inst
  } elseif {[$inst isBlock]} {
    lappend memory_sinks $pin
  } else {
    lappend ungated $pin
  }
}
found "pixel clock gates on clk_pix" $gates
found "ungated pixel clock registers on clk_pix" $ungated
found "memory clock pins on clk_pix" $memory_sinks

# Places of cells and points
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# Find the line memories and the TopMetal1 supply straps, where the level's plan sets the distribution point
proc macro_boxes {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
  }
  found "macros $master" $boxes
}
set memory_boxes [macro_boxes $::env(LINE_MACRO)]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal || [$wire getWireShapeType] ne "STRIPE"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
}
set straps [found "TopMetal1 supply straps" [lsort -real -unique $straps]]

# Find the middle between the strap nearest a place and the next one west
# The via stacks under a strap take about half the vertical tracks of its gcells.
proc between_straps {straps x} {
  set nearest [lindex [lsort -real -index 0 [lmap strap $straps { list [expr {abs($strap - $x)}] $strap }]] 0 1]
  set index [lsearch -exact -real $straps $nearest]
  if {$index < 1} {
    error "no TopMetal1 strap west of the one at $nearest um"
  }
  expr {($nearest + [lindex $straps $index-1]) / 2.0}
}
set distribution [clock_distribution $memory_boxes $straps]
puts [format "clock root: the distribution point at (%.1f, %.1f)" {*}$distribution]

# Insert one buffer ahead of the given pins and return its input pin
# The class names the cell's place in the structure, and the cell counts against that class.
proc insert_driver {cell pins location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::designed_cells $inst
  dict lappend ::structure_cells $name $cell
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set designed_cells {}
set structure_cells {}

proc pin_point {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Split items {x y pin} into clusters of at most a number of items, each within a half-perimeter
# Each cut runs across the longer side of the items' box, at the share that keeps the clusters even.
proc bisect {items limit span} {
  set count [llength $items]
  lassign [bounds $items] width height
  if {$count <= $limit && $width + $height <= $span} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil($count / double($limit))))}]
  set first [expr {max(1, int(round($count * ($parts / 2) / double($parts))))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  concat [bisect [lrange $sorted 0 $first-1] $limit $span] [bisect [lrange $sorted $first end] $limit $span]
}

# Find a point along the path east or west first, then north or south
proc path_point {from to along} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set across [expr {abs($to_x - $from_x)}]
  if {$along <= $across} {
    return [list [expr {$from_x + $along * ($to_x >= $from_x ? 1 : -1)}] $from_y]
  }
  list $to_x [expr {$from_y + ($along - $across) * ($to_y >= $from_y ? 1 : -1)}]
}

# Choose a spoke's buffer and its number of segments
# Each segment drives an equal share of the wire into the next spoke buffer, the last one into the group's
# entry. The choice is the least cell area whose slew stays within the plan and whose delay stays within
# 0.15 ns and 0.25 ns per mm, then the fewest segments, at most two. Given a number of segments, the spoke
# takes that many, and the delay bound is dropped where no buffer meets it.
proc spoke_plan {end_load length {most 2} {exact ""} {slew_limit ""}} {
  if {$slew_limit eq ""} {
    set slew_limit $::slew_plan
  }
  set budget [expr {0.15 + 0.25 * $length / 1000.0}]
  set counts [expr {$exact eq "" ? [lrange {1 2 3 4 5 6} 0 $most-1] : [list $exact]}]
  foreach within_budget {1 0} {
    set best {}
    foreach segments $counts {
      foreach name $::drivers {
        set tables [dict get $::buffers $name]
        set load [expr {max($end_load, [dict get $tables input_load])}]
        lassign [wire_stage $tables $::slew_plan $load [expr {$length / $segments}] trunk] delay slew
        if {$slew > $slew_limit || ($within_budget && $segments * $delay > $budget)} continue
        set area [expr {$segments * [dict get $::areas $name]}]
        if {![llength $best] || $area < [lindex $best 2] - 1e-6} {
          set best [list $name $segments $area]
        }
        break
      }
    }
    if {[llength $best] || $exact eq ""} break
  }
  if {![llength $best] && ($most > 1 || $exact ne "")} {
    error [format "no spoke buffer carries the clock over %.0f um within a slew of %.2f ns" $length $slew_limit]
  }
  lrange $best 0 1
}

# Build the groups of registers below one clock source: leaves and group drivers
# Sinks form leaves of at most eight within the leaf span, each with a buffer at its middle, and leaves form
# groups of at most eight within the group span. A leaf takes the smallest buffer within its plan, since the
# leaves take the largest share of the clock power. A group of two or more leaves gets a driver at its
# middle, sized so that its delay and the mean delay of its leaves come nearest the group's target; a group
# of one leaf gets a balance cell in the driver's place, chosen the same way. Every register below a tip of
# the shared tree then sits behind the same two cells and about the same delay, so the tips need no balance
# cells for the spread below them.
# Returns {x y entry} for each group: its middle and the input pin of its driver or balance cell.
# A leaf span of 300 um fills most leaves to eight sinks and still keeps the slew plan.
set leaf_span 300
# A level's plan may set a group span of its own (clock_group_span).
set group_span [expr {[info exists clock_group_span] ? $clock_group_span : 500}]
# Hold a leaf's estimated slew under the limit of 0.2 ns by the level's margin, because leaves of seven or
# eight sinks come out slower at the slow corner once routed and extracted than this estimate gives. A
# group driver made smaller to balance its group keeps the level's slew for groups, for the same reason.
set leaf_slew_plan $clock_leaf_slew_plan
set group_slew_plan $clock_group_slew_plan
set group_target 0.50
proc nearest_delay_cell {target load} {
  set chosen ""
  foreach {name tables} $::buffers {
    set error [expr {abs([cell_delay $tables $::slew_plan $load] - $target)}]
    if {[cell_slew $tables $::slew_plan $load] <= $::slew_plan && ($chosen eq "" || $error < $best)} {
      set chosen $name
      set best $error
    }
  }
  return $chosen
}
proc register_groups {pins} {
  set leaves {}
  foreach leaf [bisect [lmap pin $pins { concat [pin_point $pin] [list $pin] }] 8 $::leaf_span] {
    set points [lmap item $leaf { lrange $item 0 1 }]
    set sinks [lmap item $leaf { lindex $item 2 }]
    set middle [centroid $points]
    set length [net_length [concat [list $middle] $points]]
    set cell [smallest_driver [pin_load $sinks] $length leaf $::leaf_delay_plan $::leaf_slew_plan]
    set delay [lindex [wire_stage [dict get $::buffers $cell] $::slew_plan [pin_load $sinks] $length leaf] 0]
    lappend leaves [concat $middle [list [insert_driver $cell $sinks $middle clock_leaf] $delay]]
  }
  set groups {}
  foreach group [bisect $leaves 8 $::group_span] {
    set points [lmap item $group { lrange $item 0 1 }]
    set middle [centroid $points]
    set leaf_entries [lmap item $group { lindex $item 2 }]
    set leaf_delay [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / [llength $group]}]
    set target [expr {min(0.30, max(0.08, $::group_target - $leaf_delay))}]
    if {[llength $group] > 1} {
      set length [net_length [concat [list $middle] $points]]
      set smallest [smallest_driver [pin_load $leaf_entries] $length trunk]
      lappend ::smallest_sums [expr {$leaf_delay + [lindex [wire_stage [dict get $::buffers $smallest] $::slew_plan [pin_load $leaf_entries] $length trunk] 0]}]
      lassign [driver_for_delay [pin_load $leaf_entries] $length trunk $target] cell delay
      lappend ::group_sums [expr {$leaf_delay + $delay}]
      set entry [insert_driver $cell $leaf_entries $middle clock_group]
    } else {
      set middle [lrange [lindex $group 0] 0 1]
      set cell [nearest_delay_cell $target [pin_load $leaf_entries]]
      set entry [insert_driver $cell $leaf_entries $middle clock_group_balance]
    }
    lappend groups [concat $middle [list $entry]]
  }
  return $groups
}

# Drive a list of entry pins from a driver at an origin, through levels of at most eight loads
# The kit's fan-out limit of 8 holds on clock nets too. Loads are grouped in order of place, so each new
# driver serves neighbours, and each is sized for its loads. A level is added while there are more than
# eight entries, or while the driver (given by its tables, or none) can't drive them within the slew
# plan. Returns the remaining entries and the number of levels.
proc fan_out_levels {entries origin driver name} {
  set levels 0
  while {1} {
    set placed [lmap pin $entries { concat [pin_point $pin] [list $pin] }]
    if {[llength $entries] <= 8} {
      if {$driver eq ""} break
      set points [concat [list $origin] [lmap item $placed { lrange $item 0 1 }]]
      lassign [wire_stage $driver $::slew_plan [pin_load $entries] [net_length $points] trunk] delay slew
      if {$slew <= $::slew_plan} break
    }
    set groups [expr {int(ceil([llength $entries] / 8.0))}]
    set size [expr {int(ceil([llength $entries] / double($groups)))}]
    set placed [lsort -real -index 1 [lsort -real -index 0 $placed]]
    incr levels
    set next {}
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
      set group [lrange $placed $start [expr {$start + $size - 1}]]
      set points [lmap item $group { lrange $item 0 1 }]
      set pins [lmap item $group { lindex $item 2 }]
      set location [expr {[llength $entries] <= 8 ? $origin : [centroid $points]}]
      set cell [smallest_driver [pin_load $pins] [net_length [concat [list $location] $points]] trunk]
      lappend next [insert_driver $cell $pins $location $name]
    }
    set entries $next
  }
  list $entries $levels
}

# Clone each pixel clock gate once per register group of its sinks
# Each gate's registers, the spare flops that joined its net included, form leaves and groups of their own.
# The gate itself serves the group nearest to it, and every other group gets a clone: the same cell, named
# after the gate with _clone and a number, with its enable and test enable on the gate's nets, placed at the
# group's middle and driving the group's driver or balance cell. Every gated register then sits at one depth
# below the shared tree: clone, group driver, leaf. A clone per hub of groups would need a hub driver below
# it and put its registers a level deeper than the others. A clone's output net takes the clone's name with
# the brackets and dots of the gate's name written as underscores, as the balance cells' nets do, because a
# net named with the gate's escaped brackets is not found by name once read back from the DEF.
proc odb_iterm {pin} {
  [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]
}
proc place_at {inst point} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {round([lindex $point 0] * $::dbu - $width / 2)}] [expr {round([lindex $point 1] * $::dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
}
set gate_tables [liberty_cell [get_name [get_lib_cells -of_objects [get_cells [[lindex $gates 0] getName]]]] 0]

set clones {}
set tips {}
set register_tips {}
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set groups [register_groups $loads]
  set home [center $gate]
  set nearest [lindex [lsort -real -index 0 [lmap group $groups { list [distance $home [lrange $group 0 1]] $group }]] 0 1]
  set index 0
  foreach group $groups {
    lassign $group x y entry
    if {$group eq $nearest} {
      set inst $gate
    } else {
      incr index
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {GATE SCE CLK} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_clone${index}_gclk"]
      [$inst findITerm GCLK] connect $net
      set entry_iterm [odb_iterm $entry]
      $entry_iterm disconnect
      $entry_iterm connect $net
    }
    place_at $inst [list $x $y]
    lappend clones $inst
    lappend designed_cells $inst
    set clock_pin [get_pins [$inst getName]/CLK]
    lappend tips [list $x $y $clock_pin]
    lappend register_tips $clock_pin
  }
}
puts "clock gates: [llength $gates] pixel clock gates, [llength $clones] gates and clones, one for each group of gated registers"
proc spread {values} {
  set values [lsort -real $values]
  format "%.3f / %.3f / %.3f ns" [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]
}
puts "clock groups: group driver and mean leaf, estimated, least / median / most: [spread $smallest_sums] with the smallest\
  drivers, [spread $group_sums] as sized"

# Give each group of ungated registers a tip buffer with a clone's delay
# Without it, an ungated group's registers would come a clone's delay, about 0.3 ns, before the gated ones,
# and skew over every sink would grow past its limit. The buffer is the one whose delay into the group's
# entry comes nearest a clone's delay into the same load.
set ungated_groups 0
foreach group [register_groups $ungated] {
  lassign $group x y entry
  set load [pin_load [list $entry]]
  set cell [nearest_delay_cell [cell_delay $gate_tables $slew_plan $load] $load]
  set input [insert_driver $cell [list $entry] [list $x $y] clock_tip]
  lappend tips [list $x $y $input]
  lappend register_tips $input
  incr ungated_groups
}

# Buffer the enables of the gates and clones as data
# Each gate's enable now reaches its clones across the logic band, up to about 1.5 mm apart, so its net is
# repaired for slew, load and fan-out here, on the placement estimate, and timed to its farthest clone by the
# repair after the tree. This repair is not moved after the tree, because on the global route's estimate it
# also buffers memory read data nets and takes the read paths' slack.
estimate_parasitics -placement
repair_design

# The memories' clock pins are tips of their own; their delay cells come once the tree is timed
foreach pin $memory_sinks {
  lappend tips [concat [pin_point $pin] [list $pin]]
}
puts "clock tips: [llength $clones] gates, $ungated_groups ungated groups and [llength $memory_sinks] memory clock pins"

# Build a shared tree from its origin to its tips
# The tips form clusters of at most eight within the first span, each driven by a buffer at its middle; those
# buffers form clusters within the next span, each with a buffer at its middle; so every tip lies the same
# number of levels below the top. Where a top buffer lies farther than the spoke reach, every top buffer is
# fed by a spoke from the origin, each of the same number of segments of equal length. The clusters'
# buffers are sized for one delay, the stage plan's 0.25 ns, so each level adds about the same delay; the
# spokes and what is left are balanced afterwards by arrival time, not by length. A delay of 0.15 ns would
# make most of them sg13g2_buf_16, whose cells alone draw about 1.5 mW. The tree's nets run on Metal4 and
# Metal5 with the trunk's. The clusters of the first level reach over about 450 um and those of the second
# over 1,100 um; a driver is timed into its cluster with the wire's delay and slew taken over the branch to
# its farthest load, which keeps each level within the slew plan. A level's plan may set other spans.
set shared_spans [expr {[info exists clock_shared_spans] ? $clock_shared_spans : {450 1100}}]
set shared_stage_delay 0.25
set spoke_reach 150
set branch_spoke_slew 0.15
set spoke_segments 0
set level_entries {}
proc shared_tree {tips origin {name clock_shared} {depth ""}} {
  set items $tips
  set level 0
  foreach span $::shared_spans {
    if {[llength $items] <= 8} break
    incr level
    set next {}
    foreach cluster [bisect $items 8 $span] {
      set points [lmap item $cluster { lrange $item 0 1 }]
      set pins [lmap item $cluster { lindex $item 2 }]
      set middle [centroid $points]
      set reach [tcl::mathfunc::max {*}[lmap point $points { distance $middle $point }]]
      set cell [lindex [driver_for_delay [pin_load $pins] [net_length [concat [list $middle] $points]] trunk $::shared_stage_delay $reach] 0]
      set input [insert_driver $cell $pins $middle $name]
      if {[string match clock_shared* $name]} {
        dict set ::level_entries $input [list $level $pins]
      }
      lappend next [concat $middle [list $input]]
    }
    set items $next
  }
  set entries {}

  # Give every top buffer spokes of one number of segments, so that every tip stands at one depth
  # Without a depth to fill, that number is the most that any top buffer's own spoke needs, none where every
  # one lies within the spoke reach.
  if {$depth eq ""} {
    set spokes 0
    foreach item $items {
      set length [distance $origin [lrange $item 0 1]]
      if {$length > $::spoke_reach} {
        set spokes [expr {max($spokes, [lindex [spoke_plan [pin_load [list [lindex $item 2]]] $length] 1])}]
      }
    }
  } else {
    set spokes [expr {$depth - $level}]
    if {$spokes < 1} {
      error "$name: $level levels of clusters leave no spoke within a depth of $depth cells"
    }
  }

  # Size a branch's spokes for a slew of 0.15 ns
  # A branch's spokes run past macros, whose edges the routes follow with detours, so a spoke sized for the
  # plan's slew comes out over the limit at the slow corner.
  set spoke_slew [expr {$depth eq "" ? $::slew_plan : $::branch_spoke_slew}]
  set ::spoke_segments [expr {max($::spoke_segments, $spokes)}]
  foreach item $items {
    set entry [lindex $item 2]
    set length [distance $origin [lrange $item 0 1]]
    if {$spokes > 0} {
      lassign [spoke_plan [pin_load [list $entry]] $length 2 $spokes $spoke_slew] cell segments
      for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
        set entry [insert_driver $cell [list $entry] [path_point $origin [lrange $item 0 1] [expr {$length * $index / $segments}]] $name]
      }
    }
    lappend entries $entry
  }
  lassign [fan_out_levels $entries $origin "" $name] entries root_levels
  list $entries $level $root_levels
}

# Lay out the trunk's buffers along the plan's path from the port to the distribution point
# The trunk starts with a buffer at the port, so that the neighbour's port buffer drives one input, and
# ends at the distribution point. The path is cut into legs at the points where branches leave it; each leg
# takes equal segments no longer than the trunk's spacing, so a buffer stands at every branch point.
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  return $length
}
proc along_path {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [distance $from $to]
    if {$along <= $length} {
      return [path_point $from $to $along]
    }
    set along [expr {$along - $length}]
  }
  lindex $points end
}
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set core [$block getCoreArea]
set entry_point [list [expr {[$core xMin] / double($dbu) + 5.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
set trunk_path [clock_trunk_path $entry_point $distribution]
set cuts [lsort -integer -unique [concat 0 [dict values $clock_branch_points] [expr {[llength $trunk_path] - 1}]]]
set trunk_places {}
foreach first [lrange $cuts 0 end-1] last [lrange $cuts 1 end] {
  set leg [lrange $trunk_path $first $last]
  set segments [expr {max(1, int(ceil([path_length $leg] / $trunk_spacing)))}]
  for {set index 0} {$index < $segments} {incr index} {
    set branch ""
    dict for {name point} $clock_branch_points {
      if {$index == 0 && $point == $first} {
        set branch $name
      }
    }
    lappend trunk_places [list [along_path $leg [expr {[path_length $leg] * $index / $segments}]] $branch]
  }
}
lappend trunk_places [list $distribution ""]
set trunk_buffers [llength $trunk_places]
set trunk_length [path_length $trunk_path]

# Sort the tips into the band's tree and the plan's branches
set branch_tips {}
foreach tip $tips {
  dict lappend branch_tips [clock_branch_of [lrange $tip 0 1] $memory_boxes] $tip
}
dict for {branch members} $branch_tips {
  puts "clock tips: [llength $members] for [expr {$branch eq "" ? "the distribution point" : "the $branch branch"}]"
}
found "tips for the distribution point" [expr {[dict exists $branch_tips ""] ? [dict get $branch_tips ""] : {}}]

# Build the band's shared tree from the distribution point
lassign [shared_tree [dict get $branch_tips ""] $distribution] entries shared_levels distribution_levels
set band_spoke_segments $spoke_segments
puts "clock shared tree: [llength [dict get $branch_tips ""]] tips, $shared_levels levels of clusters, up to $spoke_segments spoke\
  segments, $distribution_levels levels at the distribution point"

# Build each branch's shared tree from its point of the trunk, to the band's depth
# A branch's tips lie nearer the port than the band's, so their clock would arrive early. The branch takes as
# many cells from its trunk buffer to its tips as the band's tips have from that buffer, so every gated
# register keeps one depth: a root buffer at the trunk, spokes of equal segments, and its clusters. The
# delay that it still lacks is added at its root once the tree is timed, ahead of its few tips rather than
# the band's many.
set branch_roots {}
dict for {branch point} $clock_branch_points {
  if {![dict exists $branch_tips $branch]} {
    error "clock plan: the $branch branch has no tips"
  }
  set index [lsearch -exact -index 1 $trunk_places $branch]
  set origin [lindex $trunk_places $index 0]
  set below [expr {$trunk_buffers - 1 - $index + $distribution_levels + $band_spoke_segments + $shared_levels}]
  lassign [shared_tree [dict get $branch_tips $branch] $origin clock_shared_$branch [expr {$below - 1}]] branch_entries levels root_levels
  set spokes [expr {$below - 1 - $levels}]
  set spoke_segments $band_spoke_segments
  if {$root_levels} {
    error "clock plan: the $branch branch took $root_levels levels at its root, planned none"
  }
  set root [insert_driver [smallest_driver [pin_load $branch_entries] [net_length [concat [list $origin] [lmap pin $branch_entries { pin_point $pin }]]] trunk] \
    $branch_entries $origin clock_shared_$branch]
  dict set branch_roots $branch $root
  puts [format "clock branch: %s from the trunk at (%.1f, %.1f), %d tips, %d levels of clusters, spokes of %d segments, a root buffer" \
    $branch {*}$origin [llength [dict get $branch_tips $branch]] $levels $spokes]
}

# Run the trunk from the distribution point back to the port
for {set index [expr {$trunk_buffers - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $trunk_places $index] location branch
  if {$branch ne ""} {
    lappend entries [dict get $branch_roots $branch]
  }
  set entries [list [insert_driver $trunk_cell $entries $location clock_trunk]]
}
puts [format "clock trunk: %d buffers over %.0f um from (%.1f, %.1f) to (%.1f, %.1f), along %s" \
  $trunk_buffers $trunk_length {*}$entry_point {*}$distribution \
  [join [lmap place $trunk_places { format "(%.0f, %.0f)" {*}[lindex $place 0] }] " "]]
puts "clock trunk: $over_delay_plan drivers over the stage delay plan"
dict for {name cells} $structure_cells {
  set counts {}
  set area 0.0
  foreach cell $cells {
    dict incr counts $cell
    set area [expr {$area + [dict get $areas $cell]}]
  }
  puts [format "clock cells: %-20s %4d cells, %7.0f um2, %s" $name [llength $cells] $area $counts]
}

# Give the configuration clock's ungated sinks a driver of their own at their middle
# The port's net then holds the gates and that driver, and every branch below it can be delayed alone.
set config_net [port_net clk_cfg]
set config_gates {}
set config_ungated {}
foreach iterm [$config_net getITerms] {
  set inst [$iterm getInst]
  if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_clock_gate]} {
    lappend config_gates $inst
  } else {
    lappend config_ungated [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
found "configuration clock gates on clk_cfg" $config_gates
found "ungated configuration clock registers on clk_cfg" $config_ungated
set config_points [lmap pin $config_ungated { center [$block findInst [get_full_name [get_cells -of_objects $pin]]] }]
set config_entry [insert_driver $trunk_cell $config_ungated [centroid $config_points] clock_config_ungated]
set config_ungated_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $config_entry] -filter "direction == output"]]]

# Feed the pixel clock gates' test enables by a branch of their own from the scan_en input buffer
# The gates are clocked about 0.6 ns before their registers, so their SCE pins have that much less time
# than the flops' SE pins. Hung on the flops' buffer tree, they can be left at the end of long chains by
# setup repair and miss setup in shift. The clones stand all over the logic band, so the branch is built as
# the shared tree is, in clusters from the clones up to the distribution point.
set enable_root [[lindex [lmap iterm [[port_net scan_en] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0] findITerm X]
if {$enable_root eq "NULL" || [$enable_root getNet] eq "NULL"} {
  error "no input buffer drives the scan_en tree"
}
set enable_pins {}
foreach gate $clones {
  set iterm [$gate findITerm SCE]
  $iterm disconnect
  $iterm connect [$enable_root getNet]
  lappend enable_pins [concat [pin_point [get_pins [$gate getName]/SCE]] [list [get_pins [$gate getName]/SCE]]]
}
set structure_count [llength $designed_cells]
set enable_entries [lindex [shared_tree $enable_pins $distribution clock_gate_enable] 0]
set enable_driver [insert_buffer -buffer_cell [lindex $drivers 0] -load_pins $enable_entries -location $distribution \
  -buffer_name clock_gate_enable -net_name clock_gate_enable]
set designed_cells [lrange $designed_cells 0 $structure_count-1]
dict unset structure_cells clock_gate_enable
puts "clock gates: [llength $enable_pins] test enables on a branch of their own from [[$enable_root getInst] getName]"

# Remove the buffers that the moved test enables left without a load
# The repair of the enables above also buffered the scan enable's net, with the clones' test enables on it.
# A buffer that served only clones drives nothing once they move to their branch, and its driver may then
# drive nothing too, so the search repeats until none is left. Spare cells drive nothing by design.
set removed_buffers 0
set searching 1
while {$searching} {
  set searching 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set output_net [$output getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} continue
    set input [$inst findITerm A]
    set input_net [$input getNet]
    $input disconnect
    if {$output_net ne "NULL"} {
      $output disconnect
      odb::dbNet_destroy $output_net
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed_buffers
    set searching 1
  }
}
puts "clock gates: removed $removed_buffers buffers left without a load by the test enables' branch"

# Route the trunk, the distribution, the spokes and the groups' nets on the trunk's layers
# The leaves' nets reach the registers' pins on the lower layers, as signal nets do.
set designed_nets {}
foreach inst $designed_cells {
  if {[string match clock_leaf* [$inst getName]] || [string match clock_config* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend designed_nets [[$iterm getNet] getName]
    }
  }
}
set_net_routing -layers [join $trunk_layers -] [get_nets $designed_nets]

# Legalize the designed cells and hold them in place
detailed_placement
foreach inst $designed_cells {
  $inst setPlacementStatus FIRM
}

# Build the configuration clock's trees
# Only the listed nets get a tree, so the pixel clock stays as built. The builder balances no tree against
# another, so the branches are balanced below. It builds without timing, because with timing it pads small
# trees with delay cells for the data paths. The kit's fan-out limit of 8 holds on clock nets too, and
# a cell at least every 150 um keeps the edges sharp.
set tree_nets {}
foreach gate $config_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets $config_ungated_net [$config_net getName]
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.3 -no_timing -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# Split every clock net that the builder left with more than eight loads
# Without timing, the builder leaves a net of up to about 36 sinks on its driver where the slew allows,
# over the kit's fan-out limit of 8.
set split 0
foreach net_name $tree_nets {
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] > 8} {
    fan_out_levels $loads {} "" clock_fanout
    incr split
  }
}
puts "clock trunk: $split nets of the builder split to at most eight loads"
detailed_placement

# Time the tree on global routes
# Each net then gets its own layers and detours around the macros. A tree balanced on the placement estimate
# misses those detours and can leave setup short at the route stage.
proc estimate_tree_wires {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
estimate_tree_wires
set gate_arrivals [lsort -real [lmap gate $clones { clock_arrival [get_pins [$gate getName]/CLK] }]]
puts [format "clock shared tree: the gates and clones clocked at %.3f to %.3f ns" [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]

# Count port budgets from the tree's mean arrival from now on
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_tree_wires

# Collect the sinks below a net, with the cells on the way to each
# Buffers, inverters and clock gates are cells of the tree; every other load is a sink.
proc tree_cell {inst} {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}
}
proc sinks_below {net {path {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [dict merge $found [sinks_below [$output getNet] [concat $path [list $inst]]]]
        }
      }
    } else {
      dict set found "[$inst getName]/[[$iterm getMTerm] getName]" $path
    }
  }
  return $found
}

# Read a pin's late arrival from the rising clock edge at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "arrival at [get_full_name $pin] not understood: $text"
  }
  return $late
}

# Take the mean of a sink's slow-corner arrival and its fast-corner arrival scaled to the slow corner
# Branches balanced at the slow corner alone drift apart at the fast corner, since cells of different sizes
# and loads scale differently between the corners, and hold repair then pads the scan links between them.
# The scale is the ratio of the registers' mean arrivals at the two corners.
proc balance_arrival {pin} {
  expr {([corner_arrival $pin slow] + $::corner_scale * [corner_arrival $pin fast]) / 2}
}

# Find the earliest and latest arrival below each branch's entry pin
proc branch_spread {entry} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $entry]]]
  set arrivals {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach pin [dict keys [sinks_below [$output getNet]]] {
        lappend arrivals [balance_arrival [get_pins $pin]]
      }
    }
  }
  if {![llength $arrivals]} {
    error "no sink below [get_full_name $entry]"
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Take the cells that give the most delay for their area, to balance with
# A cell is left out where another one gives at least its delay for no more area.
set balance_choices {}
foreach candidate $delays {
  lassign $candidate name delay
  set dominated 0
  foreach other $delays {
    lassign $other other_name other_delay
    if {$other_name ne $name && $other_delay >= $delay && [dict get $areas $other_name] <= [dict get $areas $name]} {
      set dominated 1
    }
  }
  if {!$dominated} {
    lappend balance_choices $candidate
  }
}
puts "clock balance: cells [join [lmap candidate $balance_choices { format {%s %.3f ns} {*}$candidate }] {, }]"

# Delay the early branches of a clock until their middles meet a common target, the latest middle
# Each round puts the cell whose delay into the entry pin, at the plan's slew, comes nearest the missing
# time ahead of every entry pin more than the tolerance short of the target, up to three cells a branch.
# A branch that the last cell took more than the tolerance past the target gets the next faster cell in
# its place, since a delay cell's slow edge also slows the driver after it. The target stays where the
# first round found it, and the rounds end when no cell is added or changed.
set balance_limit 3
proc balance_branches {clock entries tolerance {target ""}} {
  set added {}
  for {set round 1} {$round <= 10} {incr round} {
    set middles {}
    set spread 0.0
    foreach entry $entries {
      lassign [branch_spread $entry] earliest latest
      lappend middles [expr {($earliest + $latest) / 2}]
      set spread [expr {max($spread, $latest - $earliest)}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$middles]
      set latest [lindex $entries [lsearch -exact -real $middles $target]]
      puts [format "clock balance: %s target %.3f ns, the middle below %s" $clock $target [get_full_name $latest]]
    }
    set short 0
    set changed 0
    foreach entry $entries middle $middles {
      set missing [expr {$target - $middle}]
      set cells [expr {[dict exists $added $entry] ? [dict get $added $entry] : {}}]
      if {$missing < -$tolerance && [llength $cells]} {
        set last [lindex $cells end]
        set cell [get_name [get_lib_cells -of_objects $last]]
        set index [lsearch -exact -index 0 $::balance_choices $cell]
        if {$index > 0} {
          replace_cell $last [lindex $::balance_choices $index-1 0]
          incr changed
        }
        continue
      }
      if {$missing <= $tolerance || [llength $cells] >= $::balance_limit} continue
      set chosen ""
      set error $missing
      set load [pin_load [list $entry]]
      foreach candidate $::balance_choices {
        set delay [cell_delay [dict get $::buffers [lindex $candidate 0]] $::slew_plan $load]
        if {abs($missing - $delay) < $error} {
          set chosen [lindex $candidate 0]
          set error [expr {abs($missing - $delay)}]
        }
      }
      if {$chosen eq ""} continue
      set name [regsub -all {[^A-Za-z0-9_]+} [get_full_name [get_cells -of_objects $entry]] _]_balance
      set inst [insert_buffer -buffer_cell $chosen -load_pins $entry -buffer_name $name -net_name $name]
      lappend ::balance_cells [[ord::get_db_block] findInst [get_full_name $inst]]
      dict lappend added $entry [get_cells [get_full_name $inst]]
      incr short
    }
    set sorted [lsort -real $middles]
    set count [llength $sorted]
    puts [format "clock balance: %s round %d, branch middles %.3f to %.3f ns (median %.3f, 90th percentile %.3f), spread\
      within a branch up to %.3f ns, %d cells added, %d changed" $clock $round [lindex $sorted 0] [lindex $sorted end] \
      [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] $spread $short $changed]
    if {!$short && !$changed} break
    estimate_tree_wires
  }
  return $target
}
set slow_total 0.0
set fast_total 0.0
foreach pin [all_registers -clock_pins -rise_clock clk_pix] {
  if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
  set slow_total [expr {$slow_total + [corner_arrival $pin slow]}]
  set fast_total [expr {$fast_total + [corner_arrival $pin fast]}]
}
set corner_scale [expr {$slow_total / $fast_total}]
puts [format "clock balance: the registers arrive %.2f times later at the slow corner than at the fast one" $corner_scale]
set balance_cells {}

# Balance the shared tree at its tips, cluster by cluster, then each tip by the registers below it
# First the shared tree alone: the arrival at every tip's clock pin is brought to the latest one less the
# tolerance, by delay cells ahead of the clusters of the second level and then of the first. Within a cluster
# the tips' clock pins are reached within a few picoseconds, so the delay that they lack is common to them and
# one chain of cells ahead of the cluster's buffer serves all of them. Cells there switch in every cycle, so
# this takes far fewer of them than balancing each tip alone by the registers below it.
# Then the tips: each register tip's middle (the middle of its registers' arrivals) is brought within the
# tolerance of the latest middle less the tolerance, so that no branch ends more than the tolerance from it on
# either side. The memories' tips are balanced with the shared tree, and set to their own lead below.
proc tip_arrivals {} {
  set arrivals {}
  foreach tip $::tips {
    set pin [lindex $tip 2]
    dict set arrivals $pin [clock_arrival $pin]
  }
  return $arrivals
}
proc tip_middles {} {
  set middles {}
  foreach entry $::register_tips {
    lassign [branch_spread $entry] earliest latest
    dict set middles $entry [expr {($earliest + $latest) / 2}]
  }
  return $middles
}
proc delay_chain {pin missing limit name} {
  set cells 0
  set load [pin_load [list $pin]]
  while {$cells < $limit} {
    set chosen ""
    foreach candidate $::balance_choices {
      set delay [cell_delay [dict get $::buffers [lindex $candidate 0]] $::slew_plan $load]
      if {$delay <= $missing + 0.02} {
        set chosen [lindex $candidate 0]
        set chosen_delay $delay
      }
    }
    if {$chosen eq ""} break
    set inst [insert_buffer -buffer_cell $chosen -load_pins $pin -location [pin_point $pin] -buffer_name $name -net_name $name]
    lappend ::balance_cells [[ord::get_db_block] findInst [get_full_name $inst]]
    set missing [expr {$missing - $chosen_delay}]
    set pin [get_pins [get_full_name $inst]/[get_property [lindex [get_pins -of_objects $inst -filter "direction == input"] 0] lib_pin_name]]
    set load [pin_load [list $pin]]
    incr cells
    if {$missing <= 0.05} break
  }
  return $cells
}
proc tips_below {input} {
  lassign [dict get $::level_entries $input] level pins
  if {$level == 1} {
    return $pins
  }
  concat {*}[lmap pin $pins { tips_below $pin }]
}
proc balance_clusters {level tolerance {target ""}} {
  set arrivals [tip_arrivals]
  if {$target eq ""} {
    set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $tolerance}]
  }
  set delayed 0
  set cells 0
  dict for {input entry} $::level_entries {
    if {[lindex $entry 0] != $level} continue
    set common [tcl::mathfunc::min {*}[lmap pin [tips_below $input] { expr {$target - [dict get $arrivals $pin]} }]]
    if {$common <= $tolerance} continue
    set name [regsub -all {[^A-Za-z0-9_]+} [get_full_name [get_cells -of_objects $input]] _]_balance
    set added [delay_chain $input $common $::cluster_balance_limit $name]
    if {$added} {
      incr delayed
      incr cells $added
    }
  }
  puts [format "clock balance: %d clusters of level %d of the shared tree delayed by %d cells toward the target %.3f ns at the tips" \
    $delayed $level $cells $target]
  estimate_tree_wires
  set arrivals [dict values [tip_arrivals]]
  puts [format "clock balance: the tips' clock pins now at %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $target
}
set cluster_balance_limit 2

# Delay each branch at its root until its latest tip meets the tips' target
# The target is the latest tip less the tolerance, as for the clusters, which are then balanced together.
set branch_balance_limit 3
dict for {branch root} $branch_roots {
  set arrivals [tip_arrivals]
  set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - 0.05}]
  set pins [lmap tip [dict get $branch_tips $branch] { lindex $tip 2 }]
  set missing [tcl::mathfunc::min {*}[lmap pin $pins { expr {$target - [dict get $arrivals $pin]} }]]
  set added 0
  if {$missing > 0.05} {
    set added [delay_chain $root $missing $branch_balance_limit [regsub -all {[^A-Za-z0-9_]+} [get_full_name [get_cells -of_objects $root]] _]_balance]
    estimate_tree_wires
  }
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  puts [format "clock branch: %s lacked %.3f ns at its latest tip, %d cells at its root, its tips now at %.3f to %.3f ns against %.3f ns" \
    $branch $missing $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

set tip_target [balance_clusters 2 0.05]
balance_clusters 1 0.05 $tip_target

# Size each group's driver so that the delay from its tip to the middle of its registers comes near the median
# The delay below a tip (clone or tip buffer, group driver, leaves) is sized above on estimates before any
# wire is timed, and it spreads once timed on the global route, so each early tip would take a delay cell
# that switches in every cycle. A driver whose registers come more than 40 ps after the median takes the next
# larger size, and one more than 40 ps before it the next smaller size whose slew into its load stays within
# the plan. A group of one leaf has its balance cell changed the same way, among the buffers and delay cells
# within the stage plan by their delay. Two rounds are run, each timed on the global route again, since a
# third round or the larger delay cells push single-leaf tips far too late.
proc group_cell_of {tip} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $tip]]]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  error "no group cell below [get_full_name $tip]"
}
proc resize_groups {tolerance} {
  set by_delay {}
  foreach candidate [lsort -real -index 1 $::delays] {
    if {[lindex $candidate 1] <= $::stage_delay_plan} {
      lappend by_delay [lindex $candidate 0]
    }
  }
  for {set round 1} {$round <= 2} {incr round} {
    set resized {}
    set middles [tip_middles]
    set below {}
    foreach tip $::register_tips {
      dict set below $tip [expr {[dict get $middles $tip] - [clock_arrival $tip]}]
    }
    set sorted [lsort -real [dict values $below]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set larger 0
    set smaller 0
    dict for {tip delay} $below {
      set inst [group_cell_of $tip]
      set cell [[$inst getMaster] getName]
      set sizes [expr {[string match clock_group_balance* [$inst getName]] ? $by_delay : $::drivers}]
      set index [lsearch -exact $sizes $cell]
      if {$index < 0} continue
      set loads {}
      set points [list [center $inst]]
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lappend points [center [$iterm getInst]]
        }
      }
      set step 0
      if {$delay > $median + $tolerance} {
        set step [expr {[string match clock_group_balance* [$inst getName]] ? -1 : 1}]
      } elseif {$delay < $median - $tolerance} {
        set step [expr {[string match clock_group_balance* [$inst getName]] ? 1 : -1}]
      }
      set next [lindex $sizes [expr {$index + $step}]]
      if {!$step || $next eq "" || $index + $step < 0} continue
      lassign [wire_stage [dict get $::buffers $next] $::slew_plan [pin_load $loads] [net_length $points] trunk] next_delay next_slew
      if {$next_slew > $::group_slew_plan} continue
      replace_cell [get_cells [$inst getName]] $next
      $inst setPlacementStatus PLACED
      lappend resized $inst
      if {$delay > $median} { incr larger } else { incr smaller }
    }
    puts [format "clock groups: round %d, delay below the tips %.3f to %.3f ns, median %.3f ns; %d faster and %d slower group cells" \
      $round [lindex $sorted 0] [lindex $sorted end] $median $larger $smaller]
    if {!$larger && !$smaller} break
    # Legalize the resized cells, which were held in place at their old size, and hold them again
    detailed_placement
    foreach inst $resized {
      $inst setPlacementStatus FIRM
    }
    estimate_tree_wires
  }
}
resize_groups 0.04

# Size up the drivers whose pins pass the level's slew plan on the global routes
# The groups' drivers are sized above on the placement's estimate of their wires, and a driver made smaller
# to balance its group can come out slower once its net detours around a macro: on the derivative's first
# full pass a buf_1 driving two leaves 138 um apart read 222 ps at the slow corner once extracted. The
# balance below is timed with the sizes that this leaves.
source flow/clock_slew.tcl
for {set round 1} {$round <= 2} {incr round} {
  set changed [mend_clock_slew $slew_plan "global routes, round $round"]
  if {![llength $changed]} break
  detailed_placement
  foreach inst $changed {
    $inst setPlacementStatus FIRM
  }
  estimate_tree_wires
}
set middles [tip_middles]
set register_target [expr {[tcl::mathfunc::max {*}[dict values $middles]] - 0.05}]
set register_target [balance_branches clk_pix $register_tips 0.05 $register_target]
balance_branches clk_cfg [concat [lmap gate $config_gates { get_pins [$gate getName]/CLK }] [list $config_entry]] 0.04

# Give each memory clock pin its tip: delay cells that set the memory ahead of its read registers by the lead
# A memory's tip of the shared tree is clocked about a clone, a group driver and a leaf before the registers.
# Its target is its earliest read register less the plan's lead, which the read path needs against the
# derates. A memory clocked that much earlier also holds its write data, address and controls as long past
# its clock at the fast corner. The target is held no earlier than the latest register less the plan's
# bound, under 0.6 ns, because routed memory clocks come about 0.06 ns earlier against the latest register
# than on this estimate, and the skew over every sink must keep its 0.6 ns limit. Where the bound binds, the
# read registers' leaves are delayed below. Every memory pin gets at least one cell, so the tips all lead to
# the same structure, and at most three.
set read_lead $memory_read_lead
set register_latest 0.0
set register_total 0.0
set registers 0
foreach pin [all_registers -clock_pins -rise_clock clk_pix] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} continue
  if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
  set arrival [clock_arrival $pin]
  set register_latest [expr {max($register_latest, $arrival)}]
  set register_total [expr {$register_total + $arrival}]
  incr registers
}
puts [format "memory clocks: %d registers of clk_pix arrive at %.3f ns on average, the latest at %.3f ns" $registers \
  [expr {$register_total / $registers}] $register_latest]
set memory_clock_pins [found "memory clock pins (A_CLK)" [get_pins -hierarchical */A_CLK]]
set early_arrivals [lmap pin $memory_clock_pins { clock_arrival $pin }]
set memory_targets {}
set memory_heads {}
foreach pin $memory_clock_pins {
  set macro [get_full_name [get_cells -of_objects $pin]]
  set read_pins [get_pins [regsub {\.u_macro$} $macro {}].rdata*/CLK]
  if {![llength $read_pins]} {
    error "no read registers found for $macro"
  }
  set earliest [tcl::mathfunc::min {*}[lmap read $read_pins { clock_arrival $read }]]
  dict set memory_targets $macro [expr {max($earliest - $read_lead, $register_latest - $memory_lead_bound)}]
  dict set memory_heads $macro [list $pin 0]
}

# Each round puts ahead of every memory pin more than 30 ps short of its target the cell whose delay comes
# nearest the missing time, then times the tree again, since a cell's delay into the chain ahead of it
# differs from its table's at the plan's slew. The first round gives every pin a cell.
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach pin $memory_clock_pins {
    set macro [get_full_name [get_cells -of_objects $pin]]
    lassign [dict get $memory_heads $macro] head cells
    set missing [expr {[dict get $memory_targets $macro] - [clock_arrival $pin]}]
    if {$cells >= 3 || ($cells > 0 && $missing <= 0.03)} continue
    set load [pin_load [list $head]]
    set chosen [lindex $balance_choices 0 0]
    set error Inf
    foreach candidate $balance_choices {
      set delay [cell_delay [dict get $buffers [lindex $candidate 0]] $slew_plan $load]
      if {abs($missing - $delay) < $error} {
        set chosen [lindex $candidate 0]
        set error [expr {abs($missing - $delay)}]
      }
    }
    set inst [insert_buffer -buffer_cell $chosen -load_pins $head -location [pin_point $pin] \
      -buffer_name clock_memory_tip -net_name clock_memory_tip]
    lappend balance_cells [$block findInst [get_full_name $inst]]
    set head [get_pins [get_full_name $inst]/[get_property [lindex [get_pins -of_objects $inst -filter "direction == input"] 0] lib_pin_name]]
    dict set memory_heads $macro [list $head [expr {$cells + 1}]]
    incr added
  }
  if {!$added} break
  estimate_tree_wires
}
foreach pin $memory_clock_pins early $early_arrivals {
  set macro [get_full_name [get_cells -of_objects $pin]]
  puts [format "memory clocks: %s target %.3f ns, from %.3f to %.3f ns by %d cells" $macro [dict get $memory_targets $macro] \
    $early [clock_arrival $pin] [lindex [dict get $memory_heads $macro] 1]]
}

# Clock each line memory's read registers a lead after the memory itself
# A memory's tip sets it ahead of its earliest read register by the lead, unless the skew over every sink
# holds it later. The lead is kept at the plan's on this estimate, since routed clock arrivals move by up to
# 0.1 ns from it. The read registers of a memory hang on leaves of their own below the memory's read gate.
# A delay cell ahead of a leaf whose earliest register comes less than the lead after the memory brings it
# up to that, held so that no register passes the latest register of the tree, which keeps the skew over
# every sink. The registers launch their paths into the window later by as much, which those paths have.
set register_latest 0.0
foreach pin [all_registers -clock_pins -rise_clock clk_pix] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} continue
  if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
  set register_latest [expr {max($register_latest, [clock_arrival $pin])}]
}
set read_delays 0
set line_macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(LINE_MACRO) ? [$inst getName] : [continue]} }]]
found "line memory instances ($::env(LINE_MACRO))" $line_macros
foreach macro $line_macros {
  set line [regsub {^.*\.(u_line[0-9]+)\.u_macro$} $macro {\1}]
  set memory_pin [get_pins $macro/A_CLK]
  set read_pins [get_pins [regsub {\.u_macro$} $macro {}].rdata*/CLK]
  puts "read registers: $macro, [llength $memory_pin] clock pin and [llength $read_pins] read registers"
  if {[llength $memory_pin] != 1 || [llength $read_pins] != 64} {
    error "line memory $macro: expected its clock pin and 64 read registers"
  }
  set memory_arrival [clock_arrival $memory_pin]
  set earliest [tcl::mathfunc::min {*}[lmap pin $read_pins { clock_arrival $pin }]]

  # Group the read registers by the leaf that drives them
  set leaves [dict create]
  foreach pin $read_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  set delayed 0
  dict for {leaf pins} $leaves {
    set leaf_loads [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]
    if {[llength $leaf_loads] != [llength $pins]} continue
    set arrivals [lmap pin $pins { clock_arrival $pin }]
    set missing [expr {min($memory_arrival + $read_lead - [tcl::mathfunc::min {*}$arrivals],
                           $register_latest - [tcl::mathfunc::max {*}$arrivals])}]
    if {$missing <= 0.03} continue
    set leaf_input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
    set chosen ""
    set error $missing
    foreach candidate $balance_choices {
      set delay [cell_delay [dict get $buffers [lindex $candidate 0]] $slew_plan [pin_load [list $leaf_input]]]
      if {$delay <= $missing + 0.02 && abs($missing - $delay) < $error} {
        set chosen [lindex $candidate 0]
        set error [expr {abs($missing - $delay)}]
      }
    }
    if {$chosen eq ""} continue
    set inst [insert_buffer -buffer_cell $chosen -load_pins $leaf_input -buffer_name clock_read_balance \
      -net_name clock_read_balance]
    lappend balance_cells [$block findInst [get_full_name $inst]]
    incr delayed
  }
  if {$delayed > 0} {
    estimate_tree_wires
    incr read_delays $delayed
  }
  set now [tcl::mathfunc::min {*}[lmap pin $read_pins { clock_arrival $pin }]]
  puts [format "read registers: %s memory at %.3f ns, earliest read register %.3f ns (lead %.3f), %d of %d leaves delayed, now %.3f ns (lead %.3f)" \
    $line $memory_arrival $earliest [expr {$earliest - $memory_arrival}] $delayed [dict size $leaves] $now \
    [expr {$now - $memory_arrival}]]
}
puts "read registers: $read_delays delay cells ahead of read register leaves, the latest register at [format %.3f $register_latest] ns"

# Order the scan chains by the clock tree
source flow/scan_order.tcl

# Keep repair from resizing or removing the designed cells and the balance cells
set_dont_touch [lmap inst [concat $designed_cells $balance_cells] { $inst getName }]

# Keep each pixel clock gate's enable on one net from its source to the gate and its clones, where the plan asks
# A clone is a copy of its gate with its enable on the gate's net. With the derivative's wider groups the
# setup repair rebuilt the enable of two channel request gates for their farther clones (a nor2 and an
# inverter beside the or3 that drives the gate), which the gating check fails although the function is the
# same. The nets from each enable's source, through the buffers that the enables' repair put on them, to
# the gates' and clones' enable pins are held, so repair may size those buffers but not split the nets or
# rebuild their source. rana_dms's repair leaves its enables as they are, and its plan does not ask.
if {[info exists clock_hold_enable_nets] && $clock_hold_enable_nets} {
  set enable_nets {}
  set pending {}
  foreach gate $clones {
    set net [[$gate findITerm GATE] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$gate getName] has no enable net"
    }
    lappend pending $net
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$driver getName]]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set input [lindex [lmap candidate [$driver getITerms] { expr {[$candidate isInputSignal] ? $candidate : [continue]} }] 0]
        if {$input ne "" && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  foreach {name net} $enable_nets {
    $net setDoNotTouch 1
  }
  puts "clock gates: [dict size $enable_nets] enable nets of [llength $clones] gates and clones held from their sources"
}

# Report the skew between registers joined by a path
report_clock_skew

# Repair setup, then hold at both corners
# Hold is repaired here only where it misses, and the ECO brings every end to its target on extracted
# wires. The memories hold their inputs 0.39 to 0.41 ns at the fast corner, so most of these cells pad
# their write data, and a delay cell gives about 0.24 ns. A hold margin here would give many write data pins
# a second cell that the ECO does not need.
repair_timing -setup
repair_timing -hold -hold_margin 0.0 {*}$::env(HOLD_REPAIR_OPTIONS)

# Legalize the tree and repair cells and join them to the rails
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
puts "clock stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns"
puts "clock stage: worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Count the cells from each clock port to each sink against the plan
# Below the distribution point a gated register's path may hold sixteen cells: a fan-out level at the
# distribution point, two spoke segments, two levels of clusters, two balance cells ahead of each of its
# clusters, three at its tip, then the clone, the group's driver, a read register leaf's delay cell and the
# leaf buffer; an ungated register has its tip buffer in the clone's place. A branch's register has the
# trunk buffers up to its branch point, the balance cells at its root, as many cells below that point as
# the band's registers, and the same cells from its clusters down. The configuration clock may hold seven:
# two levels from the port, a balance cell, the gate or driver and three levels of tree. The plan is fixed,
# so that an added trunk buffer or level stops the stage rather than raising the bound.
set planned_levels $clock_levels
set failed {}
if {$trunk_buffers > $clock_trunk_buffers || $distribution_levels > 1 || $shared_levels > 2 || $spoke_segments > 2} {
  lappend failed "clk_pix has $trunk_buffers trunk buffers, $distribution_levels levels at the distribution point,\
    $shared_levels levels of clusters and $spoke_segments spoke segments, planned $clock_trunk_buffers, 1, 2 and 2"
}
set structure_levels [expr {$trunk_buffers + 1 + 2 + 2 + 2 * $cluster_balance_limit + $balance_limit + 4}]
dict for {branch root} $branch_roots {
  set index [lsearch -exact -index 1 $trunk_places $branch]
  set below [expr {$trunk_buffers - 1 - $index + $distribution_levels + $band_spoke_segments + $shared_levels}]
  set structure_levels [expr {max($structure_levels, $index + 1 + $branch_balance_limit + $below + 2 * $cluster_balance_limit + $balance_limit + 4)}]
}
if {$structure_levels > [dict get $planned_levels clk_pix]} {
  lappend failed "the pixel clock's structure allows $structure_levels levels, more than the plan's [dict get $planned_levels clk_pix]"
}

# Hold every register of the pixel clock to one depth
# Balance cells and the read registers' delay cells are left out of the count, since they only add delay;
# a group's balance cell stands in its driver's place and counts.
set register_depths {}
dict for {sink path} [sinks_below [port_net clk_pix]] {
  if {[string match */A_CLK $sink]} continue
  set depth 0
  foreach inst $path {
    set name [$inst getName]
    if {[regexp {_balance[0-9]*$} $name] && ![string match clock_group_balance* $name]} continue
    incr depth
  }
  dict incr register_depths $depth
}
puts "clock depth: clk_pix registers by depth from the port, balance cells aside: [lsort -integer -stride 2 $register_depths]"
if {[dict size $register_depths] != 1} {
  lappend failed "clk_pix registers stand at [dict size $register_depths] depths, planned one"
}
foreach clock {clk_pix clk_cfg} {
  set paths [sinks_below [[$block findBTerm $clock] getNet]]
  set counts {}
  set deepest_sink ""
  set deepest -1
  dict for {sink path} $paths {
    dict incr counts [llength $path]
    if {[llength $path] > $deepest} {
      set deepest [llength $path]
      set deepest_sink $sink
    }
  }
  puts "clock levels: $clock [dict size $paths] sinks, [lindex [lsort -integer [dict keys $counts]] 0] to $deepest cells from the port,\
    planned at most [dict get $planned_levels $clock]; sinks by level: [lsort -integer -stride 2 $counts]"

  # List the deepest path with the distance of each step
  set from [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set previous [list [expr {([$from xMin] + [$from xMax]) / 2.0 / $dbu}] [expr {([$from yMin] + [$from yMax]) / 2.0 / $dbu}]]
  foreach inst [dict get $paths $deepest_sink] {
    set point [center $inst]
    puts [format "clock levels:   %-20s at (%6.0f, %6.0f), %5.0f um from the last, %s" [[$inst getMaster] getName] \
      {*}$point [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}] [$inst getName]]
    set previous $point
  }
  puts "clock levels:   sink $deepest_sink"
  if {$deepest > [dict get $planned_levels $clock]} {
    lappend failed "$clock has $deepest levels, planned at most [dict get $planned_levels $clock]"
  }
}

# Judge both trees at the slow corner in every mode, memory clock pins included
# Each mode's constraints are read into a mode of their own with a slow-corner scene, and the arrivals
# come from that scene's report, since pin properties follow the first mode only. A sink's arrival is its
# late arrival from the rising edge, as in the own clock check. Sinks behind gates that a mode holds closed
# are not clocked in that mode: a sink without an arrival must lie behind a clock gate whose output has no
# arrival either, and only func_binned closes a gate (the cluster taps'). The flow's constraints are dropped
# by the first mode, so this comes last.
set slow_libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $library_corners slow stdcell].lib \
  $::env(SRAM_DIR)/lib/$::env(LINE_MACRO)_[dict get $library_corners slow sram].lib \
  $::env(SRAM_DIR)/lib/$::env(MAP_MACRO)_[dict get $library_corners slow sram].lib]
set limits {insertion 3.0 skew 0.6}
set sink_pins {}
set sink_paths {}
foreach clock {clk_pix clk_cfg} {
  dict set sink_paths $clock [sinks_below [[$block findBTerm $clock] getNet]]
  dict set sink_pins $clock [dict keys [dict get $sink_paths $clock]]
}
set may_close {func_full 0 func_binned 1 scan_shift 0}

# Find the clock gate on a sink's path that the mode holds closed, or return nothing
proc closed_gate {clock mode path} {
  foreach inst $path {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    with_output_to_variable text { report_arrival -scene ${mode}_slow -digits 4 [get_pins [$inst getName]/GCLK] }
    if {[string first "($clock ^) r " $text] < 0} {
      return [$inst getName]
    }
  }
  return ""
}
estimate_tree_wires
foreach mode {func_full func_binned scan_shift} {
  read_sdc -mode $mode constraints/${design}_$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  set_scene ${mode}_slow
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  foreach clock {clk_pix clk_cfg} {
    set head "($clock ^) r "
    set arrivals {}
    set closed 0
    foreach name [dict get $sink_pins $clock] {
      with_output_to_variable text { report_arrival -scene ${mode}_slow -digits 4 [get_pins $name] }
      set at [string first $head $text]
      if {$at < 0} {
        set gate [closed_gate $clock $mode [dict get $sink_paths $clock $name]]
        if {$gate eq "" || ![dict get $may_close $mode]} {
          lappend failed "$mode: $clock does not reach $name[expr {$gate eq "" ? "" : ", behind the closed gate $gate"}]"
        }
        incr closed
        continue
      }
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "arrival of $clock at $name not understood: $text"
      }
      lappend arrivals $late
    }
    if {![llength $arrivals]} {
      lappend failed "$mode: $clock reaches no sink"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set insertion [lindex $arrivals end]
    set skew [expr {$insertion - [lindex $arrivals 0]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock tree: %s %s %d sinks, %d behind closed gates, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $mode $clock [llength $arrivals] $closed [lindex $arrivals 0] $insertion $mean $skew]
    if {$insertion > [dict get $limits insertion]} {
      lappend failed [format "%s: %s insertion %.3f ns, at most %.1f ns" $mode $clock $insertion [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
      lappend failed [format "%s: %s skew %.3f ns, at most %.1f ns" $mode $clock $skew [dict get $limits skew]]
    }
  }
}
# A stage off its plan stops, and leaves its database under another name for the paths and the picture
if {[llength $failed]} {
  write_db $::env(OUT)/$design.failed.odb
  error "clock trees off their plan or over their limits: [join $failed {; }]"
}

check_spares "clock tree"
write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v
