# Clock insertion delay and skew

source scripts/read_layout.tcl
read_libraries slow_1p08V_125C

# Read the mode's constraints with the tree built and the clocks propagated
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]
set_propagated_clock [all_clocks]
set parasitics [read_parasitics $::env(CHECK_SPEF)]

# Judge the structure alone where CLOCK_CHECK_PARTS=structure
# The tests of bad tree copies set it, since a copy has no extraction and a placement estimate of the
# routed tree reads its skew far too high. The timing figures are then printed as not judged.
set parts [expr {[info exists ::env(CLOCK_CHECK_PARTS)] ? $::env(CLOCK_CHECK_PARTS) : "all"}]
if {$parts ni {all structure}} {
  error "CLOCK_CHECK_PARTS is '$parts', not all or structure"
}
set judge_timing [expr {$parts eq "all"}]

# Insertion delay, skew and fan-out limits
set insertion_limit 3.0
set skew_limit 0.6
set leaf_limit 8

# Find the level's memories: eight line memories and two map memories in both levels
set memories [level_memories]
set memory_count [expr {[dict size [dict get $memories lines]] + [dict size [dict get $memories maps]]}]
expect {[dict size [dict get $memories lines]] == 8 && [dict size [dict get $memories maps]] == 2} \
  "$mode: [dict size [dict get $memories lines]] line memories and [dict size [dict get $memories maps]] map memories, 8 and 2 planned"

# Class of a cell on the pixel clock tree, from its name and cell
# Arrival-balance cells are named after the cell that they stand ahead of, with _balance added, so the
# suffix is read first. A group balance cell and a read balance cell have names of their own.
# A named branch of the tree (the derivative's west branch, from the trunk's bend) carries its word in its
# cells' names. The word is taken out and the rest of the name gives the cell's class, so that the
# branch's tips, groups and leaves are held to the rules of every other one; a cell that the rest names
# no class for is a buffer of the branch itself, which takes the place of the shared tree.
set branch_words {west branch}
proc tree_class {inst} {
  set name [$inst getName]
  if {[cell_kind [[$inst getMaster] getName]] eq "gate"} { return gate }
  set branch 0
  if {![regexp {_balance[0-9]*$} $name]} {
    set branch [regsub "^clock_((?:\\w+?_)*)(?:[join $::branch_words |])_?" $name {clock_\1} name]
  }
  set class [named_class $name]
  if {$branch && $class eq "unknown"} { return branch }
  return $class
}
proc named_class {name} {
  switch -regexp -- $name {
    {^clock_group_balance[0-9]*$} { return group_balance }
    {^clock_read_balance[0-9]*$} { return read_balance }
    {_balance[0-9]*$} { return balance }
    {^clock_trunk} { return trunk }
    {^clock_shared} { return shared }
    {^clock_memory_tip} { return memory_tip }
    {^clock_tip} { return tip }
    {^clock_group} { return group }
    {^clock_leaf} { return leaf }
  }
  return unknown
}

# Cells of the pixel clock tree named for a branch
proc branch_cell {inst} {
  regexp "^clock_(?:\\w+?_)*(?:[join $::branch_words |])" [$inst getName]
}

# Walk a clock tree from its port to every sink
# Buffers, delay cells and inverters pass the clock from A, a clock gate from CLK. A flop's CLK pin and
# a memory's A_CLK pin are sinks; the clock reaching any other pin is a fault. Returns the sinks, each
# with the cells from the port down, and each tree cell's loads.
proc walk_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
  set sinks {}
  set loads {}
  set faults {}
  set pending [list [list [$bterm getNet] {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net path
    set driver [expr {[llength $path] ? [lindex $path end] : ""}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      set kind [expr {[$master isBlock] ? "memory" : [cell_kind [$master getName]]}]
      if {$driver ne ""} { dict lappend loads [$driver getName] $inst }
      set where "[$inst getName]/$pin"
      if {($kind eq "flop" && $pin eq "CLK") || ($kind eq "memory" && $pin eq "A_CLK")} {
        lappend sinks [list $where $inst [concat $path [list $inst]] $kind]
      } elseif {$kind in {buffer inverter} && $pin eq "A"} {
        set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
        lappend pending [list [$output getNet] [concat $path [list $inst]]]
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [concat $path [list $inst]]]
      } else {
        lappend faults "$port reaches $where ([$master getName]), which is no clock pin"
      }
    }
  }
  list $sinks $loads $faults
}

