# Scan chain stitching

source flow/scan_chains.tcl
set pixel_chains 7
set serpentine_row 40.0
set dbu [$block getDbUnitsPerMicron]

# Order flops along a serpentine: rows of fixed height, alternately east and west
proc serpentine {insts row_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_height * $dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut the pixel clock's flops into seven vertical strips of equal count, one chain each
# The configuration clock's flops form the eighth chain, so no chain crosses clocks.
set chains {}
set pixel_flops [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops clk_pix] {
  list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set total [llength $pixel_flops]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set first [expr {$chain * $total / $pixel_chains}]
  set last [expr {($chain + 1) * $total / $pixel_chains - 1}]
  lappend chains [serpentine [lrange $pixel_flops $first $last] $serpentine_row $dbu]
}
lappend chains [serpentine [dict get $flops clk_cfg] $serpentine_row $dbu]

# Connect the chains
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set chain [connect_chain $chain $index]
  puts "scan stitch: chain $index on [dict get $clock_of [[lindex $chain 0] getName]], [llength $chain] flops"
}
