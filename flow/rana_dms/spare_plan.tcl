# Spare plan of rana_dms

# Number of groups: 28 on the logic band's grid, 12 in the line memory channels, 4 at the register block
proc spare_group_count {} { return 44 }

# Fixed points of the groups
# A 7 by 4 grid over the logic band south of the line band, and three groups in each line memory channel
# at 130, 392 and 654 um above its mouth, in the west, east and west pin strip. A grid point on a memory's
# keep-out (the map memories at the west edge) moves north, to the first place where the group clears it:
# the lower map memory's point then stands in the map memories' channel, beside both memories' pins and the
# cells that serve them, and the upper one's north of the pair. North is taken rather than the nearer side,
# because a lower point south of the pair leaves logic cells at the west end of that channel beyond the
# 300 um reach.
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
      lappend points [list chan${index}_$height pix $x [spare_channel_y $channel $height] $side]
    }
  }
  return $points
}