# Name a sink's cells by class as one string, port first
proc path_classes {path} {
  join [lmap inst [lrange $path 0 end-1] { tree_class $inst }]
}

# Depth of a sink: the cells on its path less the arrival-balance and read balance cells
proc path_depth {path} {
  set depth 0
  foreach inst [lrange $path 0 end-1] {
    if {[tree_class $inst] ni {balance read_balance}} { incr depth }
  }
  return $depth
}

# Report depths of one class of sinks as counts
proc depth_counts {depths} {
  set counts {}
  foreach depth [lsort -integer $depths] { dict incr counts $depth }
  join [lmap {depth count} $counts { format "%d at depth %d" $count $depth }] ", "
}

# Walk the pixel clock tree and hold each sink's path to its class
# One string of classes per sink, port first. The shared tree and a named branch may hold balance cells
# ahead of any of their buffers, and a tip may take balance cells ahead of it.
set tip_path {(trunk )+((balance )*(shared|branch) )*(balance )*}
set path_rules [dict create \
  gated "^${tip_path}gate (group|group_balance) (read_balance )?leaf $" \
  ungated "^${tip_path}tip (group|group_balance) (read_balance )?leaf $" \
  memory "^${tip_path}(memory_tip )+$"]
lassign [walk_tree clk_pix] pixel_sinks pixel_loads structure_faults
set depths {gated {} ungated {} spare {} memory {}}
set shared_depths {gated {} ungated {} memory {}}
set path_faults {}
set sink_names {}
foreach sink $pixel_sinks {
  lassign $sink where inst path kind
  dict set sink_names $where 1
  set classes [path_classes $path]
  if {$kind eq "memory"} {
    set class memory
  } else {
    set class [expr {"gate" in $classes ? "gated" : "ungated"}]
  }
  set depth [path_depth $path]
  dict lappend depths $class $depth
  if {[string match spare_* [$inst getName]]} { dict lappend depths spare $depth }
  dict lappend shared_depths $class [llength [lsearch -all [split $classes] shared]]
  if {![regexp [dict get $path_rules $class] "$classes "]} {
    lappend path_faults "$class sink $where: [join [lmap cell [lrange $path 0 end-1] { format "%s (%s)" [$cell getName] [tree_class $cell] }] { > }]"
  }
}
set pixel_flops [llength [lsearch -all -index 3 $pixel_sinks flop]]
set pixel_memories [llength [lsearch -all -index 3 $pixel_sinks memory]]
expect {[llength $structure_faults] == 0} "$mode: clk_pix reaches only clock pins: $pixel_flops flop and $pixel_memories memory clock pins\
  ([llength $structure_faults] other pins)"
expect_list $structure_faults
expect {[llength $path_faults] == 0} "$mode: every clk_pix sink's path is of its class: trunk, shared tree or a named branch, then a gate or clock_tip,\
  group driver or group balance cell and leaf, or clock_memory_tip cells ([llength $path_faults] not)"
expect_list $path_faults

