# Cell power under one activity

# Read the stage at the typical corner
source scripts/read_layout.tcl
read_libraries typ_1p20V_25C
set run $::env(RUN)

# Read the functional clocks, drivers and loads with the tree built, as the own power check does
set ::clock_tree_built 1
read_sdc [mode_constraints func_full]
set_propagated_clock [all_clocks]

# Read the estimated parasitics
require_file $::env(CHECK_SPEF) "estimated parasitics"
read_spef $::env(CHECK_SPEF)
lassign [unannotated_drivers] missing open
if {$missing > 10} {
  error "$::env(CHECK_SPEF) leaves $missing drivers of the layout without parasitics"
}
puts "parasitics: estimated, from $::env(CHECK_SPEF), $missing drivers without parasitics, and $open open spare and revision outputs"

# Annotate the activity
# Each activity needs a session of its own, so that no pin keeps a value from another run. Sign-off's file
# sets each pin's toggle rate and duty from its own array, which it keeps in ::so. It must reach 95% of the
# pins, as the power check asks; a simulator's dump must reach 99%, as the own check asks.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  require_file $::env(ACTIVITY) "sign-off's activity"
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set least 95.0
  puts "activity: $run, sign-off's activity from $::env(ACTIVITY)"
} else {
  require_file $::env(VCD) "activity of the $run run"
  read_vcd -scope rana_dms_power_top/bench/dut $::env(VCD)
  set least 99.0
  puts "activity: $run, the simulator's dump $::env(VCD)"
}

# Count the pins whose activity came from the run
# The timer counts the pins by the origin of their activity: those that sign-off's file sets, and those that
# a dump names. Every pin with an origin counts, and the share is taken over all of them.
with_output_to_variable annotation { report_activity_annotation }
set origins {}
foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set origins $origin $count
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
if {$pins == 0} {
  error "activity annotation report not understood:\n$annotation"
}
set left [expr {[dict exists $origins unannotated] ? [dict get $origins unannotated] : 0}]
set annotated_pct [expr {100.0 * ($pins - $left) / $pins}]
expect {$annotated_pct >= $least} [format "%s: %.2f%% of %d pins take their activity from the run, at least %.0f%%" \
  $run $annotated_pct $pins $least]

# Write each instance's power, as sign-off's power table gives it
set table [open $::env(OUT)/instances_$run.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Write the toggle rate of each tree cell's output and of the clock ports
# The timer gives the rate in transitions per second, as sign-off's activity file does.
require_file $::env(OUT)/clock_tree.tsv "clock tree table"
set stream [open $::env(OUT)/clock_tree.tsv]
set heading [split [gets $stream] \t]
set instance_column [lsearch -exact $heading instance]
set output_column [lsearch -exact $heading output]
set rates [open $::env(OUT)/activity_$run.tsv w]
puts $rates [join {pin density_per_s duty} \t]
foreach port {clk_pix clk_cfg} {
  lassign [get_property [get_ports $port] activity] density duty
  puts $rates [join [list $port $density $duty] \t]
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set pin [get_pins -quiet "[lindex $fields $instance_column]/[lindex $fields $output_column]"]
  if {[llength $pin] != 1} {
    error "the timer does not find the output [lindex $fields $instance_column]/[lindex $fields $output_column]"
  }
  lassign [get_property $pin activity] density duty
  puts $rates [join [list "[lindex $fields $instance_column].[lindex $fields $output_column]" $density $duty] \t]
}
close $stream
close $rates

# Split the memories from the standard cells, and give the timer's clock group
# The timer reports the memories as a group of their own, so standard-cell power is the total less that
# group and the pads, of which the block has none. Its clock group holds every cell whose output carries a
# clock, which is how sign-off's clock figure counts.
package require json
with_output_to_variable text { report_power -digits 6 -format json }
set design [json::json2dict $text]
set total [dict get $design Total total]
set memory_group [dict get $design Macro total]
set pads [dict get $design Pad total]
set clock_group [dict get $design Clock total]
set cells [expr {$total - $memory_group - $pads}]
puts [format "power: %s, standard cells %.4f mW, memories %.4f mW, clock group %.4f mW, total %.4f mW" \
  $run [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $clock_group}] [expr {1e3 * $total}]]
set summary [open $::env(OUT)/power_$run.txt w]
puts $summary [format "standard_cells_mw %.6f memories_mw %.6f clock_group_mw %.6f total_mw %.6f annotated_pct %.2f parasitics estimated" \
  [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $clock_group}] [expr {1e3 * $total}] $annotated_pct]
close $summary
exit [expr {$failures > 0}]
