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

# Revision cells: one pair per bit of ID[7:0]; the RTL puts each bit's net on the cell that gives its value
proc revision_cells {} {
  set cells {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set prefix $::env(CORE_PATH)u_cfg_regs.u_revision.u_bit$bit
    lappend cells ${prefix}_lo sg13g2_tielo ${prefix}_hi sg13g2_tiehi
  }
  return $cells
}

# Line memories, map memories and the core, in microns
# band_bottom is line memory 0's lower edge.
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
  puts "spare plan: [dict size $lines] line memories and [dict size $maps] map memories"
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

# Channels between the facing line memories: {west_edge east_edge south_edge north_edge mouth} of each,
# in microns
# Channel k lies between memories 2k and 2k + 1. It opens at the end that faces the core's middle (south
# for a band along the north edge, north for one along the south edge), where its read bus leaves.
proc spare_channels {floor} {
  set lines [dict get $floor lines]
  lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lassign [dict get $lines [expr {2 * $pair}]] west_x0 west_y0 west_x1 west_y1
    lassign [dict get $lines [expr {2 * $pair + 1}]] east_x0 east_y0 east_x1 east_y1
    set south [expr {min($west_y0, $east_y0)}]
    set north [expr {max($west_y1, $east_y1)}]
    set mouth [expr {($south + $north) / 2.0 > $middle ? "south" : "north"}]
    lappend channels [list $west_x1 $east_x0 $south $north $mouth]
  }
  return $channels
}

# Height of a point measured from a channel's mouth into the channel, in microns
proc spare_channel_y {channel height} {
  lassign $channel west east south north mouth
  return [expr {$mouth eq "south" ? $south + $height : $north - $height}]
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

# Fixed points of the groups: {name domain x y alignment}, and their count
# A grid group is centred on its point; a channel group stands against the keep-out of the memory whose
# pin strip it is in, x being that keep-out's edge. The four groups at the register block are placed by
# the flow once the logic has places, and count in the total. The level's file gives the points.
source $::env(LEVEL_DIR)/spare_plan.tcl
