# Clock tree and timing repair of rana_dms

source flow/setup.tcl
read_stage $::env(IN)/rana_dms.odb $::env(FLOW_SDC)
set_routing_resources
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc liberty_cell {name} {
  set start [string first "cell ($name)" $::liberty_text]
  if {$start < 0} {
    error "cell $name is missing from the slow-corner Liberty"
  }
  set end [string first "\n  cell (" $::liberty_text [expr {$start + 1}]]
  set section [string range $::liberty_text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {pin \((\w+)\) \{\s*direction : "input";[^\}]*\scapacitance : ([0-9.eE+-]+);} $section -> pin input_load]} {
    error "no input pin capacitance for $name"
  }
  set tables {}
  foreach kind {cell_rise cell_fall rise_transition fall_transition} {
    dict set tables $kind [liberty_table $section $kind]
  }
  dict set tables input_load $input_load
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

# Read the resistance and capacitance per micron of the trunk's layers from the platform's estimates
# The trunk and the spokes are routed on Metal4 and Metal5, so a wire's values are the mean of the two.
set trunk_layers {Metal4 Metal5}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set wire_resistance 0.0
set wire_capacitance 0.0
foreach layer $trunk_layers {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    error "no values for $layer in setRC.tcl"
  }
  set wire_resistance [expr {$wire_resistance + $resistance / [llength $trunk_layers]}]
  set wire_capacitance [expr {$wire_capacitance + $capacitance / [llength $trunk_layers]}]
}

proc clock_arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Find the buffers that the flow may use, with their Liberty tables
set buffers {}
foreach cell [get_lib_cells -filter "is_buffer == 1 && dont_use == 0"] {
  set name [get_name $cell]
  if {![dict exists $buffers $name]} {
    dict set buffers $name [liberty_cell $name]
  }
}

# Choose the trunk buffer and its spacing
# The trunk uses the buffer and spacing that carry the clock fastest per millimetre at the slow corner,
# as the specification's clock tree section derives.
set trunk_cell ""
set trunk_speed Inf
dict for {name tables} $buffers {
  for {set spacing 100} {$spacing <= 1500} {incr spacing 25} {
    lassign [repeated_stage $tables $spacing $wire_resistance $wire_capacitance] delay slew
    set speed [expr {$delay / $spacing * 1000}]
    if {$speed < $trunk_speed} {
      lassign [list $name $spacing $speed $delay $slew] trunk_cell trunk_spacing trunk_speed trunk_delay trunk_slew
    }
  }
}
puts [format "clock trunk: %s every %d um, %.3f ns a stage, %.3f ns per mm, slew %.3f ns at each input" \
  $trunk_cell $trunk_spacing $trunk_delay $trunk_speed $trunk_slew]

# Find the pixel clock's gates and its ungated sinks on the port's net
set gates {}
set ungated {}
foreach iterm [[[$block findBTerm clk_pix] getNet] getITerms] {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_clock_gate]} {
    lappend gates $inst
  } else {
    lappend ungated $pin
  }
}
if {![llength $gates]} {
  error "no clock gate hangs on clk_pix"
}

# Set the distribution point at the middle of the gate cluster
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
set gate_points [lmap gate $gates { center $gate }]
set distribution [centroid $gate_points]

# Insert one buffer ahead of the given pins and return its input pin
proc insert_driver {cell pins location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::designed_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set designed_cells {}

# Gather sinks into groups of neighbours
# A group holds the sinks within 250 um of its first member, in order from west to east.
proc pin_point {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc sink_groups {pins} {
  set groups {}
  foreach item [lsort -real -index 0 [lmap pin $pins { concat [pin_point $pin] [list $pin] }]] {
    lassign $item x y pin
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 250} {
        lset groups $index end+1 $item
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $item]
    }
  }
  return $groups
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

# Give each group of sinks a driver at its middle, behind a spoke of trunk buffers from the origin
# The spoke takes the trunk's spacing and starts with a buffer at the origin, unless the group lies within
# 150 um of it. Returns the spokes' entry pins and the nets of the group drivers.
proc spokes {pins origin} {
  set entries {}
  set nets {}
  foreach group [sink_groups $pins] {
    set middle [centroid [lmap item $group { lrange $item 0 1 }]]
    set entry [insert_driver $::trunk_cell [lmap item $group { lindex $item 2 }] $middle clock_group]
    lappend ::group_entries $entry
    lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $entry] -filter "direction == output"]]]
    set length [expr {abs([lindex $middle 0] - [lindex $origin 0]) + abs([lindex $middle 1] - [lindex $origin 1])}]
    if {$length > 150} {
      set segments [expr {int(ceil($length / $::trunk_spacing))}]
      for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
        set entry [insert_driver $::trunk_cell [list $entry] [path_point $origin $middle [expr {$length * $index / $segments}]] clock_spoke]
      }
    }
    lappend entries $entry
  }
  list $entries $nets
}

