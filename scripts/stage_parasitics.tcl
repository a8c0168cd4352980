# Estimated parasitics of a global-routed stage
#
# Reads the database of a layout stage that holds a global route (the route stage's by default) and writes
# what the clock power estimate needs from it, so that a tree can be judged before the detailed route. The
# parasitics are estimated from the stage's own global routes, which the database keeps, with the platform's
# layer resistance and capacitance, as the route stage itself times them. Routing again here would not give
# the route stage's routes: a new global route of the same database came out 7% longer on the clock nets.
#
# Inputs: STAGE_DB (the stage's database), OUT.
# Outputs in OUT: estimate.spef (the estimated parasitics of every net, which the open timer reads with the
# stage's DEF), wire_length.txt (the global route's length of every signal net), rana_dms.v (the stage's
# netlist, for the simulator).

set platform $::env(PLATFORM_DIR)
set stage_db $::env(STAGE_DB)
if {![file isfile $stage_db]} {
  error "stage database $stage_db is missing"
}
file mkdir $::env(OUT)

# Read the typical cells and memories, then the stage
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $stage_db
set block [ord::get_db_block]
puts "stage parasitics: $stage_db"

# Write the global route's length of every signal net
# A stage without a global route has no lengths, and the estimate stops.
set nets [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]} }]
set wire_file $::env(OUT)/wire_length.txt
file delete $wire_file
suppress_message GRT 237
suppress_message GRT 241
report_wire_length -net $nets -global_route -file $wire_file
set stream [open $wire_file]
gets $stream
set routed 0
set total 0.0
while {[gets $stream line] >= 0} {
  set length [lindex [regexp -all -inline {\S+} $line] 2]
  if {![string is double -strict $length]} {
    error "wire length line not understood: $line"
  }
  if {$length > 0} { incr routed }
  set total [expr {$total + $length}]
}
close $stream
if {$routed == 0} {
  error "$stage_db holds no global route"
}
puts [format "stage parasitics: %d of %d signal nets have a global route, %.1f mm in all" $routed [llength $nets] \
  [expr {$total / 1000.0}]]

# Estimate the parasitics from the global routes and write them
source $platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(OUT)/estimate.spef
if {![file isfile $::env(OUT)/estimate.spef] || [file size $::env(OUT)/estimate.spef] == 0} {
  error "no estimated parasitics written"
}

write_verilog $::env(OUT)/rana_dms.v
puts "stage parasitics: estimate.spef, wire_length.txt and rana_dms.v written to $::env(OUT)"
