# Metal-only change of revision 0x03: the idle interrupt, made with spare cells
#
# Reads release 1.4's final database and makes the connections of the specification's section "Metal-only
# change: idle interrupt and revision 0x03 (release 1.5)". Every cell keeps its name, master, place and
# orientation: only connections change. The spare cell of each function comes from the change's table
# (eco/spare_use.csv). The old nets that the change needs are found by query from named registers, ports and
# the gates between them, and the stage stops where the layout does not have the structure that the query
# expects. Each net whose connections change is touched: its wires are taken out, and the routing stage routes
# it again with every other net held as it is.
#
# Inputs: IN (the base's final folder), TABLE (the change's table), OUT.
# Outputs in OUT: rana_dms.def (the changed connections, touched nets unrouted), touched.txt (the touched
# nets left to route), nets.txt (every touched net, with those removed), edits.txt (each connection made, with
# the net that the pin left).

source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(IN)/rana_dms.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(OUT)
set record [open $::env(OUT)/edits.txt w]

# The change's table
# A comma-separated table with a header; a field in double quotes may hold commas.
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} { error "unbalanced quotes in the change's table: $line" }
  lappend fields $field
  return $fields
}
set table {}
set table_file [open $::env(TABLE)]
set header ""
while {[gets $table_file line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [csv_fields $line]
  if {$header eq ""} {
    set header $fields
    if {[lrange $header 0 4] ne {function cell group kind clock}} { error "the change's table has the header $header" }
    continue
  }
  lassign $fields function cell group kind clock
  if {[dict exists $table $function]} { error "the change's table names $function twice" }
  dict set table $function [dict create cell $cell group $group kind $kind clock $clock]
}
close $table_file

# Cells and nets by query
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the layout has no cell $name" }
  return $inst
}
# The one cell whose name matches a regular expression
proc cell_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] cells match $pattern, not one" }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is on no net" }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driving cell"
}
proc driver_cell {net master} {
  set inst [[driver $net] getInst]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$net getName] is driven by [[$inst getMaster] getName] [$inst getName], not by $master"
  }
  return $inst
}
# The net that a port's input buffer drives
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "the layout has no port $port" }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} { error "port $port drives [llength $buffers] buffers, not one" }
  return [pin_net [lindex $buffers 0] X]
}
# A register's flop, by the register's name in the RTL: the one cell whose name is the register's, with
# brackets escaped as the netlist reader stores them, and synthesis's suffix
proc register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$_"
  set length [string length $prefix]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] flops hold the register $name, not one" }
  return [lindex $found 0]
}
# The partner of a net in the same AND pair of an AND-OR-invert gate
proc pair_partner {gate net} {
  set pairs {sg13g2_a22oi_1 {{A1 A2} {B1 B2}} sg13g2_a21o_1 {{A1 A2}} sg13g2_a21oi_1 {{A1 A2}}}
  set master [[$gate getMaster] getName]
  if {![dict exists $pairs $master]} { error "[$gate getName] is $master, which has no AND pairs here" }
  foreach pair [dict get $pairs $master] {
    lassign $pair first second
    if {[[pin_net $gate $first] getName] eq [$net getName]} { return [pin_net $gate $second] }
    if {[[pin_net $gate $second] getName] eq [$net getName]} { return [pin_net $gate $first] }
  }
  error "[$net getName] is in no AND pair of [$gate getName]"
}
# Gates of a register's next-state cone, to a depth, and the one of them that reads a net
proc cone {net depth} {
  set gates {}
  set todo [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach n $todo {
      set drivers {}
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
      }
      foreach inst $drivers {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $gates $inst] >= 0} continue
        lappend gates $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
    }
    set todo $next
  }
  return $gates
}
proc reader_in {gates net master} {
  set found {}
  foreach gate $gates {
    if {[[$gate getMaster] getName] ne $master} continue
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
        lappend found $gate
      }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] $master gates read [$net getName] in the cone, not one" }
  return [lindex $found 0]
}

# Spare cells of the table
proc spare {function} {
  if {![dict exists $::table $function]} { error "the change's table has no function $function" }
  set inst [find_cell [dict get $::table $function cell]]
  if {![string match spare_* [$inst getName]]} { error "[$inst getName] for $function is not a spare cell" }
  return $inst
}

