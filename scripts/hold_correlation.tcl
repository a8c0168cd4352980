# Hold paths at the fast corner, timed as sign-off or as the ECO times them

# Read the layout and timing of one side
# The sign-off side loads the fast corner alone with sign-off's extraction and a sign-off mode's
# constraints, as each of sign-off's sessions does. The ECO side loads both corners, extracts the
# routed database and reads the layout constraints, as the ECO stage does before its repair.
set side $::env(SIDE)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $side}]
set out $::env(OUT)
file mkdir $out
if {$side eq "signoff"} {
  source scripts/read_layout.tcl
  suppress_message STA 1212
  foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $::env(SRAM_DIR)/lib/${line_macro}_fast_1p32V_m55C.lib \
                     $::env(SRAM_DIR)/lib/${map_macro}_fast_1p32V_m55C.lib] {
    require_file $library "Liberty view"
    read_liberty $library
  }
  set spef $::env(SPEF)
  require_file $spef "parasitics"
  proc read_extracted {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_extracted $spef
  set ::clock_tree_built 1
  source [mode_constraints $::env(MODE)]
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
  read_extracted $spef
  set corner_option {}
} elseif {$side eq "eco"} {
  source flow/setup.tcl
  source flow/extraction.tcl
  set ::clock_tree_built 1
  read_stage $::env(IN)/$::env(DESIGN).odb $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    # Read sign-off's own extraction of each corner in place of the ECO's, to set the parasitics apart
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
      read_spef -corner $corner $::env(PARASITICS)/$name.spef
    }
  } else {
    time_extracted $out/$::env(DESIGN).spef correlation
  }
  read_constraints $::env(FLOW_SDC)
  set corner_option {-corner fast}
} else {
  error "SIDE is '$side', not signoff or eco"
}

# Name the paths to compare
# The sign-off side takes its worst hold path to each of the worst endpoints; the ECO side times the
# same start and end pairs.
set list_file $::env(PATH_LIST)
if {$side eq "signoff"} {
  set count $::env(PATH_COUNT)
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Take the names at once, since a later search frees the path ends of an earlier one
  proc end_pairs {ends} {
    lmap end $ends { list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]] }
  }
  set ranked [end_pairs [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]]
  set chosen [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
  puts "correlation: [llength $chosen] worst hold paths"
  if {![llength $chosen]} { error "no hold path found" }

  # Add the worst register-to-register paths and the worst paths into the level's memories
  set memory_cells {}
  dict for {kind memories} [level_memories] {
    foreach memory [dict values $memories] { lappend memory_cells {*}[get_cells [$memory getName]] }
  }
  set memory_inputs [get_pins -of_objects $memory_cells -filter "direction == input"]
  puts "correlation: [llength $memory_inputs] input pins on [llength $memory_cells] memories"
  if {![llength $memory_inputs]} { error "the memories of $line_macro and $map_macro show no input pin" }
  set kinds [list registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
                  memories [list -to $memory_inputs]]
  foreach {name kind} $kinds {
    set found [end_pairs [find_timing_paths -path_delay min {*}$kind -group_path_count $::env(KIND_COUNT) \
                            -endpoint_path_count 1 -sort_by_slack]]
    puts "correlation: [llength $found] worst hold paths into $name"
    if {![llength $found]} { error "no hold path into $name found" }
    lappend chosen {*}$found
  }
  set pairs {}
  foreach entry $chosen {
    set pair [lrange $entry 1 2]
    if {$pair ni $pairs} { lappend pairs $pair }
  }
  set listing [open $list_file w]
  foreach pair $pairs { puts $listing [join $pair \t] }
  close $listing
} else {
  set listing [open $list_file]
  set pairs [lmap line [split [string trim [read $listing]] \n] { split $line \t }]
  close $listing
  if {![llength $pairs]} { error "$list_file lists no path" }
}
puts "correlation: $label, [llength $pairs] paths"

# Find a start or end by name, as a port or a pin
proc path_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  return [get_pins $name]
}

# Capture a report's text in either tool
proc report_text {script} {
  if {[info commands sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
  }
  uplevel 1 [list with_output_to_variable ::report_capture $script]
  return $::report_capture
}

# Report each path with its clock paths expanded
set index 0
foreach pair $pairs {
  lassign $pair start end
  set text [report_text {
    report_checks -path_delay min -from [path_object $start] -to [path_object $end] {*}$corner_option \
      -format full_clock_expanded -fields {input_pins slew cap} -digits 4
  }]
  set report [open [format "%s/%s_%02d.rpt" $out $label $index] w]
  puts $report $text
  close $report
  incr index
}

# Write the constraints as timed, which name the port budgets' reference registers
write_sdc $out/${label}_effective.sdc
puts "correlation: $index paths written to $out"
