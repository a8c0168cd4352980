# Scan flops and chain connection

set block [ord::get_db_block]

# Find the cell that drives a net, or the port that feeds it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Follow a net back through buffers, inverters, delay cells and clock gates to its source
# The clock tree's balance cells are delay cells, so a clock pin behind one still finds its port.
proc net_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
}

# Sort the scan flops by clock
# Spare flops, whose names begin with spare_, are a class of their own: their scan inputs are tied and
# they stay off the chains.
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {$source eq "" || ![string match *dbBTerm* $source]} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops [$source getName] $inst
}
set clock_of {}
dict for {clock insts} $flops {
  foreach inst $insts { dict set clock_of [$inst getName] $clock }
}
if {[dict size $flops] != 2} {
  error "scan flops sit on [dict keys $flops], not on clk_pix and clk_cfg alone"
}

# Mark each synchronizer's first stage
# Its data comes from a flop of the other clock or from a reset port, and a chain must not end on it.
set first_stages {}
dict for {clock insts} $flops {
  foreach inst $insts {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set source [net_source $data]
    if {$source eq ""} continue
    if {[string match *dbBTerm* $source]} {
      if {[string match rst_* [$source getName]]} { dict set first_stages [$inst getName] 1 }
    } elseif {[dict exists $clock_of [[$source getInst] getName]]} {
      if {[dict get $clock_of [[$source getInst] getName]] ne $clock} { dict set first_stages [$inst getName] 1 }
    }
  }
}

# Connect scan_in, each flop to the next, and the last flop to scan_out, and return the chain as connected
# A chain that would end on a synchronizer's first stage ends on the nearest flop before it instead. Where
# the ports have buffers, the chain starts at the input buffer's output and ends at the output buffer's
# input. The tie cell that held scan_out low in the RTL goes once nothing else reads it. Every net that
# loses a scan input is named in released_nets, so that buffers left without a load can be found.
set released_nets {}
proc connect_chain {chain index} {
  set block [ord::get_db_block]
  set position [expr {[llength $chain] - 1}]
  while {[dict exists $::first_stages [[lindex $chain $position] getName]]} { incr position -1 }
  set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

  # Find the chain's start
  set input [$block findBTerm "scan_in\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  set loads [lmap iterm [$previous getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[lindex $loads 0] getInst] findITerm X]
    set previous [$previous getNet]
  }

  # Join the flops
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { lappend ::released_nets [[$scan_data getNet] getName] }
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Feed scan_out through its port buffer, or directly
  # The port buffer is told from the buffer that synthesis put behind the tie cell by what it reads, a flop.
  set output [$block findBTerm "scan_out\[$index\]"]
  set driver [expr {[$output getNet] eq "NULL" ? "" : [net_driver [$output getNet]]}]
  set buffer_input ""
  if {$driver ne "" && [string match *dbITerm* $driver] && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set source [net_source [$buffer_input getNet]]
    if {$source eq "" || [string match *dbBTerm* $source] || ![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
      set buffer_input ""
    }
  }
  if {$buffer_input ne ""} {
    lappend ::released_nets [[$buffer_input getNet] getName]
    $buffer_input disconnect
    $buffer_input connect $previous
    return $chain
  }
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  return $chain
}
