# Bad clock tree copies

source scripts/read_layout.tcl
set block [ord::get_db_block]
set case $::env(CASE)
set folder [file join $::env(OUT) $case]
file mkdir $folder
set edits {}
set expectations {}

# Cells on the clock path above a flop or memory pin, nearest first, up to the port
proc clock_path {net} {
  set path {}
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $path }
    set inst [$driver getInst]
    lappend path $inst
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind eq "gate"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind in {buffer inverter}} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $path
    }
  }
  error "clock path above [$net getName] longer than 200 cells"
}

# First clock gate on a path, or nothing
proc path_gate {path} {
  foreach inst $path {
    if {[cell_kind [[$inst getMaster] getName]] eq "gate"} { return $inst }
  }
  return ""
}

# Port at the top of a clock path
proc path_port {path} {
  set top [expr {[llength $path] ? [[[lindex $path end] findITerm [expr {[cell_kind [[[lindex $path end] getMaster] getName]] eq "gate" ? "CLK" : "A"}]] getNet] : "NULL"}]
  set driver [net_driver $top]
  expr {$driver ne "" && [string match *dbBTerm* $driver] ? [$driver getName] : ""}
}

# Middle of a cell, in database units
proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc apart {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Move a pin onto another net, and record it
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::edits "[$inst getName]/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] onto [$net getName]"
}

# Take a buffer out of a path: its loads move onto its input net, and the cell and its output net go
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $input
    lappend ::edits "[$load getName]/$pin moved from [$output getName] onto [$input getName]"
  }
  lappend ::edits "[$inst getName] ([[$inst getMaster] getName]) removed, with its net [$output getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Expect a finding of a check in its log
# Each line of expect.txt holds the check, a tab, and an extended regular expression that its log must hold.
proc expect_finding {check pattern} {
  lappend ::expectations "$check\t$pattern"
}

# Sort the layout's cells into the classes that the cases take
set flops {}
set spares {}
set clones {}
set leaves {}
set tips {}
set memory_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memory_pins $inst
  } elseif {[cell_kind [$master getName]] eq "flop"} {
    if {[string match spare_* $name]} { lappend spares $inst } else { lappend flops $inst }
  } elseif {[cell_kind [$master getName]] eq "gate" && $name ne [rtl_gate $name]} {
    lappend clones $inst
  } elseif {[regexp {^clock_leaf[0-9]*$} $name]} {
    lappend leaves $inst
  } elseif {[regexp {^clock_tip[0-9]*$} $name]} {
    lappend tips $inst
  }
}
proc by_name {insts} { lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts }
set flops [by_name $flops]
set spares [by_name $spares]
set clones [by_name $clones]
set tips [by_name $tips]
set memory_pins [by_name $memory_pins]
puts "bad layouts: $case on [project_path $::env(CHECK_DEF)]: [llength $flops] flops, [llength $spares] spare flops,\
  [llength $clones] clones, [llength $leaves] leaves, [llength $tips] clock tips"
if {$case ne "unchanged" && (![llength $clones] || ![llength $leaves])} {
  error "the layout holds no clones or no clock_leaf cells, so it is not of the release 1.6 tree"
}
if {![llength $memory_pins]} { error "the layout holds no memory" }

# Each leaf's gate, RTL gate and port, from the path above it
set leaf_gate {}
foreach leaf $leaves {
  set path [clock_path [[$leaf findITerm A] getNet]]
  set gate [path_gate $path]
  dict set leaf_gate [$leaf getName] [list $leaf $gate [expr {$gate eq "" ? "" : [rtl_gate [$gate getName]]}] [path_port $path]]
}

