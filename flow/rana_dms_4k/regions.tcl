# Placement regions of rana_dms_4k

# Units of the engine by the names of their cells, less the core's path
# The row rotation feeds the window, so it stands with it. Cells of other units go to the logic region.
set unit_patterns {
  window {^u_window\. ^u_line_store\.g_column}
  lane0 {^u_lane0\.}
  lane1 {^u_lane1\.}
  formatter {^u_formatter\.}
  input {^u_frame_timer\. ^u_class_tagger\.}
  register {^u_cfg_regs\. ^u_cfg_bridge\. ^u_mbist\. ^u_reset_cfg\.}
}

# Take a box out of each box of a list, leaving up to four pieces of each
proc box_minus {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $box
      continue
    }
    set pieces [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
      [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
      [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 > 1.0 && $py1 - $py0 > 1.0} { lappend kept $piece }
    }
  }
  return $kept
}

# Boxes of each region, in microns, from the memories' places
# The window and both lanes share one region: the middle band west of the formatter, and the west column
# beside the band's west end, 130 um beyond the band to the north and south. Each window position fans out
# to both lanes' first stage, and with a region of their own for each, the placer piled both sides of
# every boundary against it and the global route overflowed along it. Within the region the placer sets
# them by their wires; the trial reports where each one's cells stand. The formatter stands at the east
# edge between the bands, beside the output pins. The frame timer and the tagger stand at the west edge
# beside the input pins at mid-height, and the registers, the bridge and the BIST at the south edge beside
# the register port, west of the south band. The logic region takes the rest of the core outside the
# channels; it holds the write packer and the map store, beside the map memories.
proc unit_boxes {floor} {
  lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1
  set halo [dict get $floor halo]
  set lines [dict get $floor lines]
  set band_west [expr {[tcl::mathfunc::min {*}[lmap box [dict values $lines] { lindex $box 0 }]] - $halo}]
  set south [expr {[lindex [dict get $lines 4] 3] + $halo}]
  set north [expr {[lindex [dict get $lines 0] 1] - $halo}]
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set formatter_west [expr {$core_x1 - 110}]
  set boxes [dict create \
    datapath [list [list [expr {$band_west - 420}] [expr {$south - 130}] $band_west [expr {$north + 130}]] \
      [list $band_west $south $formatter_west $north]] \
    formatter [list [list $formatter_west $south $core_x1 $north]] \
    input [list [list $core_x0 [expr {$middle - 220}] [expr {$core_x0 + 330}] [expr {$middle + 220}]]] \
    register [list [list [expr {$core_x0 + 560}] $core_y0 $band_west [expr {$core_y0 + 260}]]]]
  set logic [list [list $core_x0 $core_y0 $core_x1 $core_y1]]
  foreach channel [spare_channels $floor] {
    lassign $channel west east channel_south channel_north
    set logic [box_minus $logic [list $west $channel_south $east $channel_north]]
  }
  dict for {unit unit_list} $boxes {
    foreach box $unit_list { set logic [box_minus $logic $box] }
  }
  dict set boxes logic $logic
  return $boxes
}

