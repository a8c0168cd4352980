# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(LINE_MACRO).lef
read_lef $::env(SRAM_DIR)/lef/$::env(MAP_MACRO).lef
read_def $::env(DEF)

# Targets of each level
# bands: the line memories of each band, west to east, and the core edge that the band stands against;
# east_side: the bands stand at the core's east edge; utilization: least and most percent; pins_between:
# the RGB output stands between the bands and the pixel input at mid-height; read_nets: each line memory's
# read data run straight into a read register, with no buffer.
set level_targets {
  rana_dms {bands {north {0 1 2 3 4 5 6 7}} east_side 0 utilization {0 54} pins_between 0 read_nets 0}
  rana_dms_4k {bands {north {0 1 2 3} south {4 5 6 7}} east_side 1 utilization {52 54} pins_between 1 read_nets 1}
}
if {![dict exists $level_targets $::env(DESIGN)]} { error "no floorplan targets for level $::env(DESIGN)" }
set targets [dict get $level_targets $::env(DESIGN)]
puts "check: level $::env(DESIGN), core path '$::env(CORE_PATH)', memories $::env(LINE_MACRO) and $::env(MAP_MACRO)"

# Hold the placed layout to the flow's settings and the scan plan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

# Boxes as lists of corners
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Report one finding and count it if it fails
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: ok    $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Sort the macros by kind and index, under the core's instance path
set lines {}
set maps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "$::env(CORE_PATH)*" [$inst getName]]} continue
  if {[regexp {u_line([0-7])\.u_macro$} [$inst getName] -> index] && $master eq $::env(LINE_MACRO)} {
    dict set lines $index $inst
  } elseif {[regexp {u_map([01])\.u_macro$} [$inst getName] -> index] && $master eq $::env(MAP_MACRO)} {
    dict set maps $index $inst
  }
}
expect {[dict size $lines] == 8 && [dict size $maps] == 2} "eight line memories and two map memories ([dict size $lines] and [dict size $maps] found)"
if {[dict size $lines] != 8 || [dict size $maps] != 2} {
  puts "check: FAIL  the memories are missing, so the floorplan cannot be checked"
  exit 1
}

# Side of a memory's pin edge, from the position of its pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set distances [list \
    west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Line memories: facing pairs in the level's bands, each band against its core edge
