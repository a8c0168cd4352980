# Standard-cell power of one bench run

source scripts/read_layout.tcl
read_libraries typ_1p20V_25C

# Read the functional clocks, drivers and loads with the tree built
set ::clock_tree_built 1
read_sdc [mode_constraints func_full]
set_propagated_clock [all_clocks]
set parasitics [read_parasitics $::env(CHECK_SPEF)]

# Annotate the run's activity
set run $::env(RUN)
set vcd $::env(VCD)
require_file $vcd "activity of the $run run"
read_vcd -scope rana_dms_power_top/bench/dut $vcd

# Count the pins whose activity came from the run
# Tie cells and the like count under other origins, so the share is taken over all of them.
with_output_to_variable annotation { report_activity_annotation }
set origins {}
foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set origins $origin $count
}
if {![dict exists $origins vcd]} {
  error "activity annotation report not understood:\n$annotation"
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated_pct [expr {100.0 * [dict get $origins vcd] / $pins}]
puts [format "power: %s run, %d of %d pins (%.2f%%) take their activity from the simulation" \
  $run [dict get $origins vcd] $pins $annotated_pct]

# Split the memories from the standard cells
# The timer reports the memories as a group of their own, so standard-cell power is the total less that
# group and the pads, of which the block has none.
package require json
with_output_to_variable text { report_power -digits 6 -format json }
set design [json::json2dict $text]
set total [dict get $design Total total]
set memory_group [dict get $design Macro total]
set pads [dict get $design Pad total]
set level [level_memories]
set blocks 0
set memories [expr {[dict size [dict get $level lines]] + [dict size [dict get $level maps]]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr blocks }
}
expect {$memories == 10 && $blocks == 10 && $memory_group > 0} "$run: $memories memories of the level, 10 planned, with their own power group"
expect {$annotated_pct >= 99.0} [format "%s: %.2f%% of the pins take their activity from the run, at least 99%%" $run $annotated_pct]
set cells [expr {$total - $memory_group - $pads}]
puts [format "power: %s run, standard cells %.4f mW, memories %.4f mW, total %.4f mW" \
  $run [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $total}]]

set summary [open $::env(OUT)/power_$run.txt w]
puts $summary [format "standard_cells_mw %.6f memories_mw %.6f total_mw %.6f annotated_pct %.2f parasitics %s" \
  [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $total}] $annotated_pct $parasitics]
close $summary
exit [expr {$failures > 0}]
