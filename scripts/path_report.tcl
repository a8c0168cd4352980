# Worst paths of one mode at one corner

source scripts/read_layout.tcl

# Read the cells and memories of the corner
# The standard cells come from the platform and the memories from the kit's SRAM library, as sign-off reads
# them. Only one corner is loaded, so every delay, latency and reference arrival is of that corner.
set corner $::env(CORNER)
set library_corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C side max check setup}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C side min check hold}
}
if {![dict exists $library_corners $corner]} {
  error "corner $corner is not one of [dict keys $library_corners]"
}
set names [dict get $library_corners $corner]
set side [dict get $names side]
set check [dict get $names check]
set mode $::env(MODE)
set count $::env(PATH_COUNT)
suppress_message STA 1212
foreach library [list $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
                   $::env(SRAM_DIR)/lib/${line_macro}_[dict get $names sram].lib \
                   $::env(SRAM_DIR)/lib/${map_macro}_[dict get $names sram].lib] {
  require_file $library "Liberty view"
  read_liberty $library
}
puts "libraries: $corner, [dict get $names stdcell] cells, [dict get $names sram] memories"

# Read the extracted parasitics
# A missing or partial SPEF stops the run, since estimated wires would not be the layout's timing.
set spef $::env(SPEF)
require_file $spef "parasitics"
proc read_extracted {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extracted $spef

# Read the mode's constraints with the tree built and every clock propagated
# The port budgets refer to the mean clock arrival, which the constraints measure with the parasitics in.
# The SPEF is read again afterwards, because the loads set later in the constraints reach a net's reduced
# model only then.
set ::clock_tree_built 1
source [mode_constraints $mode]
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extracted $spef
lassign [unannotated_drivers] missing open
if {$missing > 10} {
  error "$spef leaves $missing drivers of the layout without parasitics"
}
puts "parasitics: $spef, $missing drivers without parasitics, and $open open spare and revision outputs"
puts [format "timing %s %s: worst %s slack %.4f ns" $mode $corner $check [expr {[sta::worst_slack_cmd $side] * 1e9}]]

# Numbers of the report
proc number {text} {
  if {![string is double -strict $text]} { error "'$text' is not a number" }
  return $text
}

# Split one path report into its launch and capture parts
# A pin line has a slew, an increment, a time, an edge and a pin with its cell; a driver line has its fanout
# and load in front. Any other line with numbers is a named step such as the clock edge or the setup time.
proc parse_path {text} {
  set path [dict create drivers 0]
  foreach key {start end group type} pattern {{Startpoint: (\S+)} {Endpoint: (\S+)} {Path Group: ([^\n]+)} {Path Type: (\S+)}} {
    if {![regexp $pattern $text -> value]} { error "no '[lindex [split $pattern :] 0]' in the path report" }
    dict set path $key [string trim $value]
  }
  regexp {Startpoint: \S+\s*\(([^)]*)\)} $text -> start_text
  regexp {Endpoint: \S+\s*\(([^)]*)\)} $text -> end_text
  dict set path launch_clock [expr {[regexp {clocked by (\S+)} $start_text -> clock] ? $clock : "none"}]
  dict set path capture_clock [expr {[regexp {clocked by (\S+)} $end_text -> clock] ? $clock : "none"}]

  set part launch
  set table 0
  dict set path launch {}
  dict set path capture {}
  foreach line [split $text \n] {
    if {[string match ---* $line]} { incr table; continue }
    if {$table != 1} {
      if {$table >= 2 && [regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
        dict set path slack [number $value]
      }
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
      dict set path arrival [number $value]
      set part capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> value]} {
      dict set path required [number $value]
      set table 2
    } elseif {[regexp {^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]*)\)\s*$} \
                 $line -> fanout load slew delay time edge pin cell]} {
      dict lappend path $part [list pin $pin cell $cell edge $edge delay [number $delay] time [number $time] \
                                 load [number $load] fanout $fanout driver 1]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]*)\)\s*$} \
                 $line -> slew delay time edge pin cell]} {
      dict lappend path $part [list pin $pin cell $cell edge $edge delay [number $delay] time [number $time] \
                                 load 0 fanout 0 driver 0]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?([a-z_][^\n]*?)\s*$} $line -> delay time label]} {
      dict lappend path $part [list step $label delay [number $delay] time [number $time]]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description} $line]} {
      error "path line not understood: '$line'"
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $path $key]} { error "no $key in the path report of [dict get $path end]" }
  }
  return $path
}

# Find the named step of one part of a path
proc step {entries name} {
  foreach entry $entries {
    if {[dict exists $entry step] && [string match $name [dict get $entry step]]} { return $entry }
  }
  return {}
}

