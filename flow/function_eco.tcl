# Functional ECO of rana_dms on a routed layout
#
# Takes the new RTL's changed cones into the routed database of the release before it. scripts/eco_cones.py
# writes the edits as calls of the procedures below: cells and nets to add, their connections, register pins
# to rewire and ports to add. Every other cell keeps its name, master and place, and only the nets whose
# connections change are routed again.
#
# Inputs: IN (the routed database), EDITS (the edits), OUT.

source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(IN)/rana_dms.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set record [open $::env(OUT)/edits.txt w]
proc note {args} {
  puts $::record [join $args "\t"]
  puts "function eco: [join $args { }]"
}

# Note each cell's place and master, and each net's connections
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
proc net_states {} {
  set states {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set states [$net getName] [net_connections $net]
  }
  return $states
}
set cells_before [cell_states]
set nets_before [net_states]

# Take out the fill and open the routes to edits
# The fill comes back under its own names after the route, wherever no new cell took its place.
set fill_before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set_route_resources
global_route -start_incremental

# The database's name of a cell: brackets from synthesis are escaped, as the flow's netlist reader stores them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a cell or fail
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "the layout has no cell $name" }
  return $inst
}

# The net on a pin of an old cell
proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "$name/$pin drives no net in the layout" }
  return $net
}

# Scan twins of the flops that synthesis gives, as the floorplan's scan swap takes them
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The edits
set new_cells {}
set new_flops {}
set port_pins {}
proc add_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master for $name" }
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} { error "the layout already has a cell $name" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lappend ::new_cells $inst
  return $inst
}
proc eco_cell {name master origin} {
  add_cell $name $master
}
proc eco_register {name master} {
  if {[dict exists $::scan_twin $master]} {
    set inst [add_cell $name [dict get $::scan_twin $master]]
    lappend ::new_flops $inst
  } else {
    add_cell $name $master
  }
}
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "the layout already has a net $name" }
  odb::dbNet_create $::block $name
}
proc connect_reference {iterm kind args} {
  switch $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} { error "no net [lindex $args 0]" }
      $iterm connect $net
    }
    pin {
      $iterm connect [pin_net {*}$args]
    }
    port {
      # Ports are joined once the cell has a place, to the nearest net that carries the port
      lappend ::port_pins [list $iterm [lindex $args 0]]
    }
    default {
      error "the edits ask for a connection of kind $kind, which this stage does not make"
    }
  }
}
proc eco_connect {name pin kind args} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  connect_reference $iterm $kind {*}$args
}
set rewired {}
proc eco_rewire {name pin kind args} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::rewired [list $name $pin [expr {$old eq "NULL" ? "" : [$old getName]}]]
  connect_reference $iterm $kind {*}$args
}
set new_ports {}
proc eco_output {port kind args} {
  if {[$::block findBTerm $port] ne "NULL"} { error "the layout already has a port $port" }
  lappend ::new_ports [list $port $kind $args]
}
source $::env(EDITS)

# Add each new output port with a buffer, as every port has
# The buffer is the master that drives the register port's acknowledge.
set port_buffer_master ""
foreach iterm [[[$block findBTerm cfg_ack] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set port_buffer_master [[$iterm getInst] getMaster] }
}
if {$port_buffer_master eq ""} { error "the acknowledge port has no buffer" }
foreach item $new_ports {
  lassign $item port kind reference
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set buffer [odb::dbInst_create $block $port_buffer_master eco_output_$port]
  lappend new_cells $buffer
  [$buffer findITerm X] connect $net
  connect_reference [$buffer findITerm A] $kind {*}$reference
  note port $port [$port_buffer_master getName]
}

# Put the new port's pin on the south edge, in the widest gap nearest the register port's acknowledge
# The pin takes the acknowledge's layer and size and sits on a track at least four tracks from any other pin,
# so that no old pin moves.
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}
set reference_box [pin_box [$block findBTerm cfg_ack]]
set pin_layer [[$reference_box getTechLayer] getName]
set pin_width [expr {[$reference_box getDX] / double($units)}]
set pin_height [expr {[$reference_box getDY] / double($units)}]
set south_y [$reference_box yMin]
set reference_x [expr {([$reference_box xMin] + [$reference_box xMax]) / 2}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} continue
  set box [pin_box $bterm]
  if {[$box yMin] != $south_y} continue
  lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
}
set taken [lsort -integer $taken]
set track_pitch 480
set track_offset 400
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $pin_layer} {
    set track_pitch [lindex [$grid getGridPatternX 0] 2]
    set track_offset [lindex [$grid getGridPatternX 0] 0]
  }
}
foreach item $new_ports {
  set port [lindex $item 0]
  set best ""
  for {set i 0} {$i < [llength $taken] - 1} {incr i} {
    set left [lindex $taken $i]
    set right [lindex $taken [expr {$i + 1}]]
    if {$right - $left < 8 * $track_pitch} continue
    set middle [expr {($left + $right) / 2}]
    set x [expr {$track_offset + round(double($middle - $track_offset) / $track_pitch) * $track_pitch}]
    set distance [expr {abs($x - $reference_x)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $x $distance] }
  }
  if {$best eq ""} { error "no gap of eight tracks on the south edge for $port" }
  set x [lindex $best 0]
  set y [expr {$south_y + [$reference_box getDY] / 2}]
  place_pin -pin_name $port -layer $pin_layer -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -pin_size [list $pin_width $pin_height]
  lappend taken $x
  set taken [lsort -integer $taken]
  note pin $port $pin_layer [expr {$x / double($units)}] [expr {$y / double($units)}]
}