# The nearest leaf to a point behind a clone whose RTL gate is not the one given, on a port
proc nearest_foreign_leaf {point rtl port} {
  set best ""
  set best_distance Inf
  dict for {name entry} $::leaf_gate {
    lassign $entry leaf gate leaf_rtl leaf_port
    if {$gate eq "" || [$gate getName] eq $leaf_rtl || $leaf_rtl eq $rtl || $leaf_port ne $port} continue
    set distance [apart $point [middle $leaf]]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf on $port behind a clone of a gate other than $rtl" }
  return $best
}

switch $case {
  unchanged {
    # Leave the control copy as it is, for every check to pass
    foreach check {gating clock spare scan} { expect_finding $check pass }
  }

  foreign_clone {
    # Move a gated flop behind a clone's leaf to the nearest leaf of a clone of another gate
    set flop ""
    foreach inst $flops {
      set gate [path_gate [clock_path [[$inst findITerm CLK] getNet]]]
      if {$gate ne "" && [$gate getName] ne [rtl_gate [$gate getName]]} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} { error "no functional flop behind a clone" }
    set rtl [rtl_gate [$gate getName]]
    set leaf [nearest_foreign_leaf [middle $flop] $rtl clk_pix]
    move_pin $flop CLK [[$leaf findITerm X] getNet]
    lappend edits "[$flop getName] was behind [$gate getName] and is now behind [[lindex [dict get $leaf_gate [$leaf getName]] 1] getName]"
    expect_finding gating {check: FAIL  each flop behind exactly one gate that stands for its RTL gate}
    expect_finding gating {is behind [^ ]+_clone[0-9]+; synthesis puts it behind}
  }

  clone_enable {
    # Move a clone's enable onto the enable of another pixel clock gate
    set clone [lindex $clones 0]
    set rtl [rtl_gate [$clone getName]]
    lassign [trace_source [[$clone findITerm GATE] getNet]] source
    set gates {}
    dict for {name entry} $leaf_gate {
      lassign $entry leaf gate gate_rtl port
      if {$gate ne "" && $port eq "clk_pix" && $gate_rtl ne $rtl} { dict set gates [$gate getName] $gate }
    }
    set other ""
    foreach inst [by_name [dict values $gates]] {
      if {[lindex [trace_source [[$inst findITerm GATE] getNet]] 0] ne $source} {
        set other $inst
        break
      }
    }
    if {$other eq ""} { error "no pixel clock gate with another enable than $rtl's" }
    move_pin $clone GATE [[$other findITerm GATE] getNet]
    expect_finding gating {check: FAIL  [0-9]+ clock gates of the layout, [0-9]+ of them clones, each a copy}
    expect_finding gating {_clone[0-9]+/GATE comes from }
  }

  clone_scan_enable {
    # Move a clone's test enable onto its own enable net
    set clone [lindex $clones 0]
    move_pin $clone SCE [[$clone findITerm GATE] getNet]
    expect_finding gating {_clone[0-9]+/SCE comes from .*, not from port scan_en}
    expect_finding scan {FAIL clock gate [^ ]+_clone[0-9]+ \(a clone of [^ ]+\) takes SCE from .*not from port scan_en}
  }

  deep_clone {
    # Add a shared tree buffer ahead of one clone, so that its registers sit one level deeper
    set clone [lindex $clones 0]
    set clock_net [[$clone findITerm CLK] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_shared_added]
    set net [odb::dbNet_create $block clock_shared_added]
    lassign [middle $clone] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    lappend edits "clock_shared_added (sg13g2_buf_4) added on [$clock_net getName]"
    move_pin $clone CLK $net
    expect_finding clock {check: FAIL  [a-z_]+: every gated clk_pix register at one depth}
  }

  branch_deep {
    # Add a buffer named for a west branch ahead of one clone, which the clock check takes as a branch
    # cell, so that the clone's registers sit one level deeper than the others
    set clone [lindex $clones end]
    set clock_net [[$clone findITerm CLK] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_west_added]
    set net [odb::dbNet_create $block clock_west_added]
    lassign [middle $clone] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    lappend edits "clock_west_added (sg13g2_buf_4) added on [$clock_net getName]"
    move_pin $clone CLK $net
    expect_finding clock {check: FAIL  [a-z_]+: every gated clk_pix register at one depth}
  }

  missing_tip {
    # Take out the clock_tip ahead of an ungated group, so that the group hangs on the shared tree
    if {![llength $tips]} { error "no clock_tip cell" }
    remove_buffer [lindex $tips 0]
    expect_finding clock {check: FAIL  [a-z_]+: every clk_pix sink's path is of its class}
    expect_finding clock {check:       ungated sink }
    expect_finding clock {check: FAIL  [a-z_]+: every ungated clk_pix register behind a clock_tip at the gated registers' depth}
  }

  memory_tip {
    # Take out every clock_memory_tip cell ahead of one memory's clock pin
    set memory ""
    foreach inst $memory_pins {
      set path [clock_path [[$inst findITerm A_CLK] getNet]]
      if {[llength $path] && [regexp {^clock_memory_tip} [[lindex $path 0] getName]]} {
        set memory $inst
        break
      }
    }
    if {$memory eq ""} { error "no memory clock pin behind a clock_memory_tip" }
    foreach inst $path {
      if {![regexp {^clock_memory_tip} [$inst getName]]} break
      remove_buffer $inst
    }
    expect_finding clock {check: FAIL  [a-z_]+: 9 memory clock pins behind a clock_memory_tip, 10 planned}
    expect_finding clock {check:       memory sink }
  }

  spare_domain {
    # Move a spare flop of the configuration clock behind the nearest leaf of a pixel clock clone
    set spare [lindex [lsearch -all -inline -glob [lmap inst $spares { $inst getName }] spare_cfg_*] 0]
    if {$spare eq ""} { error "no spare flop on clk_cfg" }
    set spare [$block findInst $spare]
    set leaf [nearest_foreign_leaf [middle $spare] "" clk_pix]
    move_pin $spare CLK [[$leaf findITerm X] getNet]
    expect_finding spare {check: FAIL  every spare flop is clocked through an sg13g2_slgcp_1 of its own domain}
    expect_finding spare {_clone[0-9]+ \(RTL gate [^ ]+\), which is clocked from clk_pix, not clk_cfg}
  }

  spare_far {
    # Move a pixel spare flop behind a clone of the RTL gate whose flops lie farthest from it
    set spare [lindex [lsearch -all -inline -glob [lmap inst $spares { $inst getName }] spare_pix_*] 0]
    if {$spare eq ""} { error "no spare flop on clk_pix" }
    set spare [$block findInst $spare]
    set point [middle $spare]
    set nearest {}
    foreach inst $flops {
      set gate [path_gate [clock_path [[$inst findITerm CLK] getNet]]]
      if {$gate eq ""} continue
      set rtl [rtl_gate [$gate getName]]
      set distance [apart $point [middle $inst]]
      if {![dict exists $nearest $rtl] || $distance < [dict get $nearest $rtl]} { dict set nearest $rtl $distance }
    }
    set farthest ""
    set leaf ""
    dict for {name entry} $leaf_gate {
      lassign $entry candidate gate rtl port
      if {$gate eq "" || $port ne "clk_pix" || ![dict exists $nearest $rtl]} continue
      if {$farthest eq "" || [dict get $nearest $rtl] > [dict get $nearest $farthest]} {
        set farthest $rtl
        set leaf $candidate
      }
    }
    if {$leaf eq ""} { error "no leaf behind a pixel clock gate" }
    move_pin $spare CLK [[$leaf findITerm X] getNet]
    lappend edits [format "%s is now behind RTL gate %s, whose nearest flop is %.0f um away" [$spare getName] $farthest \
      [expr {[dict get $nearest $farthest] / double([$block getDbUnitsPerMicron])}]]
    expect_finding spare {check: FAIL  every spare flop behind the RTL gate, or a clone of it, of a functional flop of its domain}
  }

  default {
    error "no case $case"
  }
}

# Write the copy and what the checks must find in it
# Wires are left as they were, since the checks read connections alone.
write_def $folder/$design.def
write_verilog $folder/$design.v
set record [open $folder/edit.txt w]
puts $record [join [expr {[llength $edits] ? $edits : {"no edit"}}] \n]
close $record
set record [open $folder/expect.txt w]
puts $record [join $expectations \n]
close $record
foreach edit $edits { puts "bad layouts: $case: $edit" }
puts "bad layouts: $case written to [project_path $folder]"
