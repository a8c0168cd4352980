# Macro plan of rana_dms

# Place the line memories in facing pairs along the north edge
# Each pair shares one channel: the even memory is turned with its pins east, the odd one with its pins
# west. Turned, a memory is as wide as its master is tall.
set line_width [expr {double([$line_master getHeight]) / $dbu}]
set line_height [expr {double([$line_master getWidth]) / $dbu}]
set pair_width [expr {2 * $line_width + $::env(LINE_CHANNEL)}]
set band_width [expr {4 * $pair_width + 3 * $::env(LINE_PAIR_GAP)}]
set centred_left [expr {$core_x + round(($core_width - $band_width) / 2 / $site_width) * $site_width}]

# Move the band so that no memory edge leaves a sliver of a gcell, at most a gcell either way
set west_edges {}
set east_edges {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$centred_left + $pair * ($pair_width + $::env(LINE_PAIR_GAP))}]
  lappend west_edges [expr {$left + $line_width + $::env(LINE_CHANNEL)}]
  lappend east_edges [expr {$left + $line_width}]
  if {$pair > 0} { lappend west_edges $left }
  if {$pair < 3} { lappend east_edges [expr {$left + $pair_width}] }
}
set steps [expr {int($::env(GCELL_SIZE) / $site_width)}]
lassign [gcell_shift $west_edges $east_edges -$steps $steps] best_shift best_strip
set band_left [expr {$centred_left + $best_shift}]
puts [format "floorplan: band moved %.2f um east, narrowest strip beside a memory edge %.2f um of a %.2f um gcell" \
  $best_shift $best_strip $::env(GCELL_SIZE)]
set band_bottom [expr {$core_y + floor(($core_height - $line_height) / $row_height) * $row_height}]
foreach inst $lines index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set x [expr {$band_left + $pair * ($pair_width + $::env(LINE_PAIR_GAP))}]
  if {$index % 2 == 0} {
    set orientation R90
  } else {
    set x [expr {$x + $line_width + $::env(LINE_CHANNEL)}]
    set orientation MXR90
  }
  place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation $orientation -exact
}

# Place the map memories at the west edge, pins facing across their channel
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_bottom [expr {$core_y + round($::env(MAP_SOUTH) / $row_height) * $row_height}]
set map_top [expr {$map_bottom + $map_height + $::env(MAP_CHANNEL)}]
place_macro -macro_name [[lindex $maps 0] getName] -location [list $core_x $map_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $maps 1] getName] -location [list $core_x $map_top] -orientation R0 -exact

# Space the TopMetal1 straps by a sixth of the line pair pitch, VDD near the middle of each channel
# The straps take their places from the centred band, before its move to the router's gcells, so the chip's
# feed points on the centre straps stay where they are. The move is a few microns and keeps each strap over
# its stripes. At this pitch every channel holds a VDD strap and two VSS straps, and the VDD straps either
# side of a channel land on the 39 um strips beside the two memories' pin edges, where their VDD! stripes
# lie. The straps stay 2 um west of the channel middles, where the placement and the global route were
# tuned: on one placement, moving them by 1 to 5 um raised the overflow at the third channel's mouth from 10
# to between 12 and 19 tracks. A strip still holds its strap with 3 um to spare.
set strap_pitch [expr {round(($pair_width + $::env(LINE_PAIR_GAP)) / 6 / 0.01) * 0.01}]
set first_channel [expr {$centred_left + $line_width - $core_x}]
set strap_offset [expr {$first_channel + $::env(LINE_CHANNEL) / 2 - 2}]
set strap_offset [expr {round(fmod($strap_offset, $strap_pitch) / 0.01) * 0.01}]

# Keep the logic's Metal5 straps BAND_STRAP_CLEARANCE below the band's keep-out
set strap_clearances [list [list $core_x [expr {$band_bottom - $::env(MACRO_HALO) - $::env(BAND_STRAP_CLEARANCE)}] \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]]
