# Estimated parasitics of a global-routed stage

set platform $::env(PLATFORM_DIR)
set stage_db $::env(STAGE_DB)
if {![file isfile $stage_db]} {
  error "stage database $stage_db is missing"
}
file mkdir $::env(OUT)

# Read the typical cells and memories, then the stage
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $::env(LINE_MACRO) $::env(MAP_MACRO)] {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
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
# The stage's own routes are used, as the route stage times them, because a new global route of the same
# database comes out about 7% longer on the clock nets.
source $platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(OUT)/estimate.spef
if {![file isfile $::env(OUT)/estimate.spef] || [file size $::env(OUT)/estimate.spef] == 0} {
  error "no estimated parasitics written"
}

# Write the netlist for the simulator
write_verilog $::env(OUT)/$::env(DESIGN).v
puts "stage parasitics: estimate.spef, wire_length.txt and $::env(DESIGN).v written to $::env(OUT)"
