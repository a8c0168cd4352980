# Setup endpoints by kind

source flow/setup.tcl

set ::clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]
read_stage $::env(IN)/$::env(DESIGN).odb constraints/$::env(DESIGN)_$::env(MODE).sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.0}]
set mode $::env(MODE)

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

proc master_of {pin_name} {
  set inst [instance_of $pin_name]
  if {$inst eq ""} { return "" }
  return [get_property [get_cells $inst] ref_name]
}

# Kind of an endpoint, first match wins
proc kind_of {start_name start_clock end_name end_clock} {
  set start_master [master_of $start_name]
  set end_master [master_of $end_name]
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossings }
  if {[instance_of $start_name] eq "" || [instance_of $end_name] eq ""} { return ports }
  if {[string match sg13g2_*lgcp* $end_master]} { return clock_gate_enables }
  if {[string match RM_IHPSG13_* $end_master]} { return memory_inputs }
  if {$start_master eq $::env(LINE_MACRO)} { return line_memory_read_data }
  if {$start_master eq $::env(MAP_MACRO)} { return map_memory_read_data }
  if {[string match [core_name u_window].* $end_name]} { return window }
  if {[string match [core_name u_lane0].* $end_name] || [string match [core_name u_lane1].* $end_name]} { return lanes }
  regexp "^[string map {. \\.} $::env(CORE_PATH)](\[^./\]+)" $end_name -> unit
  return "other_$unit"
}

# Collect the endpoints under LIMIT ns of setup slack
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set rows {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set slack [get_property $path slack]
  set kind [kind_of $start_name $start_clock $end_name $end_clock]
  lappend rows [list $kind $slack $start_name $end_name $start_clock $end_clock]
}

# Endpoints, worst first
set tsv [open $::env(OUT)/endpoints_$mode.tsv w]
puts $tsv "kind\tslack_ns\tstartpoint\tendpoint\tlaunch\tcapture"
foreach row [lsort -real -index 1 $rows] {
  puts $tsv [join [lreplace $row 1 1 [format %.4f [lindex $row 1]]] \t]
}
close $tsv

# Kinds with their counts and worst slack, and the worst paths of each
set kinds [dict create]
foreach row $rows {
  set kind [lindex $row 0]
  dict lappend kinds $kind $row
}
set report [open $::env(OUT)/endpoints_$mode.txt w]
puts $report "mode $mode, setup at the slow corner, endpoints under [format %.3f $limit] ns: [llength $rows]"
puts $report [format "%-26s %9s %10s %12s" kind endpoints "worst ns" "total ns"]
set order {}
dict for {kind members} $kinds {
  set sorted [lsort -real -index 1 $members]
  set total 0.0
  foreach member $members { set total [expr {$total + [lindex $member 1]}] }
  lappend order [list $kind [lindex $sorted 0 1] [llength $members] $total $sorted]
}
set order [lsort -real -index 1 $order]
foreach entry $order {
  lassign $entry kind worst count total
  puts $report [format "%-26s %9d %10.3f %12.2f" $kind $count $worst $total]
  puts [format "endpoints %s: %-26s %6d endpoints, worst %.3f ns, total %.2f ns" $mode $kind $count $worst $total]
}
close $report
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2}]
foreach entry $order {
  lassign $entry kind worst count total sorted
  foreach member [lrange $sorted 0 [expr {$path_count - 1}]] {
    set end [lindex $member 3]
    set start [lindex $member 2]
    set to [expr {[instance_of $end] eq "" ? [get_ports $end] : [get_pins $end]}]
    set from [expr {[instance_of $start] eq "" ? [get_ports $start] : [get_pins $start]}]
    with_output_to_variable text {
      report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -format full_clock_expanded
    }
    set out [open $::env(OUT)/endpoints_$mode.txt a]
    puts $out "\n=== $kind: [format %.3f [lindex $member 1]] ns"
    puts $out $text
    close $out
  }
}
puts "endpoints $mode: [llength $rows] endpoints under [format %.3f $limit] ns, written to $::env(OUT)/endpoints_$mode.txt"