# Drive a list of entry pins through levels of at most eight loads
# The kit's fan-out limit of 8 holds on clock nets too. Loads are grouped in order of place, so each
# driver serves neighbours. Returns the remaining entries, at most eight, and the number of levels.
proc fan_out_levels {entries name} {
  set levels 0
  while {[llength $entries] > 8} {
    set groups [expr {int(ceil([llength $entries] / 8.0))}]
    set size [expr {int(ceil([llength $entries] / double($groups)))}]
    set placed [lsort -real -index 1 [lsort -real -index 0 [lmap pin $entries {
      concat [center [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]] [list $pin]
    }]]]
    incr levels
    set next {}
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
      set group [lrange $placed $start [expr {$start + $size - 1}]]
      set location [centroid [lmap item $group { lrange $item 0 1 }]]
      lappend next [insert_driver $::trunk_cell [lmap item $group { lindex $item 2 }] $location $name]
    }
    set entries $next
  }
  list $entries $levels
}

# Carry the clock below each gate to its groups of registers by spokes
# The gates stand at the distribution point, up to 1.6 mm from their registers. The tree builder crossed
# that distance with a cell every 150 um and padded the far branches, 11 to 14 levels below a gate, and
# the depth changed with the placement. Spokes of trunk buffers cross it instead, so the builder only
# builds the small tree of each group.
set group_nets {}
set group_entries {}
set spoke_levels 0
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [spokes $loads [center $gate]] gate_entries nets
  lassign [fan_out_levels $gate_entries clock_gate_fanout] gate_entries levels
  set spoke_levels [expr {max($spoke_levels, $levels)}]
  lappend group_nets {*}$nets
}

# Carry the clock from the distribution point to the ungated sinks and the memory clock pins by spokes
# These sinks lie all over the die, from the map memories at the west edge to the line memories and the
# lanes' far ends. One tree over all of them from the distribution point took 9 to 20 levels, as the
# placement moved its farthest sinks, and set the depth that every gated branch was then padded to.
lassign [spokes $ungated $distribution] ungated_entries nets
lappend group_nets {*}$nets
puts "clock trunk: [llength $gates] gates and [llength $ungated_entries] ungated spokes, [llength $group_nets] groups of sinks"

# Drive the gates and the ungated spokes through levels of at most eight loads
lassign [fan_out_levels [concat [lmap gate $gates { get_pins [$gate getName]/CLK }] $ungated_entries] clock_distribution] \
  entries distribution_levels

# Run the trunk from the port east along the south edge, then north to the distribution point
# The trunk starts with a buffer at the port, so that the neighbour's port buffer drives one input, and
# ends at the distribution point. The path keeps clear of the map memories at the west edge.
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] / double($dbu) + 5.0}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
lassign $distribution end_x end_y
set east [expr {abs($end_x - $start_x)}]
set trunk_length [expr {$east + abs($end_y - $start_y)}]
set segments [expr {max(1, int(ceil($trunk_length / $trunk_spacing)))}]
set step [expr {$trunk_length / $segments}]
set trunk_buffers [expr {$segments + 1}]
for {set index $segments} {$index >= 0} {incr index -1} {
  set along [expr {$index * $step}]
  if {$along <= $east} {
    set location [list [expr {$start_x + $along * ($end_x > $start_x ? 1 : -1)}] $start_y]
  } else {
    set location [list $end_x [expr {$start_y + ($along - $east) * ($end_y > $start_y ? 1 : -1)}]]
  }
  set entries [list [insert_driver $trunk_cell $entries $location clock_trunk]]
}
puts [format "clock trunk: %d buffers over %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %.0f um apart" \
  $trunk_buffers $trunk_length $start_x $start_y $end_x $end_y $step]
