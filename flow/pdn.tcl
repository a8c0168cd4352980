# Power grid

# Join every supply pin to its rail
# The memories' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 straps as the level's floorplan plans them
# The turned line memories' Metal4 supply stripes run east to west, parallel to Metal5, so these straps
# cross them and reach down by stacked vias. Further straps cross the VSS! and VDDARRAY! stripes.
# TopMetal1 carries no signals, so the straps are 10 um wide for their resistance. pdngen takes the offset
# to a strap's centre line.
set strap_width 10

# Build the core grid
# The ring fills the 20 um between core and die, less 1.36 um at the die edge. Cell rails on Metal1 reach
# the TopMetal1 straps by stacked vias of three cuts in a row, 1.1 um wide and good for 1.2 mA, whatever
# the strap's width. Each stack closes Metal2 to Metal4 tracks, so fewer cuts route better. Over three
# placements and eight net orders the global route's overflow fell from 12.5 tracks on average, with seven
# cuts under 3 um straps, to 5.3.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 8 -spacings 1.64 -core_offsets 1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the memories' supply pins to the straps that cross them
# The line memories meet the core's TopMetal1 straps. The upright map memories get Metal5 straps of their
# own, every 40 um from 10 um, so VDD crosses both the VDD! stripes beside the pin edge and the VDDARRAY!
# stripes beyond them whichever way the memory is flipped.
define_pdn_grid -macro -name line_memories -cells [list $::env(LINE_MACRO)]
add_pdn_connect -grid line_memories -layers {Metal4 TopMetal1}
define_pdn_grid -macro -name map_memories -cells [list $::env(MAP_MACRO)] -starts_with POWER
add_pdn_stripe -grid map_memories -layer Metal5 -width 5 -pitch 40 -offset 10
add_pdn_connect -grid map_memories -layers {Metal4 Metal5}
add_pdn_connect -grid map_memories -layers {Metal5 TopMetal1}

pdngen

