# Spare plan of rana_dms_4k

# Number of groups: 28 on the west column's grid, 12 on the middle band's grid, 12 in the line memory
# channels, 4 at the register block
proc spare_group_count {} { return 56 }

# Fixed points of the groups
# The logic fills the west column, west of the line memory bands, and the middle band between them. A 4 by
# 7 grid over the west column (pitch about 254 by 303 um) and a 6 by 2 grid over the middle band (about
# 264 by 272 um) leave no logic cell more than about 280 um from a group. A grid point on a map memory's
# keep-out moves north, to the first place where the group clears it, as in rana_dms. Each line memory
# channel takes three groups at 130, 392 and 654 um from its own mouth, in the west, east and west pin
# strip: upward in the north band's channels, which open south, and downward in the south band's, which
# open north.
proc spare_fixed_points {floor} {
  lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1
  set halo [dict get $floor halo]
  set lines [dict get $floor lines]
  set band_west [expr {[tcl::mathfunc::min {*}[lmap box [dict values $lines] { lindex $box 0 }]] - $halo}]
  set middle_south [expr {[lindex [dict get $lines 4] 3] + $halo}]
  set middle_north [expr {[lindex [dict get $lines 0] 1] - $halo}]
  set group_half_height [expr {2 * 3.78}]
  set points {}
  foreach {name x0 y0 x1 y1 columns rows} [list \
      grid_w $core_x0 $core_y0 $band_west $core_y1 4 7 \
      grid_m $band_west $middle_south $core_x1 $middle_north 6 2] {
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        foreach box [spare_keepouts $floor] {
          lassign $box kx0 ky0 kx1 ky1
          if {$x < $kx0 || $x > $kx1 || $y < $ky0 - $group_half_height || $y > $ky1 + $group_half_height} continue
          set y [expr {$ky1 + $group_half_height}]
        }
        lappend points [list ${name}_c${column}r${row} pix $x $y centre]
      }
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