puts "clock trunk: $distribution_levels distribution levels, up to $spoke_levels fan-out levels below a gate"

# Give the configuration clock's ungated sinks a driver of their own at their middle
# The port's net then holds the gates and that driver, and every branch below it can be delayed alone.
set config_net [[$block findBTerm clk_cfg] getNet]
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
set config_points [lmap pin $config_ungated { center [$block findInst [get_full_name [get_cells -of_objects $pin]]] }]
set config_entry [insert_driver $trunk_cell $config_ungated [centroid $config_points] clock_config_ungated]
set config_ungated_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $config_entry] -filter "direction == output"]]]

# Route the designed nets on the trunk's layers
set designed_nets {}
foreach inst $designed_cells {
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

# Build the trees of the groups and of the configuration clock
# Only the listed nets get a tree, so the trunk, the spokes and the gates' nets stay as built. The builder
# balances no tree against another, so the branches are balanced below. Left to time the data paths, it
# padded a tree of four sinks with seven cells, so it builds without timing. The kit's fan-out limit of 8
# holds on clock nets too, and a cell at least every 150 um keeps the edges sharp.
set tree_nets $group_nets
foreach gate $config_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets $config_ungated_net [$config_net getName]
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.3 -no_timing -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# Split every clock net that the builder left with more than eight loads
# Without timing, the builder leaves a group of up to about 40 sinks on its driver where the slew allows,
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
    fan_out_levels $loads clock_fanout
    incr split
  }
}
puts "clock trunk: $split nets of the builder split to at most eight loads"
detailed_placement
estimate_parasitics -placement
set gate_arrivals [lsort -real [lmap gate $gates { clock_arrival [get_pins [$gate getName]/CLK] }]]
puts [format "clock trunk: the gates clocked at %.3f to %.3f ns" [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]

# Count port budgets from the tree's mean arrival from now on
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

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

# Find the earliest and latest arrival below each branch's entry pin
proc branch_spread {entry} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $entry]]]
  set arrivals {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach pin [dict keys [sinks_below [$output getNet]]] {
        lappend arrivals [clock_arrival [get_pins $pin]]
      }
    }
  }
  if {![llength $arrivals]} {
    error "no sink below [get_full_name $entry]"
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Nominal delay of each buffer, from a 0.1 ns slew into 10 fF
set delays {}
dict for {name tables} $buffers {
  lappend delays [list $name [cell_delay $tables 0.1 0.01]]
}
set delays [lsort -real -index 1 $delays]
set finest_cell [lindex $delays 0 0]

# Delay the early branches of a clock until their middles meet the latest
# Each round puts the slowest buffer that does not overshoot ahead of every entry pin still short of the
# target, so a branch gets few cells for a large delay.
proc balance_branches {clock entries tolerance} {
  for {set round 1} {$round <= 8} {incr round} {
    set middles {}
    foreach entry $entries {
      lassign [branch_spread $entry] earliest latest
      lappend middles [expr {($earliest + $latest) / 2}]
    }
    set target [tcl::mathfunc::max {*}$middles]
    set short 0
    foreach entry $entries middle $middles {
      set missing [expr {$target - $middle}]
      if {$missing <= $tolerance} continue
      set chosen ""
      foreach candidate $::delays {
        if {[lindex $candidate 1] <= $missing} { set chosen [lindex $candidate 0] }
      }
      if {$chosen eq ""} continue
      set name [regsub -all {[^A-Za-z0-9_]+} [get_full_name [get_cells -of_objects $entry]] _]_balance
      set inst [insert_buffer -buffer_cell $chosen -load_pins $entry -buffer_name $name -net_name $name]
      lappend ::balance_cells [[ord::get_db_block] findInst [get_full_name $inst]]
      incr short
    }
    set latest [lindex $entries [lsearch -exact -real $middles $target]]
    puts [format "clock balance: %s round %d, branch middles %.3f to %.3f ns, the latest below %s, %d cells added" \
      $clock $round [tcl::mathfunc::min {*}$middles] $target [get_full_name $latest] $short]
    if {!$short} break
    estimate_parasitics -placement
  }
}
set balance_cells {}
balance_branches clk_pix $group_entries 0.04
balance_branches clk_cfg [concat [lmap gate $config_gates { get_pins [$gate getName]/CLK }] [list $config_entry]] 0.04

# Delay each memory clock pin to the registers' mean arrival
# The memories' clock pins hang on the ungated branch with short wires of their own. Once routed and
# extracted, such pins were clocked 1.93 to 2.18 ns after the port and the registers 2.25 to 2.65 ns, where
# the placement estimate had shown less. Buffers ahead of each memory clock pin bring it up to the
# registers' mean arrival, where the routed registers spread least. The memory read path loses the added
# delay, and the hold repair below pads the memory inputs for it.
set memory_clock_pins [get_pins -hierarchical */A_CLK]
set total 0.0
set registers 0
foreach pin [all_registers -clock_pins -rise_clock clk_pix] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} continue
  if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
  set total [expr {$total + [clock_arrival $pin]}]
  incr registers
}
set memory_clock_target [expr {$total / $registers}]
puts [format "memory clocks: %d registers of clk_pix arrive at %.3f ns on average" $registers $memory_clock_target]