# Count the tree's cells by class, and hold each class to its loads
set classes {}
set branch_cells {}
set load_faults {}
set leaf_sizes {}
set one_leaf_groups 0
foreach sink $pixel_sinks {
  foreach inst [lrange [lindex $sink 2] 0 end-1] {
    dict set classes [tree_class $inst] [$inst getName] 1
    if {[branch_cell $inst]} { dict set branch_cells [$inst getName] [tree_class $inst] }
  }
}
dict for {class names} $classes {
  foreach name [dict keys $names] {
    set cell_loads [expr {[dict exists $pixel_loads $name] ? [dict get $pixel_loads $name] : {}}]
    set load_classes [lmap load $cell_loads { expr {[[$load getMaster] isBlock] || [cell_kind [[$load getMaster] getName]] eq "flop" ? "sink" : [tree_class $load]} }]
    if {$class ne "leaf" && [llength $cell_loads] > $leaf_limit} {
      lappend load_faults "$class $name drives [llength $cell_loads] loads, over the fan-out limit of $leaf_limit"
    }
    switch $class {
      gate - tip {
        if {[llength $cell_loads] != 1 || [lindex $load_classes 0] ni {group group_balance}} {
          lappend load_faults "$class $name drives [llength $cell_loads] loads ([join $load_classes {, }]), not one group driver or group balance cell"
        }
      }
      group_balance - memory_tip - read_balance - balance {
        if {[llength $cell_loads] != 1} { lappend load_faults "$class $name drives [llength $cell_loads] loads, not one" }
        if {$class eq "group_balance"} { incr one_leaf_groups }
      }
      leaf {
        lappend leaf_sizes [llength $cell_loads]
        if {[llength $cell_loads] > $leaf_limit || [lsearch -all -inline -not $load_classes sink] ne ""} {
          lappend load_faults "leaf $name drives [llength $cell_loads] loads ([join [lsort -unique $load_classes] {, }]), at most $leaf_limit sinks"
        }
      }
    }
    # A balance cell stands ahead of a tip or a shared tree buffer, a read balance cell ahead of a leaf
    if {[llength $cell_loads] != 1} continue
    set load "[[lindex $cell_loads 0] getName] ([lindex $load_classes 0])"
    if {$class eq "balance" && [lindex $load_classes 0] ni {gate tip memory_tip shared branch balance}} {
      lappend load_faults "balance cell $name stands ahead of $load, not a tip or a shared tree or branch buffer"
    }
    if {$class eq "read_balance" && [lindex $load_classes 0] ne "leaf"} {
      lappend load_faults "read balance cell $name stands ahead of $load, not a leaf"
    }
  }
}
puts "clock: $mode clk_pix cells by class: [join [lmap class {trunk shared branch balance gate tip memory_tip group group_balance read_balance leaf unknown} {
  format "%s %d" $class [expr {[dict exists $classes $class] ? [dict size [dict get $classes $class]] : 0}] }] {, }]"
set branch_counts {}
foreach class [dict values $branch_cells] { dict incr branch_counts $class }
puts "clock: $mode clk_pix cells named for a branch ([join $branch_words { or }]): [dict size $branch_cells][expr {[dict size $branch_counts] ?
  ", [join [lmap {class count} $branch_counts { format "%s %d" $class $count }] {, }]" : ""}]"
if {[llength $leaf_sizes]} {
  puts [format "clock: %s clk_pix leaves drive %d to %d sinks, %.1f on average; %d groups of one leaf" $mode \
    [tcl::mathfunc::min {*}$leaf_sizes] [tcl::mathfunc::max {*}$leaf_sizes] \
    [expr {[tcl::mathop::+ {*}$leaf_sizes] / double([llength $leaf_sizes])}] $one_leaf_groups]
}
expect {[llength $load_faults] == 0} "$mode: each gate and clock_tip drives one group driver, each leaf at most $leaf_limit sinks,\
  every other cell at most $leaf_limit loads, and balance cells stand where the plan puts them ([llength $load_faults] not)"
expect_list $load_faults

# Report the depth of each class and hold the registers to one depth
foreach class {gated ungated spare memory} {
  puts "clock: $mode clk_pix $class sinks: [depth_counts [dict get $depths $class]]"
}
foreach class {gated ungated memory} {
  puts "clock: $mode clk_pix shared tree buffers above $class sinks: [depth_counts [dict get $shared_depths $class]]"
}
set register_depths [lsort -unique [concat [dict get $depths gated] [dict get $depths ungated]]]
expect {[llength [dict get $depths gated]] > 0 && [llength [lsort -unique [dict get $depths gated]]] == 1} \
  "$mode: every gated clk_pix register at one depth ([depth_counts [dict get $depths gated]])"
expect {[llength [dict get $depths ungated]] > 0 && [llength $register_depths] == 1} \
  "$mode: every ungated clk_pix register behind a clock_tip at the gated registers' depth ([depth_counts [dict get $depths ungated]])"
set memory_tipped [llength [lmap sink $pixel_sinks {
  if {[lindex $sink 3] ne "memory" || [tree_class [lindex $sink 2 end-1]] ne "memory_tip"} continue
  set sink
}]]
expect {$memory_tipped == 10} "$mode: $memory_tipped memory clock pins behind a clock_memory_tip, 10 planned"

