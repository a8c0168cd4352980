# Clock tree cells, loads and wire

source scripts/read_layout.tcl
read_libraries typ_1p20V_25C

# Read the typical parasitics, without which the split of the load means nothing
# The release table takes the sign-off run's extraction. The estimate of a global-routed stage
# (PARASITICS=estimated) takes the SPEF that scripts/stage_parasitics.tcl wrote from the global routes, and
# the global route's length of each net from WIRE_LENGTH.
require_file $::env(CHECK_SPEF) "typical parasitics"
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimated"}]
if {$estimate} {
  read_spef $::env(CHECK_SPEF)
  lassign [unannotated_drivers] missing open
  if {$missing > 10} {
    error "$::env(CHECK_SPEF) leaves $missing drivers of the layout without parasitics"
  }
  puts "parasitics: estimated from the global routes, from $::env(CHECK_SPEF), $missing drivers without parasitics,\
    and $open open spare and revision outputs"
  set parasitics estimated
} else {
  set parasitics [read_parasitics $::env(CHECK_SPEF)]
  if {$parasitics ne "extracted"} {
    error "$::env(CHECK_SPEF) was not read, and the wire load would only be estimated"
  }
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the supply voltage of the cells' Liberty
set liberty [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $liberty] -> voltage]} {
  error "no nominal voltage in the typical cell Liberty"
}
close $liberty

# Find a tree cell's class from the name that the clock stage gave it
# The rules are tried in order, and each gives the clock that owns the class (both for the gates and the
# balance cells, which both trees have), the cell that it must be (clock gates are known by their cell) and
# the names that it takes. The balance cells carry the name of the pin or cell that they delay, so they come
# before the structure's own names. Release 1.4's tree has the gate cluster, its spokes and hubs; release
# 1.6's has the shared tree from the trunk to the gates' clones, the ungated and memory tips, and the groups'
# balance cells. Release 1.2's functional ECO put a leaf buffer below its new clock gate, which counts with
# the configuration clock's tree. The derivative's tree adds a shared tree of its own from the trunk's bend
# to the west column, whose cells carry the branch's name (clock_shared_west), counted apart.
set classes {
  gate_clones        {clk_pix sg13g2_slgcp* {*_clone[0-9]*}}
  gates              {both    sg13g2_slgcp* {*}}
  gate_balance       {clk_pix * {clock_gate_balance*}}
  group_balance      {clk_pix * {clock_group_balance*}}
  read_balance       {clk_pix * {clock_read_balance*}}
  memory_clock_delay {clk_pix * {memory_clock_delay*}}
  branch_balance     {both    * {*_balance*}}
  memory_tips        {clk_pix * {clock_memory_tip*}}
  trunk              {clk_pix * {clock_trunk*}}
  distribution       {clk_pix * {clock_distribution*}}
  gate_fanout        {clk_pix * {clock_gate_fanout*}}
  spokes             {clk_pix * {clock_spoke*}}
  hubs               {clk_pix * {clock_hub*}}
  named_branch       {clk_pix * {clock_shared_west* clock_west* clock_shared_branch* clock_branch*}}
  shared_tree        {clk_pix * {clock_shared*}}
  tips               {clk_pix * {clock_tip*}}
  group_drivers      {clk_pix * {clock_group*}}
  leaves             {clk_pix * {clock_leaf*}}
  configuration_tree {clk_cfg * {clock_config_ungated* clkbuf_* clock_fanout*}}
}
proc cell_class {inst clock} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {class rule} $::classes {
    lassign $rule owner cell patterns
    if {![string match $cell $master] || ($owner ne "both" && $owner ne $clock)} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $class }
    }
  }
  return ""
}

# Tell tree cells from sinks
# Buffers, inverters and clock gates carry the clock on; every other load on a clock net is a sink.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::tree_master($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set ::tree_master($master) [expr {[string match sg13g2_slgcp* $master] ||
      ($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))}]
  }
  return $::tree_master($master)
}

# Collect the register clock pins, to tell flops from other sinks
# Names are compared and written without the escapes that the DEF put before brackets, as in the sign-off
# run's power table.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [string map {\\ {}} [get_full_name $pin]] 1
}

# Read a pin's input capacitance from the Liberty, once for each cell and pin
proc pin_capacitance {master pin} {
  if {![info exists ::pin_capacitance($master/$pin)]} {
    set port [lindex [get_lib_pins */$master/$pin] 0]
    if {$port eq ""} {
      error "no Liberty pin $master/$pin"
    }
    set ::pin_capacitance($master/$pin) [get_property $port capacitance]
  }
  return $::pin_capacitance($master/$pin)
}

# Walk each clock from its port through the tree cells
# Each tree cell is recorded with its class, its clock, its depth from the port and its output pin.
set tree {}
set unclassed {}
proc walk {net clock depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst]} continue
    if {[dict exists $::tree [$inst getName]]} {
      error "tree cell [$inst getName] is reached twice"
    }
    set class [cell_class $inst $clock]
    if {$class eq ""} {
      lappend ::unclassed "[$inst getName] ([[$inst getMaster] getName], $clock)"
    }
    set outputs [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]} }]
    if {[llength $outputs] != 1} {
      error "tree cell [$inst getName] drives [llength $outputs] nets, one expected"
    }
    dict set ::tree [$inst getName] [list $inst $class $clock $depth [lindex $outputs 0]]
    walk [[lindex $outputs 0] getNet] $clock [expr {$depth + 1}]
  }
}
foreach clock {clk_pix clk_cfg} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock port $clock is missing or unconnected"
  }
  walk [$port getNet] $clock 1
  puts "clock tree: $clock reaches [llength [lmap {name entry} $tree { expr {[lindex $entry 2] eq $clock ? 1 : [continue]} }]] tree cells"
}
if {[llength $unclassed]} {
  error "[llength $unclassed] clock tree cells fit no class: [join [lrange $unclassed 0 19] {, }]"
}

