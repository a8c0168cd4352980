# Spare and revision cell plan

# Cells of one group, by name within the group, in the rows in which they are laid out
# Two scan flops, two each of inv_2, nand2_1 and nor2_1, one each of mux2_1, a21oi_1, o21ai_1, xor2_1 and
# buf_2, and the tielo that holds every data, scan and reset input low: 14 cells, 237.7 um2.
proc spare_group_rows {} {
  return {
    {flop0 sg13g2_sdfrbpq_1}
    {flop1 sg13g2_sdfrbpq_1}
    {inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1}
    {mux sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor sg13g2_xor2_1 buf sg13g2_buf_2 tie sg13g2_tielo}
  }
}
proc spare_group_cells {} {
  set cells {}
  foreach row [spare_group_rows] { set cells [concat $cells $row] }
  return $cells
}

# Input pins of each spare cell, all held low by the group's tie cell
proc spare_tied_pins {master} {
  switch -- $master {
    sg13g2_sdfrbpq_1 { return {D SCD SCE RESET_B} }
    sg13g2_inv_2 - sg13g2_buf_2 { return {A} }
    sg13g2_nand2_1 - sg13g2_nor2_1 - sg13g2_xor2_1 { return {A B} }
    sg13g2_mux2_1 { return {A0 A1 S} }
    sg13g2_a21oi_1 - sg13g2_o21ai_1 { return {A1 A2 B1} }
    sg13g2_tielo { return {} }
  }
  error "no spare cell of master $master"
}

# Number of groups: 28 on the logic band's grid, 12 in the line memory channels, 4 at the register block
proc spare_group_count {} { return 44 }

# Revision cells: one pair per bit of ID[7:0]; the RTL puts each bit's net on the cell that gives its value
proc revision_cells {} {
  set cells {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend cells u_cfg_regs.u_revision.u_bit${bit}_lo sg13g2_tielo u_cfg_regs.u_revision.u_bit${bit}_hi sg13g2_tiehi
  }
  return $cells
}

# Line memories, map memories and the logic band, in microns
proc spare_floor {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lines {}
  set maps {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    if {[regexp {u_line([0-7])\M} [$inst getName] -> index]} { dict set lines $index $microns }
    if {[regexp {u_map([01])\M} [$inst getName] -> index]} { dict set maps $index $microns }
  }
  if {[dict size $lines] != 8 || [dict size $maps] != 2} {
    error "spare plan: expected 8 line memories and 2 map memories"
  }
  set band_bottom [lindex [dict get $lines 0] 1]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
  return [dict create lines $lines maps $maps band_bottom $band_bottom core $core_box halo $::env(MACRO_HALO)]
}

# Width of the strip beside each memory's pin edge in a line memory channel
# A channel holds the read registers of its two memories in a strip beside each pin edge, and the read bus
# runs south between the strips, where a TopMetal1 strap also comes down to the rails. The strips are 39 um
# from the memory's edge; a group stands in one of them, never on the bus tracks between.
proc spare_pin_strip {} { return 39.0 }

# Channels of the line band: {west_edge east_edge} of each, in microns
proc spare_channels {floor} {
  set lines [dict get $floor lines]
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend channels [list [lindex [dict get $lines [expr {2 * $pair}]] 2] [lindex [dict get $lines [expr {2 * $pair + 1}]] 0]]
  }
  return $channels
}

# Keep-out boxes of every memory, in microns
proc spare_keepouts {floor} {
  set halo [dict get $floor halo]
  set boxes {}
  foreach kind {lines maps} {
    dict for {index box} [dict get $floor $kind] {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  return $boxes
}

# Fixed points of the groups: {name domain x y alignment}
# A 7 by 4 grid over the logic band south of the line band, and three groups in each line memory channel
# at 130, 392 and 654 um above its mouth, in the west, east and west pin strip. A grid point on a memory's
# keep-out (the map memories at the west edge) moves north, to the first place where the group clears it:
# the lower map memory's point then stands in the map memories' channel, beside both memories' pins and the
# cells that serve them, and the upper one's north of the pair. North is taken rather than the nearer side,
# because a lower point south of the pair leaves logic cells at the west end of that channel beyond the
# 300 um reach. The four groups at the register block are placed by the flow once the logic has places.
# A grid group is centred on its point; a channel group stands against the keep-out of the memory whose
# pin strip it is in, x being that keep-out's edge.
proc spare_fixed_points {floor} {
  lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1
  set halo [dict get $floor halo]
  set band_top [expr {[dict get $floor band_bottom] - $halo}]
  set group_half_height [expr {2 * 3.78}]
  set points {}
  for {set column 0} {$column < 7} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
      set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / 7.0}]
      set y [expr {$core_y0 + ($row + 0.5) * ($band_top - $core_y0) / 4.0}]
      foreach box [spare_keepouts $floor] {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 - $group_half_height || $y > $y1 + $group_half_height} continue
        set y [expr {$y1 + $group_half_height}]
      }
      lappend points [list grid_c${column}r${row} pix $x $y centre]
    }
  }
  foreach channel [spare_channels $floor] index {0 1 2 3} {
    lassign $channel west east
    foreach height {130 392 654} side {west east west} {
      set x [expr {$side eq "west" ? $west + $halo : $east - $halo}]
      lappend points [list chan${index}_$height pix $x [expr {[dict get $floor band_bottom] + $height}] $side]
    }
  }
  return $points
}