# Report the configuration clock's depths, whose tree is of another structure
lassign [walk_tree clk_cfg] config_sinks config_loads config_faults
expect {[llength $config_faults] == 0} "$mode: clk_cfg reaches only clock pins ([llength $config_faults] other pins)"
expect_list $config_faults
set config_depths {gated {} ungated {}}
foreach sink $config_sinks {
  lassign $sink where inst path
  dict set sink_names $where 1
  set gated [expr {[llength [lmap cell $path { if {[cell_kind [[$cell getMaster] getName]] ne "gate"} continue; set cell }]] > 0}]
  dict lappend config_depths [expr {$gated ? "gated" : "ungated"}] [expr {[llength $path] - 1}]
}
foreach class {gated ungated} {
  puts "clock: $mode clk_cfg $class sinks: [depth_counts [dict get $config_depths $class]]"
}

# Every flop and memory clock pin must be reached from a port
set unreached {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin A_CLK
  } elseif {[cell_kind [$master getName]] eq "flop"} {
    set pin CLK
  } else continue
  if {![dict exists $sink_names "[$inst getName]/$pin"]} { lappend unreached "[$inst getName]/$pin" }
}
expect {[llength $unreached] == 0} "$mode: every flop and memory clock pin is reached from clk_pix or clk_cfg ([llength $unreached] not)"
expect_list $unreached

# Collect the late arrival of each clock's rising edge at its sinks
# A sink's rise and fall arrivals come from different source edges, and the smaller of the two is the
# one of the rising edge whether or not the path inverts, as long as the insertion delay stays under
# half a period. Skew is the spread of these late arrivals, so the 5% derate of the constraints scales
# every sink alike and does not widen it. Spare flops, whose names begin with spare_, are sinks of the
# tree like any other flop and are judged with them; they are also counted apart.
set macro_pins [get_pins -hierarchical */A_CLK]
puts "clock: $mode [llength $macro_pins] memory clock pins found by the timer"
set reached {}
set sink_arrival {}
set report $::env(OUT)/clock_$mode.txt
set summary [open $report w]
foreach clock {clk_pix clk_cfg} {
  set sinks {}
  set spare_arrivals {}
  set class_arrivals {}
  set flops 0
  set macros 0
  set stopped 0
  set spare_stopped 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "arrival of $clock at [get_full_name $pin] not understood: $rise, $fall"
    }
    set arrival [expr {min($rise, $fall)}]
    set owner [get_full_name [get_cells -of_objects $pin]]
    set spare [string match spare_* $owner]
    if {abs($arrival) > 1e6} {
      incr stopped
      incr spare_stopped $spare
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival [expr {!$spare}]]
    dict set sink_arrival [get_full_name $pin] $arrival
    if {$spare} { lappend spare_arrivals $arrival }
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      incr macros
      lappend reached [get_full_name $pin]
      dict lappend class_arrivals memory $arrival
    } else {
      incr flops
      dict lappend class_arrivals [expr {$spare ? "spare" : "register"}] $arrival
    }
  }
  set spares [llength $spare_arrivals]
  expect {[llength $sinks] > 0} "$mode: $clock reaches [llength $sinks] sinks, $flops flop clock pins ($spares of them spare) and $macros memory clock pins"
  if {$stopped} {
    puts "clock: $mode $clock stops before $stopped register clock pins ($spare_stopped of them spare), at gates that the mode holds closed"
  }
  if {![llength $sinks]} continue

  # Sort by arrival and report the spread
  set sinks [lsort -real -index 1 $sinks]
  set earliest [lindex $sinks 0 1]
  set latest [lindex $sinks end 1]
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [lindex $sink 1]}] }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock: %s %s arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" $mode $clock $earliest $mean $latest $skew]
  dict for {class arrivals} $class_arrivals {
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    puts [format "clock: %s %s %d %s sinks arrive %.3f to %.3f ns, mean %.3f" $mode $clock [llength $arrivals] $class \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
  }

  # Give the skew of the sinks other than the spare flops beside the figures over every sink
  set functional {}
  foreach sink $sinks {
    if {[lindex $sink 2]} { lappend functional [lindex $sink 1] }
  }
  set functional_skew [expr {[llength $functional] ? [lindex $functional end] - [lindex $functional 0] : 0.0}]
  if {$spares} {
    puts [format "clock: %s %s without the %d spare flop sinks, skew %.3f ns over %d sinks" \
      $mode $clock $spares $functional_skew [llength $functional]]
  }
  puts $summary [format "%s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f parasitics %s spare_sinks %d functional_skew %.3f" \
    $mode $clock [llength $sinks] $earliest $mean $latest $skew $parasitics $spares $functional_skew]
  if {$judge_timing} {
    expect {$latest <= $insertion_limit} [format "%s: %s insertion delay %.3f ns, at most %.1f ns" $mode $clock $latest $insertion_limit]
    expect {$skew <= $skew_limit} [format "%s: %s skew %.3f ns, at most %.1f ns" $mode $clock $skew $skew_limit]
  } else {
    puts [format "check: not judged (structure only)  %s: %s insertion delay %.3f ns, skew %.3f ns, on %s parasitics" \
      $mode $clock $latest $skew $parasitics]
  }

  # List the latest sinks against the earliest
  set count [expr {min(5, [llength $sinks] / 2)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sinks end-$index] late_pin late_time
    lassign [lindex $sinks $index] early_pin early_time
    puts [format "clock:   %.3f ns  %s (%.3f) against %s (%.3f)" \
      [expr {$late_time - $early_time}] $late_pin $late_time $early_pin $early_time]
  }
}
close $summary

