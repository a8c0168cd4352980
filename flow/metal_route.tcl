# Routing of the metal-only change's touched nets, with every other net held
#
# Reads the copy of the changed layout in which every net that the change did not touch is special wiring
# (flow/metal_route_def.py hold). The router then routes only the touched nets, and keeps every held shape
# as it is: a neighbour's wires and the clock trunks do not move. The copy is read from its DEF.
#
# Inputs: IN (folder with held.def), OUT. Outputs in OUT: routed.def (the copy, routed), violations.rpt,
# antenna.rpt, route.txt (figures).

source flow/setup.tcl
read_def $::env(IN)/held.def
set block [ord::get_db_block]

# The held nets are special wiring, and only the touched nets are left to route
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr regular }
}
puts "metal route: $regular nets to route"

# The touched nets route on the flow's signal layers, Metal2 to Metal5, with Metal1 for pin access
set_route_resources
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -guide_file $::env(OUT)/routed.guide -congestion_report_file $::env(OUT)/congestion.rpt
set markers [$block findMarkerCategory "Global route"]
set short [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$short > 0} { error "the global route of the touched nets leaves $short gcell edges short of tracks" }

detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

set antennas [check_antennas -report_file $::env(OUT)/antenna.rpt]
puts "metal route: $antennas antenna violations"
write_def $::env(OUT)/routed.def
