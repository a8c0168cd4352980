# Clock-gated flops

source scripts/read_layout.tcl

set share_limit 90.0

# Read the synthesized netlist
# Every statement must be a module header, a declaration or a cell with named pin connections. Returns the
# cells (name to master and pins), the drivers of nets (net to cell and pin) and the input ports. Names are
# kept as the layout writes them, with the brackets of an escaped name escaped by a backslash.
proc read_synthesized {path} {
  require_file $path "synthesized netlist"
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set db [ord::get_db]
  set cells {}
  set drivers {}
  set inputs {}
  set outputs {}
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} continue

    # Module header and declarations
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$} $statement -> keyword high low name]} {
      if {$keyword eq "input"} {
        if {$high eq ""} {
          dict set inputs $name 1
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set inputs "$name\[$bit\]" 1 }
        }
      }
      continue
    }

    # Cell with named pins
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
      error "$path: cannot read the statement '[string range [regsub -all {\s+} $statement { }] 0 100]'"
    }
    set name [verilog_name $name]
    if {[dict exists $cells $name]} { error "$path: cell $name appears twice" }
    if {![dict exists $outputs $master]} {
      set library_master [$db findMaster $master]
      if {$library_master eq "NULL"} { error "$path: cell $name is a $master, which no library holds" }
      dict set outputs $master [lmap mterm [$library_master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        $mterm getName
      }]
    }
    set pins {}
    set rest [string trim $body]
    while {$rest ne ""} {
      if {![regexp {^\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)\s*,?\s*(.*)$} $rest -> pin net rest]} {
        error "$path: cannot read the pins of cell $name from '[string range $rest 0 60]'"
      }
      if {[string match "\{*" $net] || $net eq ""} continue
      set net [verilog_name $net]
      dict set pins $pin $net
      if {$pin in [dict get $outputs $master]} {
        if {[dict exists $drivers $net] || [dict exists $inputs $net]} { error "$path: net $net has two drivers" }
        dict set drivers $net [list $name $pin]
      }
    }
    dict set cells $name [list $master $pins]
  }
  if {$modules != 1} { error "$path holds $modules modules, not one" }
  list $cells $drivers $inputs
}

# Name of a net or cell as the layout writes it
# An escaped Verilog name loses its backslash and closing space, and its brackets are escaped instead.
proc verilog_name {token} {
  set token [string trim $token]
  if {[string index $token 0] ne "\\"} { return $token }
  string map {[ \\[ ] \\]} [string range $token 1 end]
}

# Follow a clock net of the synthesized netlist back through buffers and inverters
# Returns {gate name} or {port name}; anything else stops the check.
proc synthesized_clock {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {[dict exists $::synth_inputs $net]} { return [list port $net] }
    if {![dict exists $::synth_drivers $net]} { error "synthesized netlist: clock net $net has no driver" }
    lassign [dict get $::synth_drivers $net] name pin
    lassign [dict get $::synth_cells $name] master pins
    switch [cell_kind $master] {
      gate { return [list gate $name] }
      buffer - inverter { set net [dict get $pins A] }
      default { error "synthesized netlist: clock net $net is driven by $master $name pin $pin" }
    }
  }
  error "synthesized netlist: clock net $net is not traced back within 100 cells"
}

# Read the synthesized netlist and find the gate or port behind each of its flops
set synth_path [expr {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne "" ?
  $::env(SYNTH_NETLIST) : "build/$design/synth/$design.v"}]
lassign [read_synthesized $synth_path] synth_cells synth_drivers synth_inputs
set synth_flops {}
set synth_gates {}
dict for {name cell} $synth_cells {
  lassign $cell master pins
  set kind [cell_kind $master]
  if {$kind eq "gate"} {
    dict set synth_gates $name [list $master [lindex [synthesized_clock [dict get $pins CLK]] 1]]
  } elseif {$kind eq "flop"} {
    dict set synth_flops $name [synthesized_clock [dict get $pins CLK]]
  } elseif {[dict exists $pins CLK]} {
    error "synthesized netlist: $master $name has a clock pin but is neither a flop nor a clock gate"
  }
}
set synth_gated [llength [lsearch -all -index 0 [dict values $synth_flops] gate]]
puts "gating: synthesized netlist $synth_path, [dict size $synth_flops] flops, $synth_gated behind\
  [dict size $synth_gates] clock gates"
expect {[dict size $synth_flops] > 0 && [dict size $synth_gates] > 0} "the synthesized netlist holds flops and clock gates"