# Put a leaf buffer below each new clock gate, as below the old gates of the register file
# Without it the gate's four flops were clocked 0.09 ns before every old clk_cfg sink; hung instead on the
# clock of the old gate that drives its two flops directly, behind the tree's delay cell, they came 0.17 ns
# after the latest. The buffer is the small one that most of the tree's leaves use.
foreach inst $new_cells {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { error "[$inst getName] drives nothing" }
  set name [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]
  set buffer [add_cell eco_clkbuf_$name sg13g2_buf_1]
  set leaf [odb::dbNet_create $block eco_clknet_$name]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  $gated setSigType CLOCK
  $leaf setSigType CLOCK
  note clock_buffer [$buffer getName] [$gated getName] [$leaf getName]
}

# Give the new cells first places at the mean of the pins that they connect to
# New cells joined only to new cells follow them; the mean is taken ten times over.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" && ![dict exists $::guess [$inst getName]]} { return "" }
  if {[dict exists $::guess [$inst getName]]} { return [dict get $::guess [$inst getName]] }
  return [$inst getLocation]
}
set guess {}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {$place eq ""} continue
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
      foreach bterm [$net getBTerms] {
        if {[llength [$bterm getBPins]] == 0} continue
        set box [pin_box $bterm]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    dict set guess [$inst getName] [list $x $y]
  }
}
foreach inst $new_cells {
  if {![dict exists $guess [$inst getName]]} { error "[$inst getName] connects to nothing that has a place" }
  $inst setLocation {*}[dict get $guess [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Nets that carry a port's signal: its own and those behind buffers and delay cells
proc port_nets {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "the layout has no port $port" }
  set nets [list [$bterm getNet]]
  set todo $nets
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate\w*)_} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
        lappend todo $out
      }
    }
  }
  return $nets
}

# The loads of a net other than the given cell, and their distance to a place
proc nearest_load {net x y skip} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Clock leaves: nets that drive flops' clock pins straight from a buffer of the tree, and whose buffers lead
# back to the given port without a clock gate between
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}
# A flop takes a leaf that drives flops alone, as the ungated registers' leaves do. A new clock gate gets a
# leaf buffer below it (see below) and takes the leaf of the old gates that have buffers below them, so that
# its flops arrive with theirs.
proc drives_buffered_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}
proc clock_leaves {port kind} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    set gates 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        incr flops
      } elseif {[string match sg13g2_slgcp* $master]} {
        incr gates
      } else {
        incr others
      }
    }
    if {$kind eq "flop" && ($flops == 0 || $gates > 0 || $others > 0)} continue
    if {$kind eq "gate" && ![drives_buffered_gate $net]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue
    if {![regexp {^sg13g2_(buf|dlygate\w*)_} [[[$driver getInst] getMaster] getName]]} continue
    set root [clock_root $net]
    if {$root eq "" || ![string match *dbBTerm* $root] || [$root getName] ne $port} continue
    lappend leaves $net
  }
  return $leaves
}

# The cell or port that drives a net, and the source behind buffers, delay cells and clock gates
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}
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

# Join the port pins: a clock pin to the nearest leaf of its clock with room for one more sink, any other
# pin to the nearest net that carries the port
# A leaf takes at most eight sinks, the kit's fan-out limit, which the tree builder kept too.
set leaves {}
set clock_sinks {}
foreach item $port_pins {
  lassign $item iterm port
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($pin eq "CLK")} {
    set kind [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "gate" : "flop"}]
    if {![dict exists $leaves $port,$kind]} { dict set leaves $port,$kind [clock_leaves $port $kind] }
    set best ""
    foreach net [dict get $leaves $port,$kind] {
      set sinks [llength [lmap i [$net getITerms] { if {![$i isInputSignal]} continue; set i }]]
      if {$sinks >= 8} continue
      set distance [nearest_load $net $x $y $inst]
      if {$distance eq ""} continue
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "no leaf of $port has room for [$inst getName]" }
    $iterm connect [lindex $best 0]
    lappend clock_sinks [list [$inst getName] [[lindex $best 0] getName]]
    note clock_sink [$inst getName] [[lindex $best 0] getName] [format %.1f [expr {[lindex $best 1] / double($units)}]]
    continue
  }
  set best ""
  foreach net [port_nets $port] {
    set distance [nearest_load $net $x $y $inst]
    if {$distance eq ""} { set distance 1e12 }
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  $iterm connect [lindex $best 0]
}