# Connections
# A pin leaves its net (a spare's tie net, or an old net) and joins another, and both nets are touched.
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} { lappend ::touched [$net getName] }
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  # The spares' logic cells and tie nets are kept from the flow's repairs; the hold is lifted for the edit only
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} { error "[$inst getName]/$pin is already on [$net getName]" }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  touch $net
  puts $::record [join [list [$inst getName] $pin [$net getName] [expr {$old eq "NULL" ? "-" : [$old getName]}]] \t]
}
# A new net for a spare's output
proc output_net {function pin name} {
  set inst [spare $function]
  if {[[$inst findITerm $pin] getNet] ne "NULL"} { error "[$inst getName]/$pin already drives a net" }
  if {[$::block findNet $name] ne "NULL"} { error "the layout already has a net $name" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  connect $inst $pin $net
  return $net
}

# Old nets that the change reads
# Status levels as read: the synchronizer's outputs of busy (bit 3) and configured (bit 4).
set busy_seen [pin_net [register {u_cfg_regs.u_status_sync.stable[3]}] Q]
set configured_seen [pin_net [register {u_cfg_regs.u_status_sync.stable[4]}] Q]
set cfg_we [port_net cfg_we]
set wdata8 [port_net {cfg_wdata[8]}]
set wdata7 [port_net {cfg_wdata[7]}]

# The access terms of the clear of bit 7: bist_end's next state is an a21o whose A1 is the NAND of cfg_we,
# cfg_wdata[7] and two terms of a finished, not failed STATUS access. The clear of bit 8 takes the same two
# terms with cfg_wdata[8].
set bist_end [register u_cfg_regs.bist_end]
set clear7 [driver_cell [pin_net $bist_end D] sg13g2_a21o_1]
set clear7_nand [driver_cell [pin_net $clear7 A1] sg13g2_nand4_1]
set access_terms {}
foreach pin {A B C D} {
  set net [pin_net $clear7_nand $pin]
  if {[$net getName] ni [list [$cfg_we getName] [$wdata7 getName]]} { lappend access_terms $net }
}
if {[llength $access_terms] != 2} { error "bit 7's clear has [llength $access_terms] access terms, not two" }

# Read data: bit 7's cone holds the STATUS decode in an AND pair with bist_end and the IRQ_ENABLE decode in
# one with irq_enable[3]. Bit 8's next state is an o21ai whose A2 is the local read's select, inverted: an OR
# of the two nets whose NOR selects bit 7's local data. Its A1 is the local data of bit 8.
set rdata7 [register {u_cfg_regs.cfg_rdata[7]}]
set rdata8 [register {u_cfg_regs.cfg_rdata[8]}]
set cone7 [cone [pin_net $rdata7 D] 4]
set bist_end_q [pin_net $bist_end Q]
set enable3_q [pin_net [register {u_cfg_regs.irq_enable[3]}] Q]
set status_decode [pair_partner [reader_in $cone7 $bist_end_q sg13g2_a22oi_1] $bist_end_q]
set enable_decode [pair_partner [reader_in $cone7 $enable3_q sg13g2_a22oi_1] $enable3_q]
set read8_old [pin_net $rdata8 D]
set read8_gate [driver_cell $read8_old sg13g2_o21ai_1]
set local_select_n [pin_net $read8_gate A2]
set select_or [driver_cell $local_select_n sg13g2_or2_1]
set select_inputs [lsort [list [[pin_net $select_or A] getName] [[pin_net $select_or B] getName]]]
set same_select 0
foreach gate $cone7 {
  if {[[$gate getMaster] getName] ne "sg13g2_nor2_1"} continue
  if {[lsort [list [[pin_net $gate A] getName] [[pin_net $gate B] getName]]] eq $select_inputs} { incr same_select }
}
if {$same_select != 1} { error "bit 7's cone has no NOR of $select_inputs, so [$local_select_n getName] is no common read select" }

# The interrupt: cfg_irq's next state, the OR of the four enabled causes
set irq [register u_cfg_regs.cfg_irq]
set irq_old [pin_net $irq D]

# Clocks, resets and the scan chain
# The cells that a net drives
proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
  }
  return $sinks
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The clock net of the flops that move to ungated clk_cfg. The leaves are the nets of the tree's leaf buffers
# below the ungated clk_cfg root net, which the clock stage names clknet_leaf_N_clock_config_ungatedM; a leaf
# keeps eight sinks or fewer. The nearest leaf within near_leaf_um (Manhattan, from the flop to the leaf's
# nearest sink) that has room is taken. Where none has room, the flops
# take the net one level up, the one that drives the leaf buffer nearest to them: that clocks them one buffer
# early, and whole-block skew, slew and hold decide. Returns the clock net and the leaf whose flops the scan
# link is taken from.
set near_leaf_um 100
proc is_ungated_leaf {net} { regexp {^clknet_leaf_\d+_clock_config_ungated\d+$} [$net getName] }
proc ungated_clock {inst adding} {
  set roomy_leaf ""
  foreach net [$::block getNets] {
    if {![is_ungated_leaf $net]} continue
    set sinks [flop_sinks $net]
    set nearest ""
    foreach sink $sinks {
      if {![string match sg13g2_sdf* [[$sink getMaster] getName]]} {
        error "ungated clk_cfg leaf [$net getName] drives [$sink getName], which is no flop"
      }
      set d [distance $inst $sink]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest eq ""} continue
    puts "metal change: leaf [$net getName] has [llength $sinks] sinks, the nearest [format %.1f [expr {$nearest / double($::dbu)}]] um from [$inst getName]"
    if {[llength $sinks] + $adding <= 8 && $nearest <= $::near_leaf_um * $::dbu} {
      if {$roomy_leaf eq "" || $nearest < [lindex $roomy_leaf 1]} { set roomy_leaf [list $net $nearest] }
    }
  }
  if {$roomy_leaf ne ""} {
    set leaf [lindex $roomy_leaf 0]
    return [list $leaf $leaf]
  }
  # One level up: the input net of the leaf buffer nearest the flop
  set best ""
  foreach net [$::block getNets] {
    if {![is_ungated_leaf $net]} continue
    set buffer [[driver $net] getInst]
    set d [distance $inst $buffer]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d $buffer] }
  }
  lassign $best leaf d buffer
  set up [pin_net $buffer A]
  set sinks [flop_sinks $up]
  foreach sink $sinks {
    if {![string match sg13g2_buf* [[$sink getMaster] getName]]} { error "[$up getName] drives [$sink getName], which is no tree buffer" }
  }
  if {[llength $sinks] + $adding > 8} { error "no leaf near [$inst getName] has room, and [$up getName] above it has none either" }
  puts "metal change: no leaf within $::near_leaf_um um of [$inst getName] has room for $adding sinks; [$up getName] above\
    [$leaf getName] takes them ([llength $sinks] sinks)"
  return [list $up $leaf]
}
# A scan link inside a leaf: a flop of the leaf whose scan input is the output of another flop of the leaf,
# nearest to the given flop
proc leaf_link {leaf inst} {
  set sinks [flop_sinks $leaf]
  set best ""
  foreach sink $sinks {
    if {[string match spare_* [$sink getName]]} continue
    set scan_in [[$sink findITerm SCD] getNet]
    if {$scan_in eq "NULL" || [catch {driver $scan_in} source]} continue
    set from [$source getInst]
    if {[lsearch -exact $sinks $from] < 0 || [[$source getMTerm] getName] ne "Q"} continue
    set d [expr {[distance $inst $sink] + [distance $inst $from]}]
    if {$best eq "" || $d < [lindex $best 2]} { set best [list $from $sink $d] }
  }
  if {$best eq ""} { error "leaf [$leaf getName] has no scan link between two of its flops" }
  return $best
}

