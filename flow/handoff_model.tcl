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
write_timing_model -library_name rana_dms_$corner -cell_name rana_dms $out/rana_dms_$corner.raw.lib
puts "model: wrote $out/rana_dms_$corner.raw.lib"

# Measure the clock insertion delay at the flops, without derates
# The memories' clock pins are delayed on purpose, so they are left out, as the model's clock tree arcs do.
# Minimum of the early arrivals, mean of the midpoints, maximum of the late arrivals.
unset_timing_derate
set insertion [open $out/rana_dms_$corner.insertion.txt w]
foreach clock {clk_pix clk_cfg} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "no register of $clock found"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  set line [format "%s %d %.4f %.4f %.4f" $clock [llength $early] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  puts $insertion $line
  puts "insertion: $corner $line"
}
close $insertion