# Require each line's time to be the one before it plus the line's own delay
proc check_times {entries what} {
  set previous {}
  foreach entry $entries {
    set label [expr {[dict exists $entry pin] ? [dict get $entry pin] : [dict get $entry step]}]
    if {$previous ne "" && abs([dict get $entry time] - $previous - [dict get $entry delay]) > 0.00015} {
      error [format "%s: time %.4f at %s is not %.4f plus its delay %.4f" $what [dict get $entry time] $label \
        $previous [dict get $entry delay]]
    }
    set previous [dict get $entry time]
  }
}

# Split the path into clock latencies, the start's own delay, the cells and wires of the data path and the
# capture requirement, and require the parts to add up to the reported arrival, required time and slack
proc where_time_goes {path side} {
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  check_times $launch "launch of [dict get $path end]"
  check_times $capture "capture of [dict get $path end]"
  set result [dict create]

  # Launch edge and latency
  # A bound that ignores clock latency starts at the register's clock pin at time zero.
  set edge [step $launch {clock * edge)}]
  set edge_time [expr {[llength $edge] ? [dict get $edge time] : 0.0}]
  dict set result latency_ignored [expr {![llength $edge]}]
  set external [step $launch {input external delay}]
  set index 0
  set start_index -1
  set clock_pin_time $edge_time
  foreach entry $launch {
    if {[llength $external] && $entry eq $external} {
      set start_index $index
      break
    }
    if {![llength $external] && [dict exists $entry pin]} {
      set pin [dict get $entry pin]
      if {[string range $pin 0 [string last / $pin]-1] eq [dict get $path start]} {
        set clock_pin_time [dict get $entry time]
        dict set result launch_pin [dict get $entry pin]
        set start_index [expr {$index + 1}]
        break
      }
    }
    if {[dict exists $entry pin]} { set clock_pin_time [dict get $entry time] }
    incr index
  }
  if {$start_index < 0 || $start_index >= [llength $launch]} {
    error "no launch point of [dict get $path start] in its path report"
  }
  dict set result edge_time $edge_time
  dict set result launch_latency [expr {$clock_pin_time - $edge_time}]

  # Start: clock to output, memory access or input delay with the port's driver
  set first [lindex $launch $start_index]
  set data [lrange $launch [expr {$start_index + 1}] end]
  if {[llength $external]} {
    set port [lindex $data 0]
    if {![dict exists $port pin]} { error "no input port after the input delay of [dict get $path start]" }
    dict set result start_kind "input delay"
    dict set result start_delay [expr {[dict get $first delay] + [dict get $port delay]}]
    dict set result launch_pin [dict get $port pin]
    # A port has no cell of its own: the input delay and the port's driver stand for it
    dict set result start_cell port
    set data [lrange $data 1 end]
  } else {
    if {![dict exists $first pin]} { error "no output of [dict get $path start] in its path report" }
    dict set result start_kind [expr {[string match RM_* [dict get $first cell]] ? "memory access" : "clock to output"}]
    dict set result start_delay [dict get $first delay]
    dict set result start_cell [dict get $first cell]
  }

  # Data path: cells, wires and the slowest cell
  set cells 0.0
  set wires 0.0
  set stages 0
  set slowest {delay -1}
  set through {}
  foreach entry $data {
    if {![dict exists $entry pin]} { error "unexpected step '[dict get $entry step]' in the data path of [dict get $path end]" }
    if {[dict get $entry driver]} {
      set cells [expr {$cells + [dict get $entry delay]}]
      incr stages
      lappend through [dict get $entry pin]
      if {[dict get $entry delay] > [dict get $slowest delay]} { set slowest $entry }
    } else {
      set wires [expr {$wires + [dict get $entry delay]}]
    }
  }
  dict set result through $through
  set last [lindex $data end]
  dict set result end_pin [dict get $last pin]
  dict set result end_cell [dict get $last cell]
  dict set result cell_delay $cells
  dict set result wire_delay $wires
  dict set result stages $stages
  if {$stages} {
    dict set result slowest [format "%s (%s) %.3f ns into %.1f fF" [dict get $slowest pin] [dict get $slowest cell] \
      [dict get $slowest delay] [expr {[dict get $slowest load] * 1000.0}]]
  } else {
    dict set result slowest none
  }

  # Capture edge, latency, uncertainty, pessimism removal and requirement
  set capture_edge [step $capture {clock * edge)}]
  set bound [step $capture {m??_delay}]
  set output [step $capture {output external delay}]
  if {[llength $capture_edge]} {
    set capture_time [dict get $capture_edge time]
  } elseif {[llength $bound]} {
    set capture_time [dict get $bound time]
  } else {
    error "no capture edge or bound for [dict get $path end]"
  }
  set capture_pin_time $capture_time
  foreach entry $capture {
    if {[dict exists $entry pin]} { set capture_pin_time [dict get $entry time] }
  }
  dict set result capture_time $capture_time
  dict set result capture_latency [expr {$capture_pin_time - $capture_time}]
  set uncertainty [step $capture {clock uncertainty}]
  set pessimism [step $capture {clock reconvergence pessimism}]
  dict set result uncertainty [expr {[llength $uncertainty] ? [dict get $uncertainty delay] : 0.0}]
  dict set result crpr [expr {[llength $pessimism] ? [dict get $pessimism delay] : 0.0}]
  set requirement {}
  foreach name {{library setup time} {library hold time} {library recovery time} {library removal time}
                {output external delay} {clock gating setup time} {clock gating hold time}} {
    set found [step $capture $name]
    if {[llength $found]} {
      set requirement $found
      break
    }
  }
  if {![llength $requirement]} { error "no setup or hold requirement for [dict get $path end]" }
  dict set result requirement_kind [dict get $requirement step]
  dict set result requirement [dict get $requirement delay]

  # Check that the parts add up, to the rounding of the figures summed
  set arrival [expr {$edge_time + [dict get $result launch_latency] + [dict get $result start_delay] + $cells + $wires}]
  set required [expr {$capture_pin_time + [dict get $result uncertainty] + [dict get $result crpr] + [dict get $result requirement]}]
  set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
  set rounding [expr {0.00005 * ([llength $data] + 6)}]
  foreach {name sum reported} [list arrival $arrival [dict get $path arrival] required $required [dict get $path required] \
                                 slack $slack [dict get $path slack]] {
    if {abs($sum - $reported) > $rounding + 0.00005} {
      error [format "%s of %s: the parts add up to %.4f, the report gives %.4f" $name [dict get $path end] $sum $reported]
    }
  }
  return $result
}

