# Power of each cell by kind, under one run's activity

source scripts/read_layout.tcl
read_libraries typ_1p20V_25C

# Read the functional clocks, drivers, loads and parasitics as the own power check does
set ::clock_tree_built 1
read_sdc [mode_constraints func_full]
set_propagated_clock [all_clocks]
set parasitics [read_parasitics $::env(CHECK_SPEF)]
if {$parasitics ne "extracted"} {
  error "$::env(CHECK_SPEF) was not read, and the table would rest on estimated wire loads"
}

# Annotate the run's activity
# Each run needs a session of its own, so that no pin keeps a value from another run.
set run $::env(RUN)
set vcd $::env(VCD)
require_file $vcd "activity of the $run run"
read_vcd -scope rana_dms_power_top/bench/dut $vcd

# Count the pins whose activity came from the run, as the power check does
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
expect {$annotated_pct >= 99.0} [format "%s: %.2f%% of %d pins take their activity from the run, at least 99%%" \
  $run $annotated_pct $pins]

# Take the clock tree's cells from the clock power table's walk of this layout
# scripts/clock_power.tcl walks both clocks from their ports through buffers, inverters and clock gates, and
# its table is what the clock figure and its classes count, so the kind here is that same set of cells.
set tree_file $::env(TREE)/clock_tree.tsv
require_file $tree_file "clock tree table"
set stream [open $tree_file]
set heading [split [gets $stream] \t]
set instance_column [lsearch -exact $heading instance]
set output_column [lsearch -exact $heading output]
if {$instance_column < 0 || $output_column < 0} {
  error "$tree_file has no instance or output column"
}
set kind {}
set tree_outputs {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set kind [lindex $fields $instance_column] clock_tree
  lappend tree_outputs [lindex $fields $instance_column] [lindex $fields $output_column]
}
close $stream
# Names are compared without the escapes that the DEF put before brackets, as the tree table writes them.
set block [ord::get_db_block]
set found 0
set gates_off_tree {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $kind $name]} {
    incr found
  } elseif {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
    lappend gates_off_tree $name
  }
}
expect {$found == [dict size $kind] && $found > 0} "$run: $found of [dict size $kind] clock tree cells of $tree_file found in the layout"

# Every clock gate must be a tree cell, or the walk missed part of a tree
expect {[llength $gates_off_tree] == 0} "$run: every clock gate is a cell of the clock tree table"
expect_list $gates_off_tree

# Find the memory interface: cells on a net with a memory's signal pin
# A cell counts where it drives a net that reaches a memory input, or where a memory output drives a net that
# reaches one of its inputs. Supply pins are left out. The memory clock tips stay with the clock tree.
set memories 0
set interface_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memories
  dict set kind [string map {\\ {}} [$inst getName]] memories
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [string map {\\ {}} [$cell getName]]
      if {[[$cell getMaster] isBlock] || [dict exists $kind $name]} continue
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        dict set kind $name memory_interface
        incr interface_cells
      }
    }
  }
}
expect {$memories == 10} "$run: $memories memories in the layout, 10 planned"
expect {$interface_cells > 0} "$run: $interface_cells cells at the memories' signal pins"

# Mark the flip-flops and latches, which are registers unless an earlier kind took them
# The timer counts the memories as registers too, and they stay a kind of their own.
set registers {}
foreach inst [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $kind $name] && [dict get $kind $name] eq "memories"} continue
  dict set registers $name 1
}
expect {[dict size $registers] > 0} "$run: [dict size $registers] flip-flops and latches besides the memories"

# Write each instance's power with its kind
set table [open $::env(OUT)/kinds_$run.tsv w]
puts $table [join {instance cell kind register internal_w switching_w leakage_w total_w} \t]
set rows 0
set counts {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set register [dict exists $registers $name]
  if {[dict exists $kind $name]} {
    set this [dict get $kind $name]
  } elseif {$register} {
    set this registers
  } else {
    set this logic
  }
  dict incr counts $this
  puts $table [join [list $name [get_property $inst ref_name] $this $register \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr rows
}
close $table
puts "power kinds: $run, $rows instances written, [join [lmap {name count} $counts { string cat "$name $count" }] {, }]"

# Write the toggle rate of each tree cell's output and of the clock ports
set rates [open $::env(OUT)/activity_$run.tsv w]
puts $rates [join {pin density_per_s duty} \t]
foreach port {clk_pix clk_cfg} {
  lassign [get_property [get_ports $port] activity] density duty
  puts $rates [join [list $port $density $duty] \t]
}
foreach {name output} $tree_outputs {
  set pin [get_pins -quiet "$name/$output"]
  if {[llength $pin] != 1} {
    error "the timer does not find the output $name/$output"
  }
  lassign [get_property $pin activity] density duty
  puts $rates [join [list "$name.$output" $density $duty] \t]
}
close $rates

# Split the memories from the standard cells, as the power check does
package require json
with_output_to_variable text { report_power -digits 6 -format json }
set design [json::json2dict $text]
set total [dict get $design Total total]
set memory_group [dict get $design Macro total]
set pads [dict get $design Pad total]
set cells [expr {$total - $memory_group - $pads}]
puts [format "power kinds: %s run, standard cells %.4f mW, memories %.4f mW, total %.4f mW" \
  $run [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $total}]]
set summary [open $::env(OUT)/power_$run.txt w]
puts $summary [format "standard_cells_mw %.6f memories_mw %.6f total_mw %.6f annotated_pct %.2f parasitics %s instances %d" \
  [expr {1e3 * $cells}] [expr {1e3 * $memory_group}] [expr {1e3 * $total}] $annotated_pct $parasitics $rows]
close $summary
exit [expr {$failures > 0}]