# Measure the wire of every net that a tree cell drives
# The detailed route's length of each net is written to a file and read back. A global-routed stage has no
# detailed wires, so its estimate takes the global route's lengths that scripts/stage_parasitics.tcl wrote.
if {$estimate} {
  set wire_file $::env(WIRE_LENGTH)
} else {
  set wire_file $::env(OUT)/clock_wire.txt
  file delete $wire_file
  set tree_nets [lmap {name entry} $tree { [[lindex $entry 4] getNet] getName }]
  suppress_message GRT 240
  report_wire_length -net $tree_nets -detailed_route -file $wire_file
}
require_file $wire_file "wire length report"
set wire_length {}
set stream [open $wire_file]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] tool net length
  if {![string is double -strict $length]} {
    error "wire length line not understood: $line"
  }
  dict set wire_length $net $length
}
close $stream

# Write one row for each tree cell with its loads by kind
# Pin loads are split by kind in proportion to their Liberty capacitance, and scaled to the net's pin
# capacitance as the timer takes it, so the kinds and the wire add up to the net's load.
set table [open $::env(OUT)/clock_tree.tsv w]
puts $table [join {instance class clock cell area_um2 depth output net loads tree_pins flop_pins memory_pins other_pins
  tree_pin_pf flop_pin_pf memory_pin_pf other_pin_pf wire_pf total_pf wire_um spare_flop_pins spare_flop_pin_pf} \t]
set other_sinks {}
dict for {name entry} $tree {
  lassign $entry inst class clock depth output
  set net [$output getNet]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set counts {tree 0 flop 0 memory 0 other 0}
  set liberty_caps {tree 0.0 flop 0.0 memory 0.0 other 0.0}
  # Spare flops, whose names begin with spare_, are flops like any other and are also counted apart
  set spare_pins 0
  set spare_liberty 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set pin_name [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
    if {[tree_cell $load]} {
      set kind tree
    } elseif {[[$load getMaster] isBlock]} {
      set kind memory
    } elseif {[dict exists $register_clock_pins $pin_name]} {
      set kind flop
    } else {
      set kind other
      lappend other_sinks $pin_name
    }
    dict incr counts $kind
    set capacitance [pin_capacitance [[$load getMaster] getName] [[$iterm getMTerm] getName]]
    dict set liberty_caps $kind [expr {[dict get $liberty_caps $kind] + $capacitance}]
    if {$kind eq "flop" && [string match spare_* [$load getName]]} {
      incr spare_pins
      set spare_liberty [expr {$spare_liberty + $capacitance}]
    }
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "the timer does not find the net [$net getName]"
  }
  set total [$sta_net capacitance $scene max]
  set wire [$sta_net wire_capacitance $scene max]
  set pins [$sta_net pin_capacitance $scene max]
  set liberty_sum [tcl::mathop::+ {*}[dict values $liberty_caps]]
  set kind_caps [lmap kind {tree flop memory other} {
    expr {$liberty_sum > 0 ? $pins * [dict get $liberty_caps $kind] / $liberty_sum : 0.0}
  }]
  if {![dict exists $wire_length [$net getName]]} {
    error "no routed length for [$net getName]"
  }
  set loads [tcl::mathop::+ {*}[dict values $counts]]
  set spare_cap [expr {$liberty_sum > 0 ? $pins * $spare_liberty / $liberty_sum : 0.0}]
  set plain [lmap text [list $name [$net getName]] { string map {\\ {}} $text }]
  puts $table [join [concat [list [lindex $plain 0] $class $clock [$master getName] [format %.4f $area] $depth \
    [[$output getMTerm] getName] [lindex $plain 1] $loads] \
    [dict values $counts] [lmap value $kind_caps { format %.6e [expr {$value * 1e12}] }] \
    [list [format %.6e [expr {$wire * 1e12}]] [format %.6e [expr {$total * 1e12}]] [dict get $wire_length [$net getName]]] \
    [list $spare_pins [format %.6e [expr {$spare_cap * 1e12}]]]] \t]
}
close $table
if {[llength $other_sinks]} {
  puts "clock tree: [llength $other_sinks] sinks that are neither flops nor memories: [join [lrange $other_sinks 0 9] {, }]"
}

# Record the inputs and the supply for the tables
set summary [open $::env(OUT)/clock_tree.txt w]
puts $summary "layout [project_path $def_file]"
puts $summary "parasitics $parasitics [project_path $::env(CHECK_SPEF)]"
puts $summary "wire [expr {$estimate ? "global_route" : "detailed_route"}] [project_path $wire_file]"
puts $summary "voltage $voltage"
puts $summary "tree_cells [dict size $tree]"
close $summary
puts "clock tree: [dict size $tree] tree cells written to $::env(OUT)/clock_tree.tsv, supply $voltage V"