# Collect the worst paths with distinct endpoints
# Each path group's worst endpoints are taken, so the worst over all groups are among them. Recovery and
# removal of the asynchronous resets are reported on their own line, not among the paths.
set ends [sta::find_timing_paths -path_delay $side -group_path_count [expr {$count + 5}] -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack]
set asynchronous {}
set candidates {}
foreach end $ends {
  set role [$end check_role]
  if {$role in {recovery removal}} {
    lappend asynchronous [list [$end slack] $role [get_full_name [$end pin]]]
    continue
  }
  lappend candidates [list [$end slack] [get_full_name [$end pin]] $end]
}
set chosen {}
set seen {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate slack pin end
  if {[dict exists $seen $pin]} continue
  dict set seen $pin 1
  lappend chosen $end
  if {[llength $chosen] == $count} break
}
if {[llength $chosen] < $count} {
  error "$mode $corner: [llength $chosen] $check paths found, $count needed"
}
if {[llength $asynchronous]} {
  lassign [lindex [lsort -real -index 0 $asynchronous] 0] slack role pin
  puts [format "timing %s %s: worst %s slack %.4f ns at %s" $mode $corner $role [expr {$slack * 1e9}] $pin]
}

# Report each chosen path in full, with the clock paths expanded
# The timer frees the path ends of one search at the next, so they are read before any other search.
proc path_text {end} {
  set options {-format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4}
  sta::parse_report_path_options path_report options full_clock_expanded 1
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  return [sta::redirect_string_end]
}
set report [open $::env(OUT)/${mode}_$corner.rpt w]
set paths {}
set rank 0
foreach end $chosen {
  incr rank
  set text [path_text $end]
  puts $report "# $mode $corner $check path $rank, with derates\n$text"
  set path [parse_path $text]
  if {abs([dict get $path slack] - [$end slack] * 1e9) > 0.0001} {
    error "$mode $corner path $rank: report slack [dict get $path slack] against [expr {[$end slack] * 1e9}]"
  }
  set parts [where_time_goes $path $side]
  dict set parts role [$end check_role]
  dict set parts exact_slack [expr {[$end slack] * 1e9}]
  lappend paths [dict merge $path $parts]
}

# Find the worst slack of each kind of path that the specification and the plan budget
# The test controls are held by case analysis in every mode, and the clocks have no data paths, so neither
# is a start of interest among the inputs.
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
expect {[llength $memories] == 10 && [llength $gates] > 0} \
  "$mode $corner: [llength $memories] memories (10 planned) and [llength $gates] clock gates"
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set memory_inputs [lmap pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {[string match */A_CLK [get_full_name $pin]]} continue
  set pin
}]
set gate_inputs [lmap pin [get_pins -of_objects $gates -filter "direction == input"] {
  if {[string match */CLK [get_full_name $pin]]} continue
  set pin
}]
set held [concat [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }] scan_en scan_mode]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $held} continue
  set port
}]
set kinds [list \
    "memory read data" [list -through $memory_outputs] \
    "memory inputs" [list -to $memory_inputs] \
    "clock gate enables" [list -to $gate_inputs] \
    "input ports" [list -from $data_inputs] \
    "output ports" [list -to [all_outputs]]]
