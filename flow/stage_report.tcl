# Trial report of a stage

source flow/setup.tcl

# Take one corner a session, so that no two corners mix
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "the stage report takes one corner a session, not '$corner'"
}

# Read the stage in one mode, with the tree built
set mode $::env(MODE)
set ::clock_tree_built 1
read_stage $::env(STAGE)/$::env(DESIGN).odb constraints/$::env(DESIGN)_$mode.sdc
set_propagated_clock [all_clocks]

# Route globally again and estimate the wires from that route, as the clock and route stages do
set_routing_resources
global_route -allow_congestion
estimate_parasitics -global_routing

# Write one line of figures for each item
set report [open $::env(OUT)/stage_${mode}_$corner.txt w]
proc figure {line} {
  puts $::report $line
  puts "stage report: $::mode $::corner: $line"
}

# Slack, from the mode's constraints
figure [format "setup worst %.3f ns, total %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
figure [format "hold worst %.3f ns" [sta::worst_slack -min]]

# Arrival of each clock's rising edge at its sinks
# The smaller of a sink's rise and fall late arrivals is the one of the rising source edge, as in the own
# clock check. A sink behind a gate that the mode holds closed has no arrival and is counted apart. A
# figure that can't be read stops the script, so a missing line never reads as a pass.
proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what not understood: $value"
  }
  return $value
}
foreach clock {clk_pix clk_cfg} {
  set all {}
  set registers {}
  set closed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [number [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]"]
    set fall [number [get_property $pin arrival_max_fall] "arrival at [get_full_name $pin]"]
    set arrival [expr {min($rise, $fall)}]
    if {abs($arrival) > 1e6} {
      incr closed
      continue
    }
    lappend all $arrival
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    error "$clock reaches no register in $mode"
  }
  set all [lsort -real $all]
  set registers [lsort -real $registers]
  figure [format "clock %s: %d sinks, %d behind closed gates, insertion %.3f ns, least %.3f ns, register mean %.3f ns,\
    skew over every sink %.3f ns, register spread %.3f ns" $clock [llength $all] $closed [lindex $all end] [lindex $all 0] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[lindex $all end] - [lindex $all 0]}] \
    [expr {[lindex $registers end] - [lindex $registers 0]}]]
}

# Largest clock slew at the registers' clock pins and at every pin of the trees
set register_slew 0.0
set register_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
  if {$slew > $register_slew} {
    set register_slew $slew
    set register_pin [get_full_name $pin]
  }
}
set tree_slew 0.0
set tree_pin ""
# Walk each clock's tree from its port through buffers, inverters and clock gates, and read every pin on it
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate])} continue
    if {[get_property $cell is_clock_gate] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set nets [concat $nets [tree_nets [$output getNet]]]
      }
    }
  }
  return $nets
}
set block [ord::get_db_block]
foreach clock {clk_pix clk_cfg} {
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
      if {$slew > $tree_slew} {
        set tree_slew $slew
        set tree_pin [get_full_name $pin]
      }
    }
  }
}
figure [format "slew at registers %.1f ps (%s), at the trees' pins %.1f ps (%s)" [expr {$register_slew * 1000}] $register_pin \
  [expr {$tree_slew * 1000}] $tree_pin]
close $report
