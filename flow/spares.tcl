# Spare groups and the revision cell row

source flow/spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Follow a clock net back through buffers, inverters and clock gates to its port
# Returns the port's name and whether a clock gate lies on the way.
proc spare_clock_source {net} {
  set gated 0
  while {1} {
    if {$net eq "NULL"} { return [list "" $gated] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Functional flops by clock port, with their clock nets where a gate drives them
set gated_flops {clk_pix {} clk_cfg {}}
set unit_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { error "spare cells exist before the spare stage" }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [spare_clock_source $clock_net] port gated
  if {$gated && [dict exists $gated_flops $port]} {
    dict lappend gated_flops $port [list {*}[inst_center $inst] $clock_net]
  }
  foreach unit {u_cfg_regs u_cfg_bridge u_mbist} {
    if {[string match [core_name $unit].* [$inst getName]]} { dict lappend unit_flops $unit/$port [inst_center $inst] }
  }
}
foreach port {clk_pix clk_cfg} {
  if {![llength [dict get $gated_flops $port]]} { error "no gated flop on $port for the spare flops" }
}

# The register block's four groups, at the middles of the units' flops
# Two on the configuration clock (the register file, the bridge's configuration half) and two on the pixel
# clock (the bridge's pixel half, the BIST).
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set points [spare_fixed_points [spare_floor $block]]
foreach {site domain unit} {regs cfg u_cfg_regs/clk_cfg bridge cfg u_cfg_bridge/clk_cfg bridge pix u_cfg_bridge/clk_pix
  bist pix u_mbist/clk_pix} {
  if {![dict exists $unit_flops $unit]} { error "spare plan: no flops of [core_name $unit] on its clock" }
  puts "query: [llength [dict get $unit_flops $unit]] flops of [core_name $unit]"
  lappend points [list $site $domain {*}[middle [dict get $unit_flops $unit]] centre]
}
if {[llength $points] != [spare_group_count]} {
  error "spare plan: [llength $points] points, not [spare_group_count]"
}

# Legal places that are free of every cell already held in place
# Rows are kept by their lower edge, with their segments (the macros cut them), sites and orientation.
set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
}
set row_step [expr {round($row_height * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]

# Find the site that a span of cells starting near x takes in the row at y, or "" where it does not fit
# A span aligned west starts at the first site at or after x, one aligned east ends at the last site at or
# before x, and a centred one starts at the site nearest x.
proc span_place {y x width alignment} {
  if {![dict exists $::row_segments $y]} { return "" }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment x0 x1 origin pitch orient
    switch -- $alignment {
      west { set left [expr {$origin + int(ceil(double($x - $origin) / $pitch)) * $pitch}] }
      east { set left [expr {$origin + int(floor(double($x - $width - $origin) / $pitch)) * $pitch}] }
      default { set left [expr {$origin + round(double($x - $width / 2.0 - $origin) / $pitch) * $pitch}] }
    }
    if {$left < $x0 || $left + $width > $x1} continue
    foreach box $::held_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $left && $bx0 < $left + $width && $by1 > $y && $by0 < $y + $::row_step} { return "" }
    }
    return [list $left $orient]
  }
  return ""
}

# Set rows of cells (lists of instances, top row first) on legal sites around a point, and hold them
# The rows are tried at the point first, then one row further north or south at a time, up to 40 rows.
# Returns the lower edge of the lowest row.
proc set_rows {rows x y alignment} {
  set count [llength $rows]
  set widths [lmap row $rows { set width 0; foreach inst $row { incr width [[$inst getMaster] getWidth] }; set width }]
  set first [expr {round(double($y - $count * $::row_step / 2.0 - $::core_y0) / $::row_step)}]
  for {set step 0} {$step <= 80} {incr step} {
    set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    set bottom [expr {$::core_y0 + ($first + $shift) * $::row_step}]
    set places {}
    foreach row $rows width $widths index [lsort -integer -decreasing [lsearch -all $rows *]] {
      set place [span_place [expr {$bottom + $index * $::row_step}] $x $width $alignment]
      if {$place eq ""} break
      lappend places $place
    }
    if {[llength $places] != $count} continue
    foreach row $rows width $widths index [lsort -integer -decreasing [lsearch -all $rows *]] place $places {
      lassign $place left orient
      set row_y [expr {$bottom + $index * $::row_step}]
      foreach inst $row {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
      }
      lappend ::held_boxes [list [expr {$left - $width}] $row_y $left [expr {$row_y + $::row_step}]]
    }
    return $bottom
  }
  error "no legal place for [llength $rows] rows near ([expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}],\
    [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}])"
}

# Set the revision cells in one row beside the register read multiplexer
# The row's middle is the middle of the cells that read the eight revision nets. Each bit's pair stands
# side by side, low cell first.
set readers {}
set revision_insts {}
foreach {name master} [revision_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "revision cell $name ($master) is missing" }
  lappend revision_insts $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend readers [inst_center [$load getInst]] }
    }
  }
}
if {[llength $readers] < 8} { error "the revision nets have [llength $readers] readers, fewer than their 8 bits" }
lassign [middle $readers] x y
set bottom [set_rows [list $revision_insts] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] centre]
set_dont_touch [lmap inst $revision_insts { $inst getName }]
puts [format "revision cells: one row of 16 at (%.2f, %.2f), beside the middle of %d readers at (%.1f, %.1f)" \
  [expr {[lindex [[lindex $revision_insts 0] getLocation] 0] / double($dbu)}] [expr {$bottom / double($dbu)}] [llength $readers] $x $y]

# Create each group and set it at its point
# Every data, scan and reset input is tied to the group's tielo. The spare flops' clock pins join the
# gated clock net of the nearest functional flop of the group's domain, so the tree is built, balanced and
# timed with them as sinks; the clock stage puts each behind the clone of that gate which serves its group.
# Outputs stay open. The groups are set on legal sites clear of every held cell, the revision row and each
# other, and held there, because groups left to legalization drift out of their channels' pin strips onto
# the bus tracks. The logic is then legalized around them. The logic cells and the tie nets are kept from
# repair; the flops are left free, since the tree builder must reach them.
set created 0
set kept {}
set kept_nets {}
foreach point $points {
  lassign $point site domain x y alignment

  # Begin every cell's name with spare_ and its domain, so that scripts can tell a spare by its name alone
  set group spare_${domain}_$site
  set port [expr {$domain eq "pix" ? "clk_pix" : "clk_cfg"}]
  set nearest ""
  set best Inf
  foreach flop [dict get $gated_flops $port] {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} { set best $distance; set nearest $net }
  }
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  lappend kept_nets [$tie_net getName]
  set rows {}
  foreach row [spare_group_rows] {
    set insts {}
    foreach {name master} $row {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$name]
      lappend insts $inst
      if {$master eq "sg13g2_tielo"} {
        [$inst findITerm L_LO] connect $tie_net
      } else {
        foreach pin [spare_tied_pins $master] { [$inst findITerm $pin] connect $tie_net }
      }
      if {$master eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm CLK] connect $nearest
      } else {
        lappend kept [$inst getName]
      }
      incr created
    }
    lappend rows $insts
  }
  set bottom [set_rows $rows [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $alignment]
  puts [format "spares: %s planned at (%.1f, %.1f), set from (%.1f, %.2f), flops on %s" $group $x $y \
    [expr {[lindex [[lindex $rows 0 0] getLocation] 0] / double($dbu)}] [expr {$bottom / double($dbu)}] [$nearest getName]]
}
set_dont_touch $kept
set_dont_touch $kept_nets
puts "spares: $created cells in [llength $points] groups"
