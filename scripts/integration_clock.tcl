# Clock insertion delay at one corner

source scripts/read_layout.tcl

# Read the cells and memories at the corner
# The kit's fast memory view is characterized at -55 C, against -40 C for the cells, so the memories name
# their corner apart.
set corner $::env(CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro [list $line_macro $map_macro] {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$::env(MEMORY_CORNER).lib
}
puts "libraries: cells $corner, memories $::env(MEMORY_CORNER)"

# Read the full-resolution mode with the tree built and the clocks propagated
set ::clock_tree_built 1
read_sdc [mode_constraints func_full]
set_propagated_clock [all_clocks]
if {[read_parasitics $::env(CHECK_SPEF)] ne "extracted"} {
  error "$corner: no extracted parasitics from $::env(CHECK_SPEF)"
}

# Give the rising-edge arrival of each sink of a clock, grouped into flops and memories
# The smaller of a sink's rise and fall arrivals is the rising edge's while the tree stays under half a
# period, as in the own clock check, and the script stops where it does not.
proc sink_arrivals {clock} {
  set period [get_property [get_clocks $clock] period]
  set found [dict create flops {} memories {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "arrival of $clock at [get_full_name $pin] not understood: $rise, $fall"
    }
    set arrival [expr {min($rise, $fall)}]
    if {$arrival < 0 || $arrival >= $period / 2} {
      error "arrival of $clock at [get_full_name $pin] is $arrival ns, outside the first half period"
    }
    set group [expr {[get_property $pin lib_pin_name] eq "A_CLK" ? "memories" : "flops"}]
    dict lappend found $group $arrival
  }
  return $found
}

# Measure with the constraints' derate first, then without it
set clocks {clk_pix clk_cfg}
foreach clock $clocks {
  set derated($clock) [sink_arrivals $clock]
}
unset_timing_derate
foreach clock $clocks {
  set nominal($clock) [sink_arrivals $clock]
}

# Write one line per clock and sink group
set table [open $::env(OUT)/clock_$corner.tsv w]
puts $table "corner\tclock\tgroup\tsinks\tmin_ns\tmean_ns\tmax_ns\tderated_max_ns"
foreach clock $clocks {
  foreach group {flops memories} {
    set times [dict get $nominal($clock) $group]
    if {![llength $times]} continue
    set late [dict get $derated($clock) $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $corner $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$late]]
    puts $table $line
    puts "integration clock: $line"
  }
}
close $table
puts "integration clock: $corner written"