set channel $::env(LINE_CHANNEL)
set gap $::env(LINE_PAIR_GAP)
set gcell $::env(GCELL_SIZE)
set die_x [um [[$block getDieArea] xMin]]
set narrowest Inf
set middle_y [expr {($core_y + $core_top) / 2}]
dict for {edge members} [dict get $targets bands] {
  for {set position 0} {$position < [llength $members]} {incr position 2} {
    set west_index [lindex $members $position]
    set east_index [lindex $members [expr {$position + 1}]]
    set west [dict get $lines $west_index]
    set east [dict get $lines $east_index]
    expect {[pin_side $west] eq "east" && [pin_side $east] eq "west"} \
      "line memories $west_index and $east_index face each other with pins east and west"
    set width [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    expect {abs($width - $channel) < 0.5} "channel of memories $west_index and $east_index is [format %.2f $width] um wide, planned $channel"
    set channel_south [um [[$west getBBox] yMin]]
    set mouth [expr {$channel_south > $middle_y ? "south" : "north"}]
    expect {$mouth eq ($edge eq "north" ? "south" : "north")} "channel of memories $west_index and $east_index opens $mouth, toward the middle"
    if {$position > 0} {
      set previous [dict get $lines [lindex $members [expr {$position - 1}]]]
      set space [expr {[um [[$west getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
      expect {abs($space - $gap) < 0.5} "memories [lindex $members [expr {$position - 1}]] and $west_index are [format %.2f $space] um apart, planned $gap"
    }
  }
  foreach index $members {
    set box [[dict get $lines $index] getBBox]
    set distance [expr {$edge eq "north" ? $core_top - [um [$box yMax]] : [um [$box yMin]] - $core_y}]
    expect {$distance < 4 && [$box getDY] > [$box getDX]} "line memory $index stands upright against the $edge edge"

    # Edges inside the band leave no sliver of a global route gcell beside them
    if {$index ne [lindex $members 0]} { set narrowest [expr {min($narrowest, fmod([um [$box xMin]] - $die_x, $gcell))}] }
    if {$index ne [lindex $members end]} { set narrowest [expr {min($narrowest, $gcell - fmod([um [$box xMax]] - $die_x, $gcell))}] }
  }
  if {[dict get $targets east_side]} {
    set east_edge [um [[[dict get $lines [lindex $members end]] getBBox] xMax]]
    expect {$core_right - $east_edge < 2 * $gcell} "the $edge band ends [format %.2f [expr {$core_right - $east_edge}]] um from the core's east edge"
  }
}
expect {$narrowest >= $gcell / 3} \
  "the narrowest strip beside a line memory edge is [format %.2f $narrowest] um of a $gcell um gcell, at least a third"

# Map memories: west edge, pins facing across their channel, clear of the southwest corner
set lower [dict get $maps 0]
set upper [dict get $maps 1]
expect {[pin_side $lower] eq "north" && [pin_side $upper] eq "south"} "map memories face each other with pins north and south"
expect {abs([um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]] - $::env(MAP_CHANNEL)) < 4} "map channel is $::env(MAP_CHANNEL) um"
# The derivative moves them a few microns east, clear of a TopMetal1 strap, so the edge is held to 10 um.
set map_west [expr {[um [[$lower getBBox] xMin]] - $core_x}]
expect {$map_west < 10 && [um [[$lower getBBox] yMin]] - $core_y >= $::env(MAP_SOUTH) - 4} \
  "map memories sit [format %.2f $map_west] um from the west edge, within 10, at least $::env(MAP_SOUTH) um above the south edge"

# Macros: placed, fixed in the core, on the grid and apart
set grid [$tech getManufacturingGrid]
set macros [concat [dict values $lines] [dict values $maps]]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [inside [corners $box] [corners $core]] && $x % $grid == 0 && $y % $grid == 0} \
    "[$inst getName] is fixed inside the core on the manufacturing grid"
}
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [overlap [corners [$a getBBox]] [corners [$b getBBox]]]} { expect 0 "[$a getName] overlaps [$b getName]" }
  }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo &&
        [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "check:       [$inst getName] lies within $::env(MACRO_HALO) um of [$macro getName]" }
    }
  }
}
expect {$intruders == 0} "no cell within $::env(MACRO_HALO) um of a macro ($intruders found)"

# Utilization: cells and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $targets utilization] least most
expect {$utilization >= $least && $utilization <= $most} \
  "utilization [format %.2f $utilization]% of the core, within $least% to $most%, the planned 53% and one point"

# Outline: the die's aspect ratio
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
expect {$aspect >= 1.2 && $aspect <= 1.5} \
  [format "die %.2f x %.2f um, aspect %.3f, within 1.2 to 1.5" $die_width $die_height $aspect]

# Southwest corner free of macros for the clock root
set corner_reach 300
foreach inst $macros {
  set box [$inst getBBox]
  expect {[um [$box yMin]] - $core_y >= $corner_reach || [um [$box xMin]] - $core_x >= $corner_reach} \
    "[$inst getName] keeps clear of the southwest corner"
}

# Pin sides by interface
proc port_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  switch -glob $name {
    s_axis_* - clk_pix - rst_pix_n { set side west }
    m_axis_* { set side east }
    default { set side south }
  }
  if {[port_side $bterm] ne $side} { lappend wrong "$name ([port_side $bterm], planned $side)" }
}
expect {[llength $wrong] == 0} "every port on its planned edge [lrange $wrong 0 4]"
foreach name {clk_pix rst_pix_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expect {[um [$box yMin]] - $core_y < 60} "$name enters at the southwest corner"
}