# Add one buffer a round to every pin still more than 50 ps short of the target
set early_arrivals [lmap pin $memory_clock_pins { clock_arrival $pin }]
proc short_pins {pins target} {
  lmap pin $pins { expr {[clock_arrival $pin] < $target - 0.05 ? $pin : [continue]} }
}
set short [short_pins $memory_clock_pins $memory_clock_target]
for {set round 1} {[llength $short] > 0 && $round <= 8} {incr round} {
  foreach pin $short {
    set macro [get_full_name [get_cells -of_objects $pin]]
    set inst [insert_buffer -buffer_cell $finest_cell -load_pins $pin -buffer_name memory_clock_delay \
      -net_name [regsub -all {[^A-Za-z0-9_]+} $macro _]_clock]
    lappend balance_cells [$block findInst [get_full_name $inst]]
  }
  estimate_parasitics -placement
  set short [short_pins $short $memory_clock_target]
}
foreach pin $memory_clock_pins early $early_arrivals {
  puts [format "memory clocks: %s from %.3f to %.3f ns" [get_full_name $pin] $early [clock_arrival $pin]]
}

# Keep repair from resizing or removing the designed cells and the balance cells
set_dont_touch [lmap inst [concat $designed_cells $balance_cells] { $inst getName }]

# Report the skew between registers joined by a path
report_clock_skew

# Repair setup, then hold at both corners
# Hold is padded with a margin, since the memories' hold windows are wide (0.38 ns at the fast corner) and
# the wire to their pins is only estimated here. A margin of 0.1 ns doubled the hold buffers to 1,040, and
# those in the channels overflowed the global route at the third channel's mouth, so the few misses that
# routing leaves go to the ECO stage.
repair_timing -setup
repair_timing -hold -hold_margin 0.05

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
# Below the distribution point a pixel clock branch may hold eleven cells: the gate, a fan-out level behind
# it, two spoke buffers for up to 1.6 mm, three balance cells, the group's driver and three levels of the
# group's tree. The configuration clock may hold seven: two levels from the port, a balance cell, the gate
# or driver and three levels of tree. The specification's clock tree section derives both.
set planned_levels [dict create clk_pix [expr {$trunk_buffers + $distribution_levels + 11}] clk_cfg 7]
set failed {}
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
# are not clocked in that mode. The flow's constraints are dropped by the first mode, so this comes last.
set slow_libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $library_corners slow stdcell].lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $library_corners slow sram].lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $library_corners slow sram].lib]
set limits {insertion 3.0 skew 0.6}
set sink_pins {}
foreach clock {clk_pix clk_cfg} {
  dict set sink_pins $clock [dict keys [sinks_below [[$block findBTerm $clock] getNet]]]
}
foreach mode {func_full func_binned scan_shift} {
  read_sdc -mode $mode constraints/rana_dms_$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  set_scene ${mode}_slow
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock {clk_pix clk_cfg} {
    set head "($clock ^) r "
    set arrivals {}
    set closed 0
    foreach name [dict get $sink_pins $clock] {
      with_output_to_variable text { report_arrival -scene ${mode}_slow -digits 4 [get_pins $name] }
      set at [string first $head $text]
      if {$at < 0} {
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
if {[llength $failed]} {
  error "clock trees off their plan or over their limits: [join $failed {; }]"
}

write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
write_verilog $::env(OUT)/rana_dms.v