# Trace each flop of the layout back to its port
# Buffers, delay cells and inverters pass the clock on, and a clock gate passes it from CLK. Returns the
# gates passed, nearest first, and the port, or an error text where the path stops elsewhere.
proc layout_clock {net} {
  set gates {}
  for {set step 0} {$step < 200} {incr step} {
    lassign [trace_source $net] driver
    if {$driver eq ""} { return [list error "[$net getName] has no single driver"] }
    if {[string match *dbBTerm* $driver]} { return [list ok $gates [$driver getName]] }
    set inst [$driver getInst]
    if {[cell_kind [[$inst getMaster] getName]] ne "gate"} { return [list error "the clock comes from [driver_name $driver]"] }
    lappend gates [$inst getName]
    set net [[$inst findITerm CLK] getNet]
  }
  return [list error "no port within 200 cells"]
}

# Find the layout's clock gates, and each flop's gates and port
set block [ord::get_db_block]
set layout_flops {}
set layout_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [cell_kind $master]
  if {$kind eq "gate"} {
    dict set layout_gates [$inst getName] $inst
  } elseif {$kind eq "flop"} {
    dict set layout_flops [$inst getName] [layout_clock [[$inst findITerm CLK] getNet]]
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    error "layout: $master [$inst getName] has a clock pin but is neither a flop nor a clock gate"
  }
}

# Hold each clock gate of the layout to its RTL gate
# The enable source is read from the RTL instance in the layout, not from the synthesized netlist, since
# timing repair rebuilds some enable logic under new names. Every copy of a gate must share that one source.
proc gate_faults {name} {
  set inst [dict get $::layout_gates $name]
  set rtl [rtl_gate $name]
  if {![dict exists $::synth_gates $rtl]} { return [list "$name stands for $rtl, which is no clock gate of the synthesized netlist"] }
  lassign [dict get $::synth_gates $rtl] master port
  if {![dict exists $::layout_gates $rtl]} { return [list "$name is a clone of $rtl, which the layout does not hold"] }
  set faults {}
  set cell [[$inst getMaster] getName]
  if {$cell ne $master} { lappend faults "$name is an $cell, its RTL gate an $master" }

  # Enable: the RTL gate's source, through buffers or inverter pairs
  lassign [trace_source [[$inst findITerm GATE] getNet]] source inversions
  lassign [trace_source [[[dict get $::layout_gates $rtl] findITerm GATE] getNet]] rtl_source rtl_inversions
  if {$source eq ""} {
    lappend faults "$name/GATE has no single source"
  } elseif {$source ne $rtl_source || $inversions % 2 != $rtl_inversions % 2} {
    lappend faults "$name/GATE comes from [driver_name $source] through $inversions inverters, $rtl/GATE from [driver_name $rtl_source] through $rtl_inversions"
  }

  # Test enable: the scan_en port through buffers or inverter pairs
  lassign [trace_source [[$inst findITerm SCE] getNet]] source inversions
  if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en" || $inversions % 2} {
    lappend faults "$name/SCE comes from [driver_name $source] through $inversions inverters, not from port scan_en"
  }

  # Clock: the RTL gate's port, with no other gate on the way
  lassign [layout_clock [[$inst findITerm CLK] getNet]] status gates clock_port
  if {$status ne "ok"} {
    lappend faults "$name/CLK: $gates"
  } elseif {[llength $gates] || $clock_port ne $port} {
    lappend faults "$name/CLK is clocked from port $clock_port through [llength $gates] gates, its RTL gate from port $port directly"
  }
  return $faults
}
set gate_wrong {}
dict for {name inst} $layout_gates {
  lappend gate_wrong {*}[gate_faults $name]
}
set clones [lmap name [dict keys $layout_gates] { if {$name eq [rtl_gate $name]} continue; set name }]
expect {[llength $gate_wrong] == 0} "[dict size $layout_gates] clock gates of the layout, [llength $clones] of them clones, each a copy\
  of an RTL gate: its cell, enable source, scan_en and clock port ([llength $gate_wrong] faults)"
expect_list $gate_wrong
set missing_gates [lmap name [dict keys $synth_gates] { if {[dict exists $layout_gates $name]} continue; set name }]
expect {[llength $missing_gates] == 0} "every RTL gate of the synthesized netlist is in the layout ([llength $missing_gates] not)"
expect_list $missing_gates