# Loads of a net, and a net of the same buffer tree with room for one more load
# Liberty gives every cell a fanout limit of 8. A reset or scan enable net of a flop next to a spare may have
# eight loads already; the spare then takes the nearest net of the same tree (the nets below the tree's root
# through buffers and inverters, with the same polarity) that has room.
set fanout_limit 8
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }
proc tree_net_with_room {net inst} {
  # Up to the tree's root through buffers and inverters, counting the inversions
  set root $net
  set parity 0
  while {![catch {driver $root} source]} {
    set cell [$source getInst]
    if {[is_buffer $cell]} {
    } elseif {[is_inverter $cell]} {
      set parity [expr {!$parity}]
    } else {
      break
    }
    set root [pin_net $cell A]
  }
  # Down through the tree: every net with the original net's polarity
  set polarity [dict create [$root getName] 0]
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        set below [[$cell findITerm X] getNet]
        set flip 0
      } elseif {[is_inverter $cell]} {
        set below [[$cell findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$below ne "NULL" && [lsearch -exact $nets $below] < 0} {
        dict set polarity [$below getName] [expr {[dict get $polarity [$current getName]] ^ $flip}]
        lappend nets $below
        lappend todo $below
      }
    }
  }
  set best ""
  foreach candidate $nets {
    if {[dict get $polarity [$candidate getName]] != $parity} continue
    if {[loads $candidate] >= $::fanout_limit} continue
    set nearest ""
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_buffer $cell] || [is_inverter $cell]} continue
      set d [distance $inst $cell]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest eq ""} continue
    if {$best eq "" || $nearest < [lindex $best 1]} { set best [list $candidate $nearest] }
  }
  if {$best eq ""} { error "no net of [$root getName]'s tree has room for another load" }
  return [lindex $best 0]
}

