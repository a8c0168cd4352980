# Floorplan of rana_dms

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design rana_dms
read_constraints $::env(FLOW_SDC)

# Size die and core in whole rows and sites
set row_height 3.78
set site_width 0.48
initialize_floorplan -site CoreSite -core_space $::env(CORE_MARGIN) \
  -rows [expr {int($::env(CORE_HEIGHT) / $row_height)}] \
  -sites [expr {int($::env(CORE_WIDTH) / $site_width)}]

# Lay tracks on the cells' grid
# The sites are 0.48 um wide and the rows 3.78 um tall, so tracks at 0.48 um in x and 0.42 um in y meet
# every cell pin; the platform's own pitches miss them on some layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Find the macros by master and index
proc macros_of {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    if {![regexp $name_pattern [$inst getName] -> index]} {
      error "macro [$inst getName] has no index in its name"
    }
    lappend found [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
set lines [macros_of $block RM_IHPSG13_1P_512x64* {u_line([0-7])\M}]
set maps [macros_of $block RM_IHPSG13_1P_256x32* {u_map([01])\M}]
if {[llength $lines] != 8 || [llength $maps] != 2} {
  error "expected 8 line memories and 2 map memories, found [llength $lines] and [llength $maps]"
}

# Place the line memories in facing pairs along the north edge
# Each pair shares one channel: the even memory is turned with its pins east, the odd one with its pins
# west. Turned, a memory is as wide as its master is tall.
set line_master [[lindex $lines 0] getMaster]
set line_width [expr {double([$line_master getHeight]) / $dbu}]
set line_height [expr {double([$line_master getWidth]) / $dbu}]
set pair_width [expr {2 * $line_width + $::env(LINE_CHANNEL)}]
set band_width [expr {4 * $pair_width + 3 * $::env(LINE_PAIR_GAP)}]
set centred_left [expr {$core_x + round(($core_width - $band_width) / 2 / $site_width) * $site_width}]
set band_left $centred_left

# Move the band so that no memory edge leaves a sliver of a gcell
# The global router counts its gcells from the die's lower left corner. Where a memory's edge leaves one or
# two microns of a gcell beside it, the router sees two or three vertical tracks there and overflowed them
# at the channel mouths and in the gaps between pairs. The band moves by whole sites, at most a gcell either
# way, to where the narrowest strip that an edge inside the band leaves in its gcell is widest.
set die_x [expr {double([[$block getDieArea] xMin]) / $dbu}]
set gcell $::env(GCELL_SIZE)
set steps [expr {int($gcell / $site_width)}]
set best_shift 0.0
set best_strip -1.0
for {set step -$steps} {$step <= $steps} {incr step} {
  set shift [expr {$step * $site_width}]
  set strip Inf
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$band_left + $shift + $pair * ($pair_width + $::env(LINE_PAIR_GAP)) - $die_x}]
    set west_edges [list [expr {$left + $line_width + $::env(LINE_CHANNEL)}]]
    set east_edges [list [expr {$left + $line_width}]]
    if {$pair > 0} { lappend west_edges $left }
    if {$pair < 3} { lappend east_edges [expr {$left + $pair_width}] }
    foreach edge $west_edges { set strip [expr {min($strip, fmod($edge, $gcell))}] }
    foreach edge $east_edges { set strip [expr {min($strip, $gcell - fmod($edge, $gcell))}] }
  }
  if {$strip > $best_strip + 0.001 || ($strip > $best_strip - 0.001 && abs($shift) < abs($best_shift))} {
    set best_strip $strip
    set best_shift $shift
  }
}
set band_left [expr {$band_left + $best_shift}]
puts [format "floorplan: band moved %.2f um east, narrowest strip beside a memory edge %.2f um of a %.2f um gcell" \
  $best_shift $best_strip $gcell]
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
set map_master [[lindex $maps 0] getMaster]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_bottom [expr {$core_y + round($::env(MAP_SOUTH) / $row_height) * $row_height}]
set map_top [expr {$map_bottom + $map_height + $::env(MAP_CHANNEL)}]
place_macro -macro_name [[lindex $maps 0] getName] -location [list $core_x $map_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $maps 1] getName] -location [list $core_x $map_top] -orientation R0 -exact
foreach inst [concat $lines $maps] {
  $inst setPlacementStatus FIRM
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the ports where the committed pin order has them
# Release 1.3 is pin for pin with release 1.2, so every signal pin takes the edge, layer, place and width of
# its row in doc/pin_order.csv, which scripts/pin_order.py wrote from release 1.2's final DEF. The pins keep
# the plan of release 1.0 (pixel input on the west edge above the map memories, pixel clock and reset at
# the southwest corner, RGB output on the east edge, register port, test ports and the configuration clock
# on the south edge) and the place that release 1.2 gave cfg_irq. Rows of edge 'area' are the supply taps,
# which the grid makes. The floorplan stops on a port without a row, a row without a port or a row not
# understood, and the hand-off compares the pin order written from the final layout with the file.
set pin_depth 0.72
set pin_rows 0
set placed_ports {}
set pin_file [open doc/pin_order.csv]
foreach line [split [read $pin_file] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 9} { error "pin order row not understood: $line" }
  lassign $fields port direction use edge order x y layer width
  if {$edge eq "area"} continue
  if {[llength [get_ports -quiet $port]] != 1} { error "pin order names $port, which the netlist does not have" }
  switch -- $edge {
    south - north { set size [list $width $pin_depth] }
    west - east { set size [list $pin_depth $width] }
    default { error "pin order row with edge $edge: $line" }
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
  lappend placed_ports $port
  incr pin_rows
}
close $pin_file
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  if {$name ni $placed_ports} { error "port $name has no row in doc/pin_order.csv" }
}
puts "floorplan: placed $pin_rows pins from doc/pin_order.csv"

# Swap in the scan flops
source flow/scan_swap.tcl

# Build the power grid
source flow/pdn.tcl

write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
