# Floorplan

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $design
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
set die_x [expr {double([[$block getDieArea] xMin]) / $dbu}]

# Find the memories
set lines [find_memories line]
set maps [find_memories map]
set line_master [[lindex $lines 0] getMaster]
set map_master [[lindex $maps 0] getMaster]

# Find the place, by whole sites within a span, where the narrowest strip that memory edges leave in their
# gcells is widest
# The global router counts its gcells from the die's lower left corner. Where a memory's edge leaves one or
# two microns of a gcell beside it, the router sees two or three vertical tracks there and overflowed them
# at the channel mouths and in the gaps between pairs. west_edges and east_edges are the x of the edges, in
# microns, at a shift of 0; a strip lies east of a west edge and west of an east edge. Of equal strips the
# smallest shift wins.
proc gcell_shift {west_edges east_edges first_step last_step} {
  set gcell $::env(GCELL_SIZE)
  set best_shift 0.0
  set best_strip -1.0
  for {set step $first_step} {$step <= $last_step} {incr step} {
    set shift [expr {$step * $::site_width}]
    set strip Inf
    foreach edge $west_edges { set strip [expr {min($strip, fmod($edge + $shift - $::die_x, $gcell))}] }
    foreach edge $east_edges { set strip [expr {min($strip, $gcell - fmod($edge + $shift - $::die_x, $gcell))}] }
    if {$strip > $best_strip + 0.001 || ($strip > $best_strip - 0.001 && abs($shift) < abs($best_shift))} {
      set best_strip $strip
      set best_shift $shift
    }
  }
  return [list $best_shift $best_strip]
}

# Place the macros, and set the grid's strap plan, as the level plans them
# The level's file sets strap_pitch and strap_offset (TopMetal1, microns from the core's west edge) and
# strap_clearances, boxes in microns that the logic's Metal5 straps keep out of besides the macros.
source $::env(LEVEL_DIR)/floorplan.tcl
foreach inst [concat $lines $maps] {
  $inst setPlacementStatus FIRM
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the ports from the level's pin order file, where it has one
# Every signal pin takes the edge, layer, place and width of its row. Rows of edge 'area' are the supply
# taps, which the grid makes. The floorplan stops on a port without a row, a row without a port or a row
# not understood, and the hand-off compares the pin order written from the final layout with the file.
# A level without a file places its pins in its own floorplan file.
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  set pin_depth 0.72
  set pin_rows 0
  set placed_ports {}
  set pin_file [open $::env(PIN_ORDER)]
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
    if {$name ni $placed_ports} { error "port $name has no row in $::env(PIN_ORDER)" }
  }
  puts "floorplan: placed $pin_rows pins from $::env(PIN_ORDER)"
}

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# Swap in the scan flops
source flow/scan_swap.tcl

# Build the power grid
source flow/pdn.tcl

write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
