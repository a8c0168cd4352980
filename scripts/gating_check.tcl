# Clock-gated flops

source scripts/read_layout.tcl
read_libraries slow_1p08V_125C
set table [eco_table_read]

set gate_cell sg13g2_slgcp_1
set share_limit 90.0

# Classify the cell that drives a clock net
# Buffers and inverters pass the clock on, so the search goes on at their input.
proc driver_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $::gate_cell} { return gate }
  if {![info exists ::pass_through($master)]} {
    set library_cell [lindex [get_lib_cells */$master] 0]
    set ::pass_through($master) [expr {$library_cell ne "" &&
      ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
  }
  if {$::pass_through($master)} { return buffer }
  return "other:$master"
}

# Trace a clock net back to a clock gate, a port or another driver
proc trace_net {net} {
  set name [get_full_name $net]
  if {[info exists ::traced($name)]} { return $::traced($name) }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $drivers] != 1} {
    set result [expr {[llength $ports] ? "port [get_full_name [lindex $ports 0]]" : "no single driver on $name"}]
  } else {
    set driver [lindex $drivers 0]
    set kind [driver_kind $driver]
    if {$kind eq "gate"} {
      set result gated
    } elseif {$kind eq "buffer"} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set result [trace_net [get_nets -of_objects [lindex $input 0]]]
    } else {
      set result "[string range $kind 6 end] [get_full_name $driver]"
    }
  }
  set ::traced($name) $result
  return $result
}

# Name the clock gate that a clock net comes from through buffers and inverters, or nothing
proc gate_name {net} {
  for {set step 0} {$step < 100} {incr step} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set kind [driver_kind [lindex $drivers 0]]
    if {$kind eq "gate"} { return [get_full_name [get_cells -of_objects [lindex $drivers 0]]] }
    if {$kind ne "buffer"} { return "" }
    set input [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"]
    set net [get_nets -of_objects [lindex $input 0]]
  }
  return ""
}

# Trace every flop's clock pin, leaving out the memories
# Spare flops, whose names begin with spare_, are counted apart as well. They sit on gated nets of their
# domain, so they count in the share like any other flop on a gated net. A flop that the change's table
# takes is a functional flop, gated or not as it is wired.
set flops 0
set gated 0
set ungated {}
set spare_flops 0
set spare_gated 0
set spare_ungated {}
set taken_seen {}
set taken_wrong {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  set name [get_full_name $cell]
  set spare [expr {[string match spare_* $name] && ![dict exists $table $name]}]
  incr flops
  incr spare_flops $spare
  set result [trace_net [get_nets -of_objects $pin]]
  if {[dict exists $table $name] && [dict get $table $name kind] ne "flop"} {
    lappend taken_wrong "$name is a flop, the table names it a [dict get $table $name kind]"
  } elseif {[dict exists $table $name]} {
    set want [eco_clock_gate [dict get $table $name clock]]
    set have [expr {$result eq "gated" ? [gate_name [get_nets -of_objects $pin]] : ""}]
    dict set taken_seen $name 1
    puts "gating: taken flop $name [expr {$result eq "gated" ? "gated by $have" : "ungated ($result)"}]"
    if {$have ne $want} {
      lappend taken_wrong "$name [expr {$have eq "" ? "is ungated" : "is gated by $have"}], the table wants [expr {$want eq "" ? "it ungated" : "it gated by $want"}]"
    }
  }
  if {$result eq "gated"} {
    incr gated
    incr spare_gated $spare
  } elseif {$spare} {
    lappend spare_ungated [list $name $result]
  } else {
    lappend ungated [list $name $result]
  }
}
expect {$flops > 0} "$flops flops found, $spare_flops of them spare"
if {!$flops} { exit 1 }

# List the ungated flops by module, with their registers
set modules {}
foreach entry $ungated {
  lassign $entry name source
  set module [expr {[string first . $name] > 0 ? [string range $name 0 [string first . $name]-1] : "rana_dms"}]
  regsub {\$.*$} [lindex [split $name .] end] {} register
  regsub {\[[0-9]+\]$} $register {} register
  dict lappend modules $module "$register ($source)"
}
dict for {module registers} $modules {
  set counts {}
  foreach register $registers { dict incr counts $register }
  puts "gating: $module has [llength $registers] ungated flops"
  dict for {register count} $counts { puts [format "gating:   %4d  %s" $count $register] }
}

# List the ungated spare flops by name
foreach entry $spare_ungated {
  lassign $entry name source
  puts "gating: spare flop $name is ungated ($source)"
}

# Compare the gated share with the target
set share [expr {100.0 * $gated / $flops}]
expect {$share >= $share_limit} [format "%d of %d flops (%.1f%%) are clocked through %s, at least %.0f%%" \
  $gated $flops $share $gate_cell $share_limit]

# Report the spare flops and the share without them
# Each spare flop joins a gated net of its domain when it is inserted, so an ungated one fails here.
set functional_flops [expr {$flops - $spare_flops}]
set functional_gated [expr {$gated - $spare_gated}]
set functional_share [expr {$functional_flops ? 100.0 * $functional_gated / $functional_flops : 0.0}]
puts [format "gating: functional flops %d of %d (%.1f%%) gated, without the spare flops" \
  $functional_gated $functional_flops $functional_share]
if {$spare_flops} {
  expect {$spare_gated == $spare_flops} "$spare_gated of $spare_flops [expr {[dict size $table] ? "unused " : ""}]spare flops are clocked through $gate_cell"
} else {
  puts "gating: no spare flops in the layout"
}

# Hold each taken flop to the clock that the table names
if {[dict size $table]} {
  set listed [eco_cells $table flop]
  set missing [lmap name $listed { if {[dict exists $taken_seen $name]} continue; set name }]
  expect {[llength $missing] == 0} "the [llength $listed] taken flops of the table are flops of the layout ([llength $missing] not)"
  foreach name $missing { puts "check:       $name is not a flop of the layout" }
  expect {[llength $taken_wrong] == 0} "each taken flop is gated or not as the table says ([llength $taken_wrong] not)"
  foreach line $taken_wrong { puts "check:       $line" }
}

set summary [open $::env(OUT)/gating.txt w]
puts $summary [format "gated_pct %.2f gated %d flops %d spare_gated %d spare_flops %d functional_pct %.2f" \
  $share $gated $flops $spare_gated $spare_flops $functional_share]
close $summary

puts "gating check: $failures failures"
exit [expr {$failures > 0}]