# Interfaces at their places along the edges: the pixel input at mid-height, the RGB output between the
# bands, and the south edge's ports west of the south band
proc pin_span {pattern axis} {
  set values {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend values [um [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $values]} { return {Inf -Inf} }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
if {[dict get $targets pins_between]} {
  set north_band [tcl::mathfunc::min {*}[lmap index [dict get $targets bands north] { um [[[dict get $lines $index] getBBox] yMin] }]]
  set south_band [tcl::mathfunc::max {*}[lmap index [dict get $targets bands south] { um [[[dict get $lines $index] getBBox] yMax] }]]
  set south_band_west [tcl::mathfunc::min {*}[lmap index [dict get $targets bands south] { um [[[dict get $lines $index] getBBox] xMin] }]]
  lassign [pin_span m_axis_* y] low high
  expect {$low > $south_band && $high < $north_band} \
    [format "RGB output from %.1f to %.1f um, between the bands (%.1f to %.1f um)" $low $high $south_band $north_band]
  lassign [pin_span s_axis_* y] low high
  set middle [expr {($core_y + $core_top) / 2}]
  expect {abs(($low + $high) / 2 - $middle) < 100} \
    [format "pixel input from %.1f to %.1f um, at mid-height (%.1f um)" $low $high $middle]
  set south_high -Inf
  foreach pattern {cfg_* scan_* clk_cfg rst_cfg_n} {
    set south_high [expr {max($south_high, [lindex [pin_span $pattern x] 1])}]
  }
  expect {$south_high < $south_band_west} \
    [format "south edge ports end at %.1f um, west of the south band (%.1f um)" $south_high $south_band_west]
}

# Routing layers: signal pins on Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2
set signal_layers {Metal2 Metal3 Metal4 Metal5}
expect {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"} \
  "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set off_layer {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? "TopMetal1" : $signal_layers}]
      if {$layer ni $allowed} { lappend off_layer "[$bterm getName] on $layer" }
    }
  }
}
expect {[llength $off_layer] == 0} "ports on their layers [lrange $off_layer 0 4]"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
expect {$top_metal2 == 0} "nothing on TopMetal2"
foreach net_name {VDD VSS} {
  expect {[llength [[$block findBTerm $net_name] getBPins]] == 5} "$net_name has five tap pins"
}

# Supplies: a via from Metal4 lands on every supply pin of every memory
proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  if {$via eq "NULL"} { return "" }
  return [[$via getBottomLayer] getName]
}
foreach net_name {VDD VSS} {
  set landings($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_bottom $box] eq "Metal4"} { lappend landings($net_name) [corners $box] }
    }
  }
}
foreach inst $macros {
  set open {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set pin [corners [$iterm getBBox]]
    set count 0
    foreach via $landings([[$iterm getNet] getName]) {
      if {[overlap $pin $via]} { incr count }
    }
    if {$count == 0} { lappend open [[$iterm getMTerm] getName] }
  }
  expect {[llength $open] == 0} "[$inst getName] has every supply pin on the grid $open"
}

# Read data of the line memories: each net runs from its pin straight into one read register
if {[dict get $targets read_nets]} {
  set buffered {}
  set nets 0
  dict for {index inst} $lines {
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      incr nets
      set loads [lmap load [[$iterm getNet] getITerms] { if {[$load getInst] eq $inst} continue; set load }]
      if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[[[lindex $loads 0] getInst] getMaster] getName]] ||
          [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        lappend buffered "[[$iterm getNet] getName] of line memory $index"
      }
    }
  }
  expect {$nets == 512 && [llength $buffered] == 0} \
    "$nets read data nets of the line memories, each straight into a read register ([llength $buffered] not) [lrange $buffered 0 4]"
}

# Spare groups and revision cells: the plan's count, the groups' places and the revision row
set spare_procedures_only 1
source scripts/spare_check.tcl
set spares [spare_count]
spare_places $spares

# The revision byte that the layout must give comes from make (ID_REVISION)
if {![info exists ::env(ID_REVISION)] || ![string is integer -strict $::env(ID_REVISION)] ||
    $::env(ID_REVISION) < 0 || $::env(ID_REVISION) > 255} {
  error "ID_REVISION names no revision byte"
}
spare_revision $::env(ID_REVISION)

