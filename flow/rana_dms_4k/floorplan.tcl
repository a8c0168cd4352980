# Macro and pin plan of rana_dms_4k

# Place the line memories in two bands at the east side of the core
# Memories 0 to 3 stand along the north edge and 4 to 7 along the south edge, each band two pairs that
# share a channel: the even memory is turned with its pins east, the odd one with its pins west. The north
# band's channels open south and the south band's open north, so all four mouths face the middle band.
# Turned, a memory is as wide as its master is tall.
set line_width [expr {double([$line_master getHeight]) / $dbu}]
set line_height [expr {double([$line_master getWidth]) / $dbu}]
set pair_width [expr {2 * $line_width + $::env(LINE_CHANNEL)}]
set band_width [expr {2 * $pair_width + $::env(LINE_PAIR_GAP)}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set flush_left [expr {$core_x + floor(($core_width - $band_width) / $site_width) * $site_width}]

# Move the bands west, by at most two gcells, so that no memory edge leaves a sliver of a gcell
set west_edges {}
set east_edges {}
for {set pair 0} {$pair < 2} {incr pair} {
  set left [expr {$flush_left + $pair * ($pair_width + $::env(LINE_PAIR_GAP))}]
  lappend west_edges [expr {$left + $line_width + $::env(LINE_CHANNEL)}]
  lappend east_edges [expr {$left + $line_width}]
  if {$pair > 0} { lappend west_edges $left }
  if {$pair < 1} { lappend east_edges [expr {$left + $pair_width}] }
}
set steps [expr {int(2 * $::env(GCELL_SIZE) / $site_width)}]
lassign [gcell_shift $west_edges $east_edges -$steps 0] best_shift best_strip
set band_left [expr {$flush_left + $best_shift}]
puts [format "floorplan: bands %.2f um from the east edge, narrowest strip beside a memory edge %.2f um of a %.2f um gcell" \
  [expr {$core_right - $band_left - $band_width}] $best_strip $::env(GCELL_SIZE)]

set north_bottom [expr {$core_y + floor(($core_height - $line_height) / $row_height) * $row_height}]
set south_bottom $core_y
set south_top [expr {$south_bottom + $line_height}]
foreach inst $lines index {0 1 2 3 4 5 6 7} {
  set pair [expr {($index / 2) % 2}]
  set y [expr {$index < 4 ? $north_bottom : $south_bottom}]
  set x [expr {$band_left + $pair * ($pair_width + $::env(LINE_PAIR_GAP))}]
  if {$index % 2 == 0} {
    set orientation R90
  } else {
    set x [expr {$x + $line_width + $::env(LINE_CHANNEL)}]
    set orientation MXR90
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
puts [format "floorplan: middle band from %.2f to %.2f um, %.2f um tall between the bands" \
  $south_top $north_bottom [expr {$north_bottom - $south_top}]]

# Space the TopMetal1 straps by a tenth of the pair pitch, VDD 2 um west of the middle of each channel
# Every channel then holds a VDD strap and two VSS straps 39.6 um either side, and the next VDD straps
# stand 77.3 and 81.3 um from the channel's middle, 17 um or more inside each memory's pin edge, on the
# 39 um strip where its VDD! stripes lie. Both bands share the channels' x. Centred on the channels, one
# strap would end exactly on the bands' west edge and another would fill the 10 um gap between the pairs,
# each touching a memory's edge, where pdngen can set no via; 2 um west, the first clears the memory and
# the second lands on the VDDARRAY! stripes along the back edge of memories 1 and 5.
set strap_pitch [expr {round(($pair_width + $::env(LINE_PAIR_GAP)) / 10 / 0.01) * 0.01}]
set first_channel [expr {$band_left + $line_width + $::env(LINE_CHANNEL) / 2 - 2 - $core_x}]
set strap_offset [expr {round(fmod($first_channel, $strap_pitch) / 0.01) * 0.01}]

# Place the map memories at the west edge, pins facing across their channel
# The pair moves east from the core's west edge by whole sites until its keep-out's east edge stands at
# least 2 um clear of every TopMetal1 strap. A strap across that edge keeps a sliver east of the keep-out,
# where the memory grid's Metal5-TopMetal1 vias and the rails' via stacks overlap on TopVia1.
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_bottom [expr {$core_y + round($::env(MAP_SOUTH) / $row_height) * $row_height}]
set map_top [expr {$map_bottom + $map_height + $::env(MAP_CHANNEL)}]
set strap_half_width 5.0
set strap_clear 2.0
set map_x $core_x
while 1 {
  set keepout_east [expr {$map_x + $map_width + $::env(MACRO_HALO)}]
  set crossed 0
  for {set k 0} {$k < 40} {incr k} {
    set centre [expr {$core_x + $strap_offset + $k * $strap_pitch / 2.0}]
    if {$keepout_east > $centre - $strap_half_width - $strap_clear &&
        $keepout_east < $centre + $strap_half_width + $strap_clear} {
      set crossed 1
    }
  }
  if {!$crossed} break
  set map_x [expr {$map_x + $site_width}]
  if {$map_x > $core_x + $strap_pitch / 2.0} { error "no place for the map memories clear of the TopMetal1 straps" }
}
puts [format "floorplan: map memories %.2f um east of the core's west edge, keep-out ending at %.2f um" \
  [expr {$map_x - $core_x}] $keepout_east]
place_macro -macro_name [[lindex $maps 0] getName] -location [list $map_x $map_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $maps 1] getName] -location [list $map_x $map_top] -orientation R0 -exact

# Keep the logic's Metal5 straps out of the bands and their channels, and BAND_STRAP_CLEARANCE away from
# each band's keep-out at the mouths
set halo $::env(MACRO_HALO)
set clearance $::env(BAND_STRAP_CLEARANCE)
set strap_clearances [list \
  [list [expr {$band_left - $halo}] [expr {$north_bottom - $halo - $clearance}] $core_right $core_top] \
  [list [expr {$band_left - $halo}] $core_y $core_right [expr {$south_top + $halo + $clearance}]]]

# Place the pins by interface, and write no pin order file here
# Each interface's pins stand in the order below at an even pitch, on the edge and at the place that the
# plan gives them. The pin order file of the level is written from the layout by the pin order script,
# since the pins do not move after the floorplan. Pins on Metal3 on the west and east edges and on Metal2
# on the south edge, 0.2 um wide and 0.72 um deep, as in rana_dms.
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set pin_depth 0.72
set pin_width 0.2
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Set a row of pins along an edge from a first place, at a pitch, on the layer's tracks
proc pin_row {ports edge first pitch} {
  set count 0
  foreach port $ports {
    if {[llength [get_ports -quiet $port]] != 1} { error "pin plan names $port, which the netlist does not have" }
    set along [expr {$first + $count * $pitch}]
    switch -- $edge {
      west {
        set y [expr {$::die_bottom + 0.21 + round(($along - $::die_bottom - 0.21) / 0.42) * 0.42}]
        place_pin -pin_name $port -layer Metal3 -location [list [expr {$::die_left + $::pin_depth / 2}] $y] \
          -pin_size [list $::pin_depth $::pin_width]
      }
      east {
        set y [expr {$::die_bottom + 0.21 + round(($along - $::die_bottom - 0.21) / 0.42) * 0.42}]
        place_pin -pin_name $port -layer Metal3 -location [list [expr {$::die_right - $::pin_depth / 2}] $y] \
          -pin_size [list $::pin_depth $::pin_width]
      }
      south {
        set x [expr {$::die_left + 0.24 + round(($along - $::die_left - 0.24) / 0.48) * 0.48}]
        place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$::die_bottom + $::pin_depth / 2}]] \
          -pin_size [list $::pin_width $::pin_depth]
      }
    }
    incr count
  }
  return $count
}

