# Port timing table

# Write the worst setup and hold slack of every port against each clock, one line each:
# KIND PORT CLOCK SLACK, with 'none' where no path is timed
proc write_port_timing {file} {
  set table [open $file w]
  foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] {
    if {[string match clk_* $port]} continue
    foreach clock {clk_pix clk_cfg} {
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
          -group_path_count 1]
        puts $table "$kind $port $clock [slack_of $ends]"
      }
    }
  }
  foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
    foreach clock {clk_pix clk_cfg} {
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
          -group_path_count 1]
        puts $table "$kind $port $clock [slack_of $ends]"
      }
    }
  }
  close $table
  puts "ports: wrote $file"
}

# The worst slack of the path ends found, one for each path group, or 'none'
proc slack_of {ends} {
  if {![llength $ends]} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  return [sta::format_time $worst 5]
}

# Write each clock's insertion delay: earliest and latest arrival at every clocked pin, memories included
proc write_insertion {file} {
  set table [open $file w]
  foreach clock {clk_pix clk_cfg} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $table [format "insertion %s %d %.5f %.5f" $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  close $table
}