# Put every cell outside the channels into one region by unit
# Flops and kept cells carry their unit's name. Synthesis names no gate, so each gate joins the unit
# that most of its neighbours on small nets belong to, passed on from the named cells outward for up to
# twelve rounds; a gate still without one joins the logic region. The regions do not overlap, and each
# is reported with its share of cells.
proc placement_regions {channel_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [string map {. \\.} $::env(CORE_PATH)]
  set floor [spare_floor $block]
  set boxes [unit_boxes $floor]

  # Name each cell's unit where its name gives it
  set unit_of [dict create]
  set gates {}
  set named [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set name [$inst getName]
    if {[dict exists $channel_cells $name]} continue
    set unit ""
    dict for {candidate patterns} $::unit_patterns {
      foreach pattern $patterns {
        if {[regexp "^$prefix[string range $pattern 1 end]" $name]} { set unit $candidate }
      }
    }
    if {$unit eq "" && [regexp "^${prefix}u_" $name]} { set unit logic }
    if {$unit eq ""} {
      lappend gates $inst
    } else {
      dict set unit_of $name $unit
      dict incr named $unit
    }
  }
  dict for {unit patterns} $::unit_patterns {
    if {![dict exists $named $unit]} { error "regions: no cell of unit $unit matches $patterns" }
  }
  puts "regions: named cells by unit: $named; [llength $gates] gates to assign"

  # Pass units on to the gates by their neighbours
  set neighbours [dict create]
  foreach inst $gates {
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 12} continue
      foreach other $pins {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName]} { lappend others $other_name }
      }
    }
    dict set neighbours [$inst getName] $others
  }
  for {set round 0} {$round < 12} {incr round} {
    set changes {}
    dict for {name others} $neighbours {
      if {[dict exists $unit_of $name]} continue
      set votes [dict create]
      foreach other $others {
        if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
      }
      if {[dict size $votes] == 0} continue
      lappend changes $name [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
    if {[llength $changes] == 0} break
    foreach {name unit} $changes { dict set unit_of $name $unit }
  }
  set left 0
  foreach inst $gates {
    if {![dict exists $unit_of [$inst getName]]} {
      dict set unit_of [$inst getName] logic
      incr left
    }
  }
  puts "regions: units passed on in $round rounds, $left gates left to the logic region"
  set ::placement_units $unit_of

  # Create the regions and report each one's cell area against its free area
  set regions {}
  set region_of [dict create]
  dict for {unit unit_list} $boxes {
    set region [odb::dbRegion_create $block $unit]
    foreach box $unit_list {
      odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
    dict set region_of $unit $region
    lappend regions $region
  }
  set cell_area [dict create]
  dict for {name unit} $unit_of {
    if {$unit in {window lane0 lane1}} { set unit datapath }
    set inst [$block findInst $name]
    [dict get $region_of $unit] addInst $inst
    set master [$inst getMaster]
    if {![dict exists $cell_area $unit]} { dict set cell_area $unit 0.0 }
    dict set cell_area $unit [expr {[dict get $cell_area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set macro_boxes [concat [dict values [dict get $floor lines]] [dict values [dict get $floor maps]]]
  dict for {unit unit_list} $boxes {
    set free 0.0
    foreach box $unit_list {
      lassign $box x0 y0 x1 y1
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        set overlap_x [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set overlap_y [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$overlap_x > 0 && $overlap_y > 0} { set area [expr {$area - $overlap_x * $overlap_y}] }
      }
      set free [expr {$free + $area}]
    }
    set used [expr {[dict exists $cell_area $unit] ? [dict get $cell_area $unit] : 0.0}]
    puts [format "regions: %-9s %6d cells, %8.0f um2 of cells in %8.0f um2 (%4.1f%%), %d boxes" $unit \
      [llength [[dict get $region_of $unit] getRegionInsts]] $used $free [expr {100.0 * $used / $free}] [llength $unit_list]]
  }
  puts "channels: [dict size $channel_cells] cells stand in the line memory channels"
  return $regions
}

# Set the lanes apart before they are spread
# The two lanes are alike, so the wire-length placement stacks them on one spot and the spreading parts
# them on small differences. On the mended engine's netlist they came out the other way round from release
# 1.8, and the clock stage took 186 gates and clones and 989 hold buffers (run 041).
# Each lane's cells, the gates that the regions gave it included, are moved apart along x until the lanes'
# middles stand LANE_SEPARATION apart, lane 0 to the west, and the spreading starts from there. The spreading
# still sets each lane by its wires; on the release layout of run 041 lane 0 stands at the middle band's west
# end and lane 1 east of the window, as the plan has them.
proc part_lanes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes [dict create lane0 {} lane1 {}]
  dict for {name unit} $::placement_units {
    if {$unit in {lane0 lane1}} { dict lappend lanes $unit [$block findInst $name] }
  }
  set middle [dict create]
  foreach lane {lane0 lane1} {
    set insts [dict get $lanes $lane]
    if {![llength $insts]} { error "lanes: no cell of $lane found" }
    set sum 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    dict set middle $lane [expr {$sum / [llength $insts]}]
  }
  set west [dict get $middle lane0]
  set east [dict get $middle lane1]
  set separation [expr {$::env(LANE_SEPARATION) * $dbu}]
  set shift [expr {max(0, round(($separation - ($east - $west)) / 2.0))}]
  foreach lane {lane0 lane1} sign {-1 1} {
    foreach inst [dict get $lanes $lane] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sign * $shift}] $y
    }
  }
  puts [format "lanes: lane 0 at x %.1f um and lane 1 at %.1f um after the wire-length placement, each moved %.1f um apart" \
    [expr {$west / $dbu}] [expr {$east / $dbu}] [expr {double($shift) / $dbu}]]
}

# Set each line memory's read registers at their pins
# Each read data bit goes straight into its read register, and the register stands beside its pin in the
# channel, so that the net needs no buffer. Each is set against the memory's keep-out at its pin's height,
# and legalization then moves it the least distance. The nets are kept from the repair, which would
# otherwise buffer them for the placement's estimate.
proc place_read_registers {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set placed 0
  foreach memory [find_memories line] {
    set box [$memory getBBox]
    set pins_east [expr {[$memory getOrient] eq "R90"}]
    foreach iterm [$memory getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "[$memory getName]/[[$iterm getMTerm] getName] drives no net" }
      set registers [lmap load [$net getITerms] { if {[$load getInst] eq $memory} continue; $load getInst }]
      if {[llength $registers] != 1 || ![string match sg13g2_sdf* [[[lindex $registers 0] getMaster] getName]]} {
        error "[$net getName] from [$memory getName] feeds [llength $registers] cells, not one read register"
      }
      set register [lindex $registers 0]
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      set width [[$register getMaster] getWidth]
      set x [expr {$pins_east ? [$box xMax] + $halo : [$box xMin] - $halo - $width}]
      $register setLocation $x [expr {$pin_y - [[$register getMaster] getHeight] / 2}]
      $register setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr placed
    }
  }
  puts "read registers: $placed set at their memories' pins, their read data nets kept from repair"
  if {$placed != 512} { error "expected 512 read registers, found $placed" }
}

# Stop on a read data net that holds a buffer or runs far from its pin
proc check_read_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set longest 0.0
  set count 0
  foreach memory [find_memories line] {
    foreach iterm [$memory getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set loads [lmap load [[$iterm getNet] getITerms] { if {[$load getInst] eq $memory} continue; set load }]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[[$iterm getNet] getName] from [$memory getName] no longer runs straight into a read register"
      }
      set pin [$iterm getBBox]
      set register [[lindex $loads 0] getBBox]
      set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$register xMin] + [$register xMax]) / 2) +
        abs(([$pin yMin] + [$pin yMax]) / 2 - ([$register yMin] + [$register yMax]) / 2)) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
      incr count
    }
  }
  puts [format "read registers: %d read data nets run straight into their registers, the farthest %.1f um from its pin" $count $longest]
  if {$longest > 60.0} { error "a read register stands more than 60 um from its memory pin" }
}
