# Timing model of the block at one corner

source flow/handoff_libraries.tcl
set corner $::env(CORNER)
set out $::env(OUT)

# Read the final layout with this corner's libraries and parasitics only
# With several corners loaded, the fast model takes the slow clock-to-output delays.
read_layout_libraries
read_timing_libraries [list $corner]
read_db $::env(FINAL_DB)
read_checked_sdc flow/handoff_model.sdc
set_propagated_clock [all_clocks]
read_corner_parasitics $corner $::env(SPEF)

# Write the model
set design $::env(DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.raw.lib
puts "model: wrote $out/${design}_$corner.raw.lib"

# Measure the clock insertion delay, without derates
# The minimum of the early arrivals and the maximum of the late arrivals take in every clocked pin, as the
# model's clock tree arcs do, and the memories' clock pins, clocked 0.3 ns early on purpose, are the
# earliest. The mean of the midpoints, to which the neighbours balance, is taken at the flops.
unset_timing_derate
set insertion [open $out/${design}_$corner.insertion.txt w]
foreach clock {clk_pix clk_cfg} {
  set early {}
  set late {}
  set flop_early {}
  set flop_late {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory]} continue
    lappend flop_early [get_property $pin arrival_min_rise]
    lappend flop_late [get_property $pin arrival_max_rise]
  }
  if {![llength $flop_early]} {
    error "no register of $clock found"
  }
  set mean [expr {([tcl::mathop::+ {*}$flop_early] + [tcl::mathop::+ {*}$flop_late]) / (2.0 * [llength $flop_early])}]
  set line [format "%s %d %.4f %.4f %.4f" $clock [llength $flop_early] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  puts $insertion $line
  puts "insertion: $corner $line"
}
close $insertion