# Hold each flop to the gate or port that synthesis gave it
# Spare flops (spare_*) are not in the synthesized netlist. They need only be gated here, and they count in
# the share like any other flop, since the spare check holds them to their domains.
set flops 0
set gated 0
set spare_flops 0
set spare_gated 0
set wrong {}
set unknown {}
set ungated {}
set per_gate {}
set gate_loads {}
dict for {name result} $layout_flops {
  incr flops
  set spare [string match spare_* $name]
  incr spare_flops $spare
  lassign $result status gates port
  if {$status ne "ok"} {
    lappend wrong "$name: $gates"
    continue
  }
  if {[llength $gates]} {
    incr gated
    incr spare_gated $spare
    set rtl [rtl_gate [lindex $gates 0]]
    dict incr per_gate "$rtl [expr {$spare ? "spare" : "flops"}]"
    dict incr gate_loads [lindex $gates 0]
  }
  if {$spare} {
    if {![llength $gates]} { lappend wrong "spare flop $name is ungated, on port $port" }
    continue
  }
  if {![dict exists $synth_flops $name]} {
    lappend unknown $name
    continue
  }
  lassign [dict get $synth_flops $name] want want_name
  if {$want eq "gate"} {
    if {[llength $gates] != 1 || [rtl_gate [lindex $gates 0]] ne $want_name} {
      lappend wrong "$name is behind [expr {[llength $gates] ? [join $gates { behind }] : "no gate, on port $port"}]; synthesis puts it behind $want_name"
    }
  } else {
    dict lappend ungated $port $name
    if {[llength $gates] || $port ne $want_name} {
      lappend wrong "$name is behind [expr {[llength $gates] ? [join $gates { behind }] : "no gate"}] on port $port; synthesis leaves it ungated on port $want_name"
    }
  }
}
set lost [lmap name [dict keys $synth_flops] { if {[dict exists $layout_flops $name]} continue; set name }]
expect {$flops > 0} "$flops flops in the layout, $spare_flops of them spare"
expect {[llength $lost] == 0} "every flop of the synthesized netlist is in the layout ([llength $lost] not)"
expect_list $lost
expect {[llength $unknown] == 0} "every flop of the layout but the spares is in the synthesized netlist ([llength $unknown] not)"
expect_list $unknown
expect {[llength $wrong] == 0} "each flop behind exactly one gate that stands for its RTL gate, or ungated as synthesis left it\
  ([llength $wrong] not)"
expect_list $wrong

# Every clone must clock some register, since each one stands for a register group
set idle [lmap name $clones { if {[dict exists $gate_loads $name]} continue; set name }]
expect {[llength $idle] == 0} "every clone clocks at least one flop ([llength $idle] clock none)"
expect_list $idle

# Tabulate flops and clones for each RTL gate
puts [format "gating: %-52s %6s %6s %6s" "RTL gate" clones flops spares]
foreach rtl [lsort [dict keys $synth_gates]] {
  set count [llength [lmap name $clones { if {[rtl_gate $name] ne $rtl} continue; set name }]]
  puts [format "gating: %-52s %6d %6d %6d" $rtl $count [expr {[dict exists $per_gate "$rtl flops"] ? [dict get $per_gate "$rtl flops"] : 0}] \
    [expr {[dict exists $per_gate "$rtl spare"] ? [dict get $per_gate "$rtl spare"] : 0}]]
}
puts "gating: [dict size $synth_gates] RTL gates, [llength $clones] clones, [dict size $layout_gates] gate cells in all"

# List the ungated flops by port and register
dict for {port names} $ungated {
  set counts {}
  foreach name $names {
    regsub {\$.*$} $name {} register
    regsub {\\\[[0-9]+\\\]$} $register {} register
    dict incr counts $register
  }
  puts "gating: [llength $names] ungated flops on $port"
  dict for {register count} $counts { puts [format "gating:   %4d  %s" $count $register] }
}

# Compare the gated share with the target
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
expect {$share >= $share_limit} [format "%d of %d flops (%.1f%%) are clocked through a clock gate, at least %.0f%%" \
  $gated $flops $share $share_limit]
set functional_flops [expr {$flops - $spare_flops}]
set functional_gated [expr {$gated - $spare_gated}]
set functional_share [expr {$functional_flops ? 100.0 * $functional_gated / $functional_flops : 0.0}]
puts [format "gating: functional flops %d of %d (%.1f%%) gated, without the spare flops" \
  $functional_gated $functional_flops $functional_share]
puts "gating: $spare_gated of $spare_flops spare flops gated"

set summary [open $::env(OUT)/gating.txt w]
puts $summary [format "gated_pct %.2f gated %d flops %d spare_gated %d spare_flops %d functional_pct %.2f rtl_gates %d clones %d" \
  $share $gated $flops $spare_gated $spare_flops $functional_share [dict size $synth_gates] [llength $clones]]
close $summary

puts "gating check: $failures failures"
exit [expr {$failures > 0}]