# The three flops
set busy_last [spare busy_last]
set idle [spare idle]
set enable [spare idle_enable]
foreach inst [list $busy_last $idle $enable] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { error "[$inst getName] is no spare flop" }
}
foreach function {busy_last idle} {
  if {[dict get $table $function clock] ne "ungated"} { error "$function must be clocked by an ungated leaf" }
}
if {[dict get $table idle_enable clock] ne "irq_enable"} { error "idle_enable must be clocked with IRQ_ENABLE" }

# Last busy and the sticky bit: each takes an ungated clock net near it, and the reset net and scan enable of
# a flop of the leaf at or below it, between whose scan link it joins chain 7
foreach function {busy_last idle} {
  set inst [spare $function]
  lassign [ungated_clock $inst 1] clock link_leaf
  lassign [leaf_link $link_leaf $inst] from to
  dict set flop_clock $function [dict create clock $clock from $from to $to]
  connect $inst CLK $clock
  connect $inst RESET_B [tree_net_with_room [pin_net $to RESET_B] $inst]
  connect $inst SCE [tree_net_with_room [pin_net $to SCE] $inst]
}
# The enable: the net that clocks IRQ_ENABLE's flops, with their reset net and a scan link among them
set enable_leaf [pin_net [register {u_cfg_regs.irq_enable[3]}] CLK]
set enable_link [leaf_link $enable_leaf $enable]
lassign $enable_link enable_from enable_to
connect $enable CLK $enable_leaf
connect $enable RESET_B [tree_net_with_room [pin_net $enable_to RESET_B] $enable]
connect $enable SCE [tree_net_with_room [pin_net $enable_to SCE] $enable]

# Outputs
set busy_last_q [output_net busy_last Q u_cfg_regs.busy_last]
set idle_q [output_net idle Q u_cfg_regs.idle]
set enable_q [output_net idle_enable Q u_cfg_regs.idle_enable]
set fall_n [output_net fall Y eco_fall_n]
set idle_next [output_net idle_next Y eco_idle_next]
set idle_hold_n [output_net idle_hold Y eco_idle_hold_n]
set clear_access_n [output_net clear_access Y eco_clear_access_n]
set clear_data_n [output_net clear_data Y eco_clear_data_n]
set read_status_n [output_net read_status Y eco_read_status_n]
set read_enable_n [output_net read_enable Y eco_read_enable_n]
set read_select [output_net read_select Y eco_read_select]
set read_or_n [output_net read_or Y eco_read_bit8_n]
set read_bit8 [output_net read_bit8 Y eco_read_bit8]
set irq_term_n [output_net irq_term Y eco_irq_next_n]
set irq_next [output_net irq_next Y eco_irq_next]

# Scan: each link from -> to becomes from -> spare -> to
foreach {function q} [list busy_last $busy_last_q idle $idle_q] {
  set link [dict get $flop_clock $function]
  connect [spare $function] SCD [pin_net [dict get $link from] Q]
  connect [dict get $link to] SCD $q
}
connect $enable SCD [pin_net $enable_from Q]
connect $enable_to SCD $enable_q