# Clock slew at every pin of both trees, at the slow corner
# Every clock pin of the trees, the sinks and the input of each tree cell on the way, is held to 0.2 ns at the
# slow corner, the plan's slew (sign-off holds the registers' clock pins to 150 ps at the typical corner).
# A pin whose slew the timer cannot give fails the check.
set slew_limit 0.2
foreach clock {clk_pix clk_cfg} tree [list $pixel_sinks $config_sinks] {
  set pins {}
  foreach sink $tree {
    lassign $sink where inst path kind
    dict set pins $where 1
    foreach cell [lrange $path 0 end-1] {
      set input [expr {[cell_kind [[$cell getMaster] getName]] eq "gate" ? "CLK" : "A"}]
      dict set pins "[$cell getName]/$input" 1
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach where [dict keys $pins] {
    set pin [get_pins $where]
    if {[llength $pin] != 1} {
      error "clock pin $where not found by the timer"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "slew at $where not understood: $slew"
    }
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $where
    }
  }
  set text [format "%s: %s clock slew at %d tree pins up to %.1f ps (%s), at most %.0f ps at the slow corner (%d over)" \
    $mode $clock [dict size $pins] [expr {$worst * 1000}] $worst_pin [expr {$slew_limit * 1000}] $over]
  if {$judge_timing} {
    expect {$over == 0} $text
  } else {
    puts "check: not judged (structure only)  $text"
  }
}

# Report each memory's lead over its read registers
# rana_dms plans 0.40 ns; the derivative leads as far as the skew bound over every sink allows.
# A read register takes a data output of the memory at its D pin, through buffers or delay cells at most.
# Pins are named as the timer names them, without the layout's escapes.
proc read_registers {memory} {
  set registers {}
  set nets [lmap iterm [$memory getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; $iterm getNet }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      if {$kind eq "buffer"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$kind eq "flop" && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  lsort -unique $registers
}
set leads {}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  if {![dict exists $sink_arrival $name]} continue
  set memory [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set arrivals [lmap register [read_registers $memory] {
    if {![dict exists $sink_arrival $register]} continue
    dict get $sink_arrival $register
  }]
  if {![llength $arrivals]} {
    puts "clock: $mode $name has no read register that the mode clocks"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set lead [expr {$mean - [dict get $sink_arrival $name]}]
  lappend leads $lead
  puts [format "clock: %s %s arrives %.3f ns, %.3f ns ahead of the mean of its %d read registers (%.3f to %.3f ns)" \
    $mode $name [dict get $sink_arrival $name] $lead [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {[llength $leads]} {
  puts [format "clock: %s the memories lead their read registers by %.3f to %.3f ns" $mode \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Require every memory clock pin to be a sink of a clock
set missing {}
foreach pin $macro_pins {
  if {[get_full_name $pin] ni $reached} { lappend missing [get_full_name $pin] }
}
expect {[llength $macro_pins] == 10 && ![llength $missing]} \
  "$mode: [expr {[llength $macro_pins] - [llength $missing]}] of [llength $macro_pins] memory clock pins are sinks, 10 planned[expr {[llength $missing] ? ", not $missing" : ""}]"

puts "clock check $mode: $failures failures"
exit [expr {$failures > 0}]
