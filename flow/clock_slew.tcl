# Clock slew of the trees on extracted wires, and the sizing that mends it in the ECO

# Bound and aim
# The own clock check holds every pin of both clock trees to 0.2 ns at the slow corner, on sign-off's
# extraction. On the derivative's first full pass the ECO's extraction and sign-off's gave the same slew to
# 0.1 ps on the three nets over the bound (226.8, 221.8 and 210.4 ps), so the step aims 10 ps under the
# bound: room for the nets that the hold repair routes again beside a clock net, not for a difference of
# the extractions.
set clock_slew_bound 0.2
set clock_slew_aim 0.19

# Kind of a cell of the trees, from its cell name
proc clock_cell_kind {master} {
  switch -glob -- $master {
    sg13g2_buf_* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_dlygate* { return delay }
    sg13g2_*lgcp* { return gate }
  }
  return ""
}

# Find the drivers of both trees: every buffer, inverter, delay cell and clock gate reached from a clock port
# through cells of the tree, each with its output net
# Flops and memories end the walk. A clock gate is entered by its clock pin and left by its gated output.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_pix clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port has no net"
    }
    lappend nets [$bterm getNet]
  }
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell_kind [[$inst getMaster] getName]] eq "" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list $inst [$output getNet]]
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "no cell of the clock trees found"
  }
  return $found
}

# Worst slew over the input pins on a net at the slow corner
# A pin whose slew the timer cannot give stops the step, since the check that follows would read it as met.
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "clock pin $name not found by the timer"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "slew at $name not understood: $slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# List the tree's nets whose worst pin is over a slew, as {inst net slew}
proc clock_slew_over {limit} {
  set over {}
  foreach item [clock_tree_nets] {
    lassign $item inst net
    set slew [net_worst_slew $net]
    if {$slew > $limit} {
      lappend over [list $inst $net $slew]
    }
  }
  return $over
}

# Input capacitance of a buffer's input pin, in pF, from the first corner's library
proc pin_capacitance {master} {
  set pins [get_lib_pins */$master/A]
  if {[llength $pins] == 0} {
    error "no input pin A of $master in the libraries"
  }
  get_property [lindex $pins 0] capacitance
}

# The next larger buffer of the same kind, or nothing
proc larger_buffer {master} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# The net that drives a cell's clock input, and its driver
proc clock_parent {inst} {
  set input [expr {[clock_cell_kind [[$inst getMaster] getName]] eq "gate" ? "CLK" : "A"}]
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock input net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $net [$iterm getInst]]
    }
  }
  return [list $net NULL]
}

# Move a cell to the middle of the cells that it drives
proc move_to_loads {inst net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] drives no cell"
  }
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x / $count - ([$box xMax] - [$box xMin]) / 2.0)}] \
    [expr {round($y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Mend the nets over the aim
# A buffer takes the next larger size; the largest is left as it is, and the check after the route stops the
# stage if it stays over, since a repeater added in the ECO would put its sinks a level deeper. The kit's clock gates come in one size, so a buffer whose input net
# a gate drives is sized only while that net stays within the aim once the larger input is loaded on it;
# otherwise it keeps its size and moves to the middle of its loads, which shortens its own net. A gate's or
# a delay cell's net over the aim moves its driver the same way. Each pin is read again on the routed and
# extracted wires that follow, so a move that is not enough shows there. Returns the cells changed, and
# logs each with its slew and what was done, and the input capacitance that the sizes add.
proc mend_clock_slew {aim label} {
  set changed {}
  set added 0.0
  foreach item [clock_slew_over $aim] {
    lassign $item inst net slew
    set master [[$inst getMaster] getName]
    set action ""
    if {[clock_cell_kind $master] in {buffer inverter} && [set larger [larger_buffer $master]] ne ""} {
      lassign [clock_parent $inst] parent_net parent
      set before [pin_capacitance $master]

      # Lift the clock stage's hold on the cell for the size change alone
      # The clock stage keeps repair off its cells, and a held cell cannot change its master.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] $larger
      $inst setPlacementStatus PLACED
      set action "sized $master to $larger"
      if {$parent ne "NULL" && [clock_cell_kind [[$parent getMaster] getName]] eq "gate" && [net_worst_slew $parent_net] > $aim} {
        replace_cell [get_cells [$inst getName]] $master
        move_to_loads $inst $net
        set action "kept $master under the clock gate [$parent getName], whose net would pass the aim, and moved it to its loads"
      } else {
        set added [expr {$added + [pin_capacitance $larger] - $before}]
      }
      $inst setDoNotTouch $held
    } elseif {[clock_cell_kind $master] in {buffer inverter}} {
      set action "no larger size, left as it is"
    } else {
      move_to_loads $inst $net
      set action "moved $master to its loads"
    }
    puts [format "clock slew: %s, %s over %.1f ps at %.1f ps: %s" $label [$inst getName] [expr {$aim * 1000}] \
      [expr {$slew * 1000}] $action]
    if {![string match "no larger*" $action]} {
      lappend changed $inst
    }
  }
  puts [format "clock slew: %s, %d tree cells changed, %.1f fF of clock input capacitance added" $label \
    [llength $changed] [expr {$added * 1000}]]
  return $changed
}

# Log the worst tree pin against the bound
proc report_clock_slew {label} {
  set worst 0.0
  set worst_name ""
  set over 0
  foreach item [clock_tree_nets] {
    lassign $item inst net
    set slew [net_worst_slew $net]
    if {$slew > $::clock_slew_bound} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [$inst getName]
    }
  }
  puts [format "clock slew: %s, worst tree net %.1f ps (driven by %s), %d nets over %.0f ps" $label \
    [expr {$worst * 1000}] $worst_name $over [expr {$::clock_slew_bound * 1000}]]
  return $over
}