foreach clock [all_clocks] {
  lappend kinds "captured by [get_full_name $clock]" [list -path_group [get_full_name $clock]]
}
set margins {}
foreach {kind selection} $kinds {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$selection] {
    if {[$end check_role] in {recovery removal}} continue
    if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  # Case analysis can remove every check of a kind, as scan_mode does at the memory inputs in shift
  if {![llength $worst]} {
    lappend margins [list $kind none "" ""]
    puts "margin $mode $corner $check: $kind has no $check check in this mode"
    continue
  }
  lassign $worst slack start end_pin
  lappend margins [list $kind [format %.4f [expr {$slack * 1e9}]] $start $end_pin]
  puts [format "margin %s %s %s: %s %.4f ns, %s to %s" $mode $corner $check $kind [expr {$slack * 1e9}] $start $end_pin]
}
if {[llength $asynchronous]} {
  lassign [lindex [lsort -real -index 0 $asynchronous] 0] slack role pin
  lappend margins [list "asynchronous resets ($role)" [format %.4f [expr {$slack * 1e9}]] "" $pin]
}
if {$failures} { error "$mode $corner: $failures checks failed" }
set margin_table [open $::env(OUT)/${mode}_$corner.margins.tsv w]
puts $margin_table [join {mode corner check kind slack start end_pin} \t]
foreach margin $margins { puts $margin_table [join [concat $mode $corner $check $margin] \t] }
close $margin_table

# Time the same paths without the on-chip variation derates
# The difference in slack is what the 5% derates cost each path, after the pessimism removal that they
# bring with them.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set rank 0
set finished {}
foreach path $paths {
  incr rank
  set from [expr {[dict get $path start_kind] eq "input delay" ? [get_ports [dict get $path start]] : [get_pins [dict get $path launch_pin]]}]
  set through {}
  foreach pin [dict get $path through] {
    lappend through -through [get_pins $pin]
  }
  set to_edge [expr {[dict get [lindex [dict get $path launch] end] edge] eq "^" ? "-rise_to" : "-fall_to"}]
  set to [expr {[string match */* [dict get $path end_pin]] ? [get_pins [dict get $path end_pin]] : [get_ports [dict get $path end_pin]]}]
  set again [sta::find_timing_paths -path_delay $side -from $from {*}$through $to_edge $to]
  if {[llength $again] != 1} {
    error "$mode $corner path $rank: [llength $again] paths without derates from [dict get $path start] to [dict get $path end_pin]"
  }
  set text [path_text [lindex $again 0]]
  puts $report "# $mode $corner $check path $rank, without derates\n$text"
  set plain [parse_path $text]
  dict set path plain_slack [dict get $plain slack]
  dict set path derate_effect [expr {[dict get $path slack] - [dict get $plain slack]}]
  lappend finished $path
}
close $report

# Write one line of fields for each path
set fields {mode corner check rank role slack exact_slack group start end end_pin launch_clock capture_clock latency_ignored
  launch_latency start_kind start_cell start_delay cell_delay wire_delay stages slowest capture_latency uncertainty crpr
  requirement_kind requirement arrival required plain_slack derate_effect}
set table [open $::env(OUT)/${mode}_$corner.tsv w]
puts $table [join $fields \t]
set rank 0
foreach path $finished {
  incr rank
  dict set path mode $mode
  dict set path corner $corner
  dict set path check $check
  dict set path rank $rank
  puts $table [join [lmap field $fields {
    set value [dict get $path $field]
    if {$field eq "exact_slack"} {
      format %.6f $value
    } elseif {[string is double -strict $value] && ![string is integer -strict $value]} {
      format %.4f $value
    } else {
      set value
    }
  }] \t]
  puts [format "path %s %s %s %d: slack %.4f ns, %s to %s (%s)" $mode $corner $check $rank [dict get $path slack] \
    [dict get $path start] [dict get $path end_pin] [dict get $path group]]
  puts [format "  launch latency %.4f, %s %.4f, cells %.4f in %d stages, wires %.4f; capture latency %.4f, uncertainty %.4f, CRPR %.4f, %s %.4f; derates cost %.4f ns" \
    [dict get $path launch_latency] [dict get $path start_kind] [dict get $path start_delay] [dict get $path cell_delay] \
    [dict get $path stages] [dict get $path wire_delay] [dict get $path capture_latency] [dict get $path uncertainty] \
    [dict get $path crpr] [dict get $path requirement_kind] [dict get $path requirement] [dict get $path derate_effect]]
  puts "  slowest cell [dict get $path slowest]"
}
close $table
puts "path report $mode $corner: [llength $finished] $check paths written to $::env(OUT)/${mode}_$corner.tsv"