# Draw the Metal5 straps of the logic band
# They spread the taps' current across the TopMetal1 straps, which the rails alone cannot carry. pdngen
# drops a rail's stacked via wherever a Metal5 strap lies within 2 um of it, so the straps are drawn after
# it. Each strap is centred on a rail of its own net, 22 rows apart, the other net's 11 rows away. It joins
# TopMetal1 only, by a TopVia1 array at each strap and ring side of its net that it crosses, never the rails
# below it, so it forms no wall of vias. The rail under it keeps the lower part of its stacks, whose TopVia1
# cuts give way to the array.
# A strap closes the Metal5 tracks of its gcell row to the router, and the lane logic uses nearly all of
# its horizontal tracks. At 5 um a strap closed 12 of a gcell's 17 Metal5 tracks and the global route
# overflowed by a track beside the straps in some placements; at 2.5 um it closes 6 and carries under a
# third of its current limit. The straps keep out of the level's clearances, where the read buses leave the
# channel mouths and turn toward the window.
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set band_strap_width [expr {round(2.5 * $dbu)}]
set band_strap_pitch [expr {22 * round($row_height * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# List the boxes that the straps are cut around: every macro with its keep-out, and the clearances
set strap_cuts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend strap_cuts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach clearance $strap_clearances {
  lappend strap_cuts [lmap value $clearance { expr {round($value * $dbu)} }]
}

# Make a TopVia1 array that fills a crossing, or find the one made before
# Cuts of 0.42 um at 0.84 um pitch keep the kit's 0.42 um of TopMetal1 around them.
proc crossing_via {width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "band_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut 420
  set pitch 840
  set columns [expr {($width - $cut) / $pitch}]
  set rows [expr {($height - $cut) / $pitch}]
  set x_enclosure [expr {($width - $columns * $pitch + $cut) / 2}]
  set y_enclosure [expr {($height - $rows * $pitch + $cut) / 2}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal5]
  $params setCutLayer [$tech findLayer TopVia1]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
  $via setViaParams $params
  return $via
}

foreach net_name {VDD VSS} first_row {3 14} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Find the net's TopMetal1 straps and ring sides, and its TopVia1 arrays
  set columns {}
  set top_vias {}
  foreach wire [concat {*}[lmap any_swire [$net getSWires] { $any_swire getWires }]] {
    if {[$wire isVia]} {
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {[[$via getBottomLayer] getName] eq "Metal5"} { lappend top_vias $wire }
    } elseif {[$wire getTechLayer] eq $top_metal && [$wire getDY] > [$wire getDX]} {
      lappend columns $wire
    }
  }
  set left [tcl::mathfunc::min {*}[lmap wire $columns { $wire xMin }]]
  set right [tcl::mathfunc::max {*}[lmap wire $columns { $wire xMax }]]

  set count 0
  for {set y [expr {[$core yMin] + $first_row * round($row_height * $dbu)}]} \
      {$y + $band_strap_width / 2 < [$core yMax]} {incr y $band_strap_pitch} {
    set low [expr {$y - $band_strap_width / 2}]
    set high [expr {$y + $band_strap_width / 2}]

    # Cut the strap around the macros that it would cross, with their keep-out, and the clearances
    set pieces [list [list $left $right]]
    foreach cut $strap_cuts {
      lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
      if {$high <= $cut_y0 || $low >= $cut_y1} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece a b
        set west [list $a [expr {min($b, $cut_x0)}]]
        set east [list [expr {max($a, $cut_x1)}] $b]
        foreach part [list $west $east] {
          if {[lindex $part 1] > [lindex $part 0]} { lappend kept $part }
        }
      }
      set pieces $kept
    }

    foreach piece $pieces {
      lassign $piece a b
      set crossings {}
      foreach wire $columns {
        if {[$wire xMin] >= $a && [$wire xMax] <= $b && [$wire yMin] <= $low && [$wire yMax] >= $high} {
          lappend crossings $wire
        }
      }
      if {[llength $crossings] < 2} continue
      odb::dbSBox_create $swire $metal5 $a $low $b $high STRIPE
      incr count

      # Join the strap to each TopMetal1 shape that it crosses
      foreach wire $crossings {
        set kept {}
        foreach via_box $top_vias {
          if {[$via_box xMax] > [$wire xMin] && [$via_box xMin] < [$wire xMax] &&
              [$via_box yMax] > $low && [$via_box yMin] < $high} {
            odb::dbSBox_destroy $via_box
          } else {
            lappend kept $via_box
          }
        }
        set top_vias $kept
        set via [crossing_via [$wire getDX] $band_strap_width]
        odb::dbSBox_create $swire $via [expr {([$wire xMin] + [$wire xMax]) / 2}] $y STRIPE
      }
    }
  }
  puts "power grid: $net_name has $count Metal5 straps in the logic band"
}

# Tap each rail at the four corners and the centre
# The chip's TopMetal2 grid lands on these five TopMetal1 pins per rail, on the ring's corners and on the
# strap nearest the centre. They are the only feed points of the grid.
set die [$block getDieArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net_name {VDD VSS} signal_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $signal_type
  $bterm setIoType INOUT
  set ring {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal} continue
      switch [$wire getWireShapeType] {
        RING { if {[$wire getDY] > [$wire getDX]} { lappend ring $wire } }
        STRIPE { lappend straps $wire }
      }
    }
  }
  set taps {}
  foreach side $ring {
    set size [$side getDX]
    lappend taps [list [$side xMin] [$side yMin] [$side xMax] [expr {[$side yMin] + $size}]]
    lappend taps [list [$side xMin] [expr {[$side yMax] - $size}] [$side xMax] [$side yMax]]
  }
  set center_strap [lindex [lsort -integer -index 0 [lmap strap $straps {
    list [expr {abs(([$strap xMin] + [$strap xMax]) / 2 - $die_center_x)}] $strap
  }]] 0 1]
  set size [$center_strap getDX]
  lappend taps [list [$center_strap xMin] [expr {$die_center_y - $size / 2}] \
    [$center_strap xMax] [expr {$die_center_y + $size / 2}]]
  foreach tap $taps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal {*}$tap
    $bpin setPlacementStatus FIRM
  }
  puts "power grid: $net_name has [llength $taps] TopMetal1 taps"
}
