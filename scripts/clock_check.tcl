# Clock insertion delay and skew

source scripts/read_layout.tcl
read_libraries slow_1p08V_125C
set table [eco_table_read]

# Read the mode's constraints with the tree built and the clocks propagated
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/rana_dms_$mode.sdc
set_propagated_clock [all_clocks]
set parasitics [read_parasitics $::env(CHECK_SPEF)]

# Insertion delay and skew limits
set insertion_limit 3.0
set skew_limit 0.6

# Collect the late arrival of each clock's rising edge at its sinks
# A sink's rise and fall arrivals come from different source edges, and the smaller of the two is the
# one of the rising edge whether or not the path inverts, as long as the insertion delay stays under
# half a period. Skew is the spread of these late arrivals, so the 5% derate of the constraints scales
# every sink alike and does not widen it. Spare flops, whose names begin with spare_, are sinks of the
# tree like any other flop and are judged with them; they are also counted apart. A flop that the change's
# table takes is a functional sink, and must be one of clk_cfg.
set macro_pins [get_pins -hierarchical */A_CLK]
set reached {}
set taken_sinks {}
set report $::env(OUT)/clock_$mode.txt
set summary [open $report w]
foreach clock {clk_pix clk_cfg} {
  set sinks {}
  set spare_arrivals {}
  set flops 0
  set macros 0
  set stopped 0
  set spare_stopped 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "arrival of $clock at [get_full_name $pin] not understood: $rise, $fall"
    }
    set arrival [expr {min($rise, $fall)}]
    set owner [get_full_name [get_cells -of_objects $pin]]
    set spare [expr {[string match spare_* $owner] && ![dict exists $table $owner]}]
    if {[dict exists $table $owner] && abs($arrival) <= 1e6} { dict lappend taken_sinks $owner [list $clock $arrival] }
    if {abs($arrival) > 1e6} {
      incr stopped
      incr spare_stopped $spare
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival [expr {!$spare}]]
    if {$spare} { lappend spare_arrivals $arrival }
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      incr macros
      lappend reached [get_full_name $pin]
    } else {
      incr flops
    }
  }
  set spares [llength $spare_arrivals]
  expect {[llength $sinks] > 0} "$mode: $clock reaches [llength $sinks] sinks, $flops flop clock pins ($spares of them spare) and $macros memory clock pins"
  if {$stopped} {
    puts "clock: $mode $clock stops before $stopped register clock pins ($spare_stopped of them spare), at gates that the mode holds closed"
  }
  if {![llength $sinks]} continue

  # Sort by arrival and report the spread
  set sinks [lsort -real -index 1 $sinks]
  set earliest [lindex $sinks 0 1]
  set latest [lindex $sinks end 1]
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [lindex $sink 1]}] }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock: %s %s arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" $mode $clock $earliest $mean $latest $skew]

  # Give the spare flops' arrivals and the skew of the other sinks beside the figures over every sink
  set functional {}
  foreach sink $sinks {
    if {[lindex $sink 2]} { lappend functional [lindex $sink 1] }
  }
  set functional_skew [expr {[llength $functional] ? [lindex $functional end] - [lindex $functional 0] : 0.0}]
  if {$spares} {
    puts [format "clock: %s %s %d spare flop sinks arrive %.3f to %.3f ns; without them skew %.3f ns over %d sinks" \
      $mode $clock $spares [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals] \
      $functional_skew [llength $functional]]
  }
  puts $summary [format "%s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f parasitics %s spare_sinks %d functional_skew %.3f" \
    $mode $clock [llength $sinks] $earliest $mean $latest $skew $parasitics $spares $functional_skew]
  expect {$latest <= $insertion_limit} [format "%s: %s insertion delay %.3f ns, at most %.1f ns" $mode $clock $latest $insertion_limit]
  expect {$skew <= $skew_limit} [format "%s: %s skew %.3f ns, at most %.1f ns" $mode $clock $skew $skew_limit]

  # List the latest sinks against the earliest
  set count [expr {min(5, [llength $sinks] / 2)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sinks end-$index] late_pin late_time
    lassign [lindex $sinks $index] early_pin early_time
    puts [format "clock:   %.3f ns  %s (%.3f) against %s (%.3f)" \
      [expr {$late_time - $early_time}] $late_pin $late_time $early_pin $early_time]
  }
}
close $summary

# Require each taken flop to be a sink of clk_cfg alone
if {[dict size $table]} {
  set wrong {}
  foreach name [eco_cells $table flop] {
    set arrivals [expr {[dict exists $taken_sinks $name] ? [dict get $taken_sinks $name] : {}}]
    if {[llength $arrivals] == 1 && [lindex $arrivals 0 0] eq "clk_cfg"} {
      puts [format "clock: %s taken flop %s arrives %.3f ns" $mode $name [lindex $arrivals 0 1]]
    } else {
      lappend wrong "$name: [expr {[llength $arrivals] ? "reached by [join [lmap entry $arrivals { lindex $entry 0 }] {, }]" : "reached by no clock"}]"
    }
  }
  expect {[llength $wrong] == 0} "$mode: each of the [llength [eco_cells $table flop]] taken flops is a sink of clk_cfg ([llength $wrong] not)"
  foreach line $wrong { puts "check:       $line" }
}

# Require every memory clock pin to be a sink of a clock
set missing {}
foreach pin $macro_pins {
  if {[get_full_name $pin] ni $reached} { lappend missing [get_full_name $pin] }
}
expect {[llength $macro_pins] == 10 && ![llength $missing]} \
  "$mode: [expr {[llength $macro_pins] - [llength $missing]}] of [llength $macro_pins] memory clock pins are sinks, 10 planned[expr {[llength $missing] ? ", not $missing" : ""}]"

puts "clock check $mode: $failures failures"
exit [expr {$failures > 0}]