# Pixel clock and reset at the southwest corner, pixel input at mid-height on the west edge
set pin_pitch 2.52
set placed [pin_row {rst_pix_n clk_pix} west [expr {$core_y + 30}] 0.84]
set pixel_input [concat s_axis_tvalid s_axis_tuser s_axis_tlast [bus s_axis_tdata 24]]
set middle_height [expr {$core_y + $core_height / 2}]
incr placed [pin_row $pixel_input west [expr {$middle_height - ([llength $pixel_input] - 1) * $pin_pitch / 2}] $pin_pitch]

# RGB output on the east edge, centred between the bands
set output [concat [bus m_axis_tdata 72] m_axis_tvalid m_axis_tuser m_axis_tlast]
set between [expr {($south_top + $north_bottom) / 2}]
incr placed [pin_row $output east [expr {$between - ([llength $output] - 1) * $pin_pitch / 2}] $pin_pitch]

# Test ports, configuration clock and reset, interrupt and register port on the south edge, west of the
# south band and clear of the southwest corner
set south_pitch 2.88
set register_port [concat [bus scan_in 8] [bus scan_out 8] scan_en scan_mode clk_cfg rst_cfg_n cfg_irq cfg_req \
  cfg_we [bus cfg_addr 12] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set south_last [expr {$band_left - 2 * $::env(MACRO_HALO) - 40}]
incr placed [pin_row $register_port south [expr {$south_last - ([llength $register_port] - 1) * $south_pitch}] $south_pitch]
puts "floorplan: placed $placed pins by interface"