# Scan chains: trace each from scan_in along the scan inputs to scan_out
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
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
}
# Output pin of a buffer or inverter, or nothing for other cells
proc repeater_output {inst} {
  switch -regexp [[$inst getMaster] getName] {
    {^sg13g2_(buf|dlygate)} { return [$inst findITerm X] }
    {^sg13g2_inv_} { return [$inst findITerm Y] }
  }
  return ""
}

# Loads of a net behind buffers and pairs of inverters; a load behind an odd count of inverters is left out
proc through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne ""} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend found {*}[through_buffers [$output getNet] [expr {$inverted ^ $flip}]]
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  return $found
}
proc ports_behind {net {inverted 0}} {
  set found [expr {$inverted ? {} : [lmap bterm [$net getBTerms] { $bterm getName }]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {![$iterm isOutputSignal] && $output ne ""} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend found {*}[ports_behind [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}
proc clock_of {inst} {
  if {[$inst findITerm CLK] eq "NULL"} { return "" }
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {$source ne "" && [string match *dbBTerm* $source]} { return [$source getName] }
  return ""
}

# Count the functional flops apart from the spare flops, which are named spare_ and stay off the chains
set scan_flops 0
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr flops
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
}
expect {$flops == $scan_flops} "every functional flop is a scan flop ($scan_flops of $flops)"
puts "check:       $spare_flops spare flops, counted apart"

set chained 0
set spares_chained {}
for {set index 0} {$index < 8} {incr index} {
  set expected_clock [expr {$index < 7 ? "clk_pix" : "clk_cfg"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set next [lsearch -all -inline -regexp [lmap iterm [through_buffers $net] {
      list [[$iterm getMTerm] getName] $iterm
    }] {^SCD }]
    if {[llength $next] != 1} break
    set last [[lindex $next 0 1] getInst]
    dict set clocks [clock_of $last] 1
    incr length
    if {[string match spare_* [$last getName]]} { lappend spares_chained "[$last getName] on chain $index" }
    set net [[$last findITerm Q] getNet]
  }
  set ends [ports_behind $net]
  expect {"scan_out\[$index\]" in $ends && $length > 0} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
  expect {[dict keys $clocks] eq [list $expected_clock]} "chain $index shifts on $expected_clock alone ([dict keys $clocks])"
  if {$last ne ""} {
    set source [net_source [[$last findITerm D] getNet]]
    set first_stage 0
    if {$source ne "" && [string match *dbBTerm* $source]} {
      set first_stage [string match rst_* [$source getName]]
    } elseif {$source ne ""} {
      set first_stage [expr {[clock_of [$source getInst]] ni [list "" $expected_clock]}]
    }
    expect {!$first_stage} "chain $index ends on [$last getName], no synchronizer's first stage"
  }
  incr chained $length
}
set chained [expr {$chained - [llength $spares_chained]}]
expect {$chained == $scan_flops} "the chains hold all $scan_flops functional scan flops ($chained chained)"
expect {[llength $spares_chained] == 0} "no spare flop on a chain ([llength $spares_chained] of $spare_flops chained) [lrange $spares_chained 0 4]"

# Scan enable: a buffer tree of at most eight loads per net reaches every scan flop
set enables [through_buffers [[$block findBTerm scan_en] getNet]]
set widest 0
proc tree_width {net} {
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
  set widest $loads
  foreach iterm [$net getITerms] {
    set output [repeater_output [$iterm getInst]]
    if {![$iterm isOutputSignal] && $output ne ""} {
      set widest [expr {max($widest, [tree_width [$output getNet]])}]
    }
  }
  return $widest
}
set widest [tree_width [[$block findBTerm scan_en] getNet]]
set scan_enables 0
set spare_enables 0
foreach iterm $enables {
  if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    if {[string match spare_* [[$iterm getInst] getName]]} { incr spare_enables } else { incr scan_enables }
  }
}
expect {$scan_enables == $scan_flops && $spare_enables == 0 && $widest <= 8} \
  "scan_en reaches $scan_enables functional scan flops and $spare_enables spare flops through a tree of at most $widest loads a net"

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
