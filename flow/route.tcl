# Global route

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(IN)/$::env(DESIGN).odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_route_resources

# Route once in the router's own net order, and stop on any overflow
# The report lists the gcell edges short of tracks and is empty for a clean route. The headroom file keeps
# the free tracks of every gcell, clean or not.
set congestion_report $::env(OUT)/congestion.rpt
set overflow [route_globally $congestion_report $::env(OUT)/$::env(DESIGN).guide]
write_gcell_headroom $::env(OUT)/headroom.txt
if {$overflow > 0} {
  error "the global route leaves $overflow gcell edges short of tracks, see $congestion_report"
}

# Stop if the router's gcells differ from those that the floorplan set the band against
# Guides are boxes of whole gcells, so their lower left corners lie on the grid from the die's lower left
# corner, and the narrowest is one gcell wide. The first 20,000 boxes tell.
set block [ord::get_db_block]
set die [$block getDieArea]
set gcell [expr {round($::env(GCELL_SIZE) * [$block getDbUnitsPerMicron])}]
set guides [open $::env(OUT)/$::env(DESIGN).guide]
set boxes 0
set narrowest Inf
while {$boxes < 20000 && [gets $guides line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1
  if {($x0 - [$die xMin]) % $gcell != 0 || ($y0 - [$die yMin]) % $gcell != 0} {
    close $guides
    error "the guide box $line is off the grid of $::env(GCELL_SIZE) um gcells that the floorplan expects"
  }
  set narrowest [expr {min($narrowest, $x1 - $x0, $y1 - $y0)}]
  incr boxes
}
close $guides
if {$boxes == 0 || $narrowest != $gcell} {
  error "the router's gcells are not the $::env(GCELL_SIZE) um that the floorplan expects"
}
puts "global route: $boxes guide boxes on the grid of $::env(GCELL_SIZE) um gcells"

# Report timing on the routed estimate
estimate_parasitics -global_routing
puts "global route: worst setup slack [format %.3f [sta::worst_slack -max]] ns"

check_spares "global route"
write_db $::env(OUT)/$::env(DESIGN).odb
write_def $::env(OUT)/$::env(DESIGN).def