# Data
# Last busy keeps busy as read. The sticky bit's next state is a fall of busy while configured, or the bit
# held unless a STATUS write with bit 8 clears it: o21ai(busy, NAND(last busy, configured), hold), where
# hold = o21ai(NAND(access terms), NAND(cfg_we, cfg_wdata[8]), idle) is low while the bit is held.
connect $busy_last D $busy_seen
connect [spare fall] A $busy_last_q
connect [spare fall] B $configured_seen
connect [spare idle_next] A1 $busy_seen
connect [spare idle_next] A2 $fall_n
connect [spare idle_next] B1 $idle_hold_n
connect [spare clear_access] A [lindex $access_terms 0]
connect [spare clear_access] B [lindex $access_terms 1]
connect [spare clear_data] A $cfg_we
connect [spare clear_data] B $wdata8
connect [spare idle_hold] A1 $clear_access_n
connect [spare idle_hold] A2 $clear_data_n
connect [spare idle_hold] B1 $idle_q
connect $idle D $idle_next
# The enable is written from cfg_wdata[8] when IRQ_ENABLE is
connect $enable D $wdata8
# Read data bit 8: the old bit, or a local read of STATUS with the bit set or of IRQ_ENABLE with the enable
# set: NOT(NOR(old, a21oi(NAND(status decode, idle), NAND(enable decode, enable), select inverted)))
connect [spare read_status] A $status_decode
connect [spare read_status] B $idle_q
connect [spare read_enable] A $enable_decode
connect [spare read_enable] B $enable_q
connect [spare read_select] A1 $read_status_n
connect [spare read_select] A2 $read_enable_n
connect [spare read_select] B1 $local_select_n
connect [spare read_or] A $read8_old
connect [spare read_or] B $read_select
connect [spare read_bit8] A $read_or_n
connect $rdata8 D $read_bit8
# The interrupt: NOT(a21oi(idle, enable, the old OR))
connect [spare irq_term] A1 $idle_q
connect [spare irq_term] A2 $enable_q
connect [spare irq_term] B1 $irq_old
connect [spare irq_next] A $irq_term_n
connect $irq D $irq_next

# Revision 0x03: bit 0's net moves from its tielo to its tiehi
set bit0_lo [find_cell u_cfg_regs.u_revision.u_bit0_lo]
set bit0_hi [find_cell u_cfg_regs.u_revision.u_bit0_hi]
set bit0 [pin_net $bit0_lo L_LO]
set bit0_open [pin_net $bit0_hi L_HI]
if {[llength [$bit0_open getITerms]] != 1 || [$bit0_open getWire] ne "NULL"} {
  error "bit 0's tiehi drives [$bit0_open getName], which has loads or wires"
}
# The two cells swap nets: the tiehi drives the bit, and the tielo takes the tiehi's open net, so that the
# unused cell of the pair keeps its output on a net of its own, as every unused revision cell has. The
# revision cells are kept from the flow's repairs; the hold is lifted for the edit only.
foreach inst [list $bit0_lo $bit0_hi] { $inst setDoNotTouch 0 }
[$bit0_lo findITerm L_LO] disconnect
[$bit0_hi findITerm L_HI] disconnect
connect $bit0_hi L_HI $bit0
connect $bit0_lo L_LO $bit0_open
foreach inst [list $bit0_lo $bit0_hi] { $inst setDoNotTouch 1 }

# Every taken spare input is now off its tie net, and no pin of a taken spare is left open
dict for {function entry} $table {
  set inst [find_cell [dict get $entry cell]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is left open" }
    if {[string match spare_*_tie_lo [$net getName]]} { error "[$inst getName]/[[$iterm getMTerm] getName] is still tied" }
  }
}

# No touched net drives more loads than the fanout limit; a tie cell's net is held to none, as in the base
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [catch {driver $net} source]} continue
  if {[string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
  if {[loads $net] > $fanout_limit} {
    error "[$net getName] drives [loads $net] loads after the change, over the limit of $fanout_limit"
  }
}

# Take out the touched nets' wires
# A net whose last pin left it is removed; the others keep their names and are routed again.
set removed {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $record
set out [open $::env(OUT)/nets.txt w]
foreach name $touched { puts $out $name }
close $out
set out [open $::env(OUT)/touched.txt w]
foreach name $touched {
  if {$name ni $removed} { puts $out $name }
}
close $out
puts "metal change: [llength $touched] nets touched, [llength $removed] removed"
foreach function {busy_last idle} {
  set clock [dict get $flop_clock $function clock]
  puts "metal change: $function on [$clock getName] ([llength [flop_sinks $clock]] sinks)"
}
puts "metal change: idle_enable on [$enable_leaf getName] ([llength [flop_sinks $enable_leaf]] sinks)"
write_def $::env(OUT)/rana_dms.def