# Keep every old net within the kit's fan-out limit of eight
# A new load on an old net that would then drive more than eight moves to the nearest net that carries the
# same signal behind buffers or delay cells and has room, so that no fan-out buffer is needed there.
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
}
proc signal_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $net }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate\w*)_} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}
proc signal_nets {net} {
  set nets [list $net]
  set todo $nets
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate\w*)_} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
        lappend todo $out
      }
    }
  }
  return $nets
}
set fanout_limit 8
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [load_count $net] <= $fanout_limit} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach other [signal_nets [signal_root $net]] {
      if {$other eq $net || [load_count $other] >= $fanout_limit} continue
      set distance [nearest_load $other $x $y $inst]
      if {$distance eq ""} continue
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex $best 0]
    note moved_load "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] [[lindex $best 0] getName]
  }
}

# Hang the new flops behind a new clock gate on that gate's output; the gate itself took a leaf above
foreach inst $new_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock" }
  set driver [net_driver $net]
  if {$driver ne "" && [string match *dbITerm* $driver]} {
    note clock_sink [$inst getName] [$net getName] behind [[$driver getInst] getName]
  }
}

# Join the new flops to the configuration clock's chain
# Each goes in after the old chain flop nearest to it on the same leaf, or else nearest at all, and takes
# that flop's scan enable. The flop that followed it now follows the new one.
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $new_flops $inst] >= 0} continue
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {$source ne "" && [string match *dbBTerm* $source] && [$source getName] eq "clk_cfg"} {
    lappend chain_flops $inst
  }
}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  foreach other $chain_flops {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {[[$other findITerm CLK] getNet] ne $leaf} { set distance [expr {$distance + 1e9}] }
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
  }
  set before_flop [lindex $best 0]
  set link [[$before_flop findITerm Q] getNet]
  set follower ""
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set follower $iterm }
  }
  if {$follower eq ""} {
    # The chain's last flop feeds the scan output's buffer
    foreach iterm [$link getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} $master]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL" && [llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
          set follower $iterm
        }
      }
    }
  }
  if {$follower eq ""} { error "[$before_flop getName] has no follower in its chain" }
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$before_flop findITerm SCE] getNet]
  set q [[$inst findITerm Q] getNet]
  $follower disconnect
  $follower connect $q
  lappend chain_flops $inst
  note scan [$inst getName] after [$before_flop getName] before "[[$follower getInst] getName]/[[$follower getMTerm] getName]"
}

# Every input of a new cell is joined
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is joined to nothing"
    }
  }
}

# Remove what is dead: cells that drove the rewired pins' old nets and now reach no load or port, and the
# cells before them that die in turn
set removed {}
set emptied {}
set candidates {}
foreach item $rewired {
  set net [$block findNet [lindex $item 2]]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver ne "" && [string match *dbITerm* $driver]} { dict set candidates [[$driver getInst] getName] 1 }
}
while {1} {
  set dead {}
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { incr loaded; continue }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr loaded; break }
      }
    }
    if {$outputs > 0 && $loaded == 0 && ![string match sg13g2_tie* [$master getName]]} { lappend dead $inst }
  }
  if {[llength $dead] == 0} break
  set candidates {}
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match *dbITerm* $driver]} { dict set candidates [[$driver getInst] getName] 1 }
    }
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend emptied [[$iterm getNet] getName] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    note removed [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
  }
}
foreach item $rewired { lappend emptied [lindex $item 2] }
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    note removed_net [$net getName]
    odb::dbNet_destroy $net
  }
}

# Legalize the new cells around the old ones, which stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $new_cells {
  lassign [dict get $guess [$inst getName]] gx gy
  lassign [$inst getLocation] x y
  note placed [$inst getName] [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [format %.1f [expr {(abs($x - $gx) + abs($y - $gy)) / double($units)}]]
}

# Route again only the nets whose connections changed
set nets_after [net_states]
set torn {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend torn $name
  note rerouted $name [expr {[dict exists $nets_before $name] ? "changed" : "new"}]
}
global_route -end_incremental
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "the updated global routes overflow at [$markers getMarkerCount] places"
}
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "function eco: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"

# Bring back each fill cell that no new cell overlaps
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_master {}
set fill_removed 0
dict for {name state} $fill_before {
  lassign $state master x y orient
  set cell_master [$db findMaster $master]
  set x1 [expr {$x + [$cell_master getWidth]}]
  set y1 [expr {$y + [$cell_master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set overlap 1; break }
  }
  if {$overlap} {
    note removed_fill $name $master [expr {$x / double($units)}] [expr {$y / double($units)}]
    incr fill_removed
    continue
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose


# Tally
set cells_after [cell_states]
set moved 0
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
    note moved_or_resized $name {*}$state -> {*}[dict get $cells_after $name]
    incr moved
  }
}
puts "function eco: [llength $new_cells] cells added, [llength $removed] removed, $moved old cells moved or resized,\
  $fill_removed fill cells taken out, [llength $torn] nets routed again"
close $record

# The ECO's cells and nets, for its timing repair
set out [open $::env(OUT)/scope.txt w]
foreach inst $new_cells { puts $out "cell\t[$inst getName]" }
foreach name $torn { puts $out "net\t$name" }
close $out

write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
write_verilog $::env(OUT)/rana_dms.v
