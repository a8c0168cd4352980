# Placement of rana_dms

source flow/setup.tcl
read_stage $::env(IN)/rana_dms.odb $::env(FLOW_SDC)
set_routing_resources

# Keep the line memory channels for the cells that serve their memories
# Left free, the placer filled the two middle channels with the word registers of all eight memories and
# the row rotation between them. Their wires crowded those channels and their mouths, whose vertical
# tracks the read and write buses already use. While the cells are first placed, a region that leaves
# out the channels holds all but each memory's read registers, ties and gates and each channel's request
# and write data registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [regexp {u_line([0-7])\M} [$inst getName] -> index]} {
    dict set line_boxes $index [$inst getBBox]
  }
}
set band_bottom [[dict get $line_boxes 0] yMin]
set logic [odb::dbRegion_create $block logic]
odb::dbBox_create $logic [$core xMin] [$core yMin] [$core xMax] $band_bottom
set west [$core xMin]
for {set pair 0} {$pair < 4} {incr pair} {
  odb::dbBox_create $logic $west $band_bottom [[dict get $line_boxes [expr {2 * $pair}]] xMax] [$core yMax]
  set west [[dict get $line_boxes [expr {2 * $pair + 1}]] xMin]
}
odb::dbBox_create $logic $west $band_bottom [$core xMax] [$core yMax]
# Logic fed only by those cells may enter the channels too. Each memory's read data also feed gates that
# reduce all 64 bits to a few nets (the BIST's compare); held outside, they stood at the channel's mouth and
# pulled all 64 read bits of a memory through it, and at 7.692 ns the global route overflowed there by one
# track. A gate goes with the channel cells when every input of it is driven by one of them.
set channel_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  if {[regexp {^u_line_store\.(u_line[0-7]|g_channel\\?\[[0-3]\\?\])\.} [$inst getName]]} {
    dict set channel_cells [$inst getName] 1
  }
}
proc fed_by_channel {inst channel_cells} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    if {$driver eq "" || ![dict exists $channel_cells $driver]} { return 0 }
    incr inputs
  }
  return [expr {$inputs > 0}]
}
set followers 0
while 1 {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [dict exists $channel_cells [$inst getName]]} continue
    if {[string match *df* [[$inst getMaster] getName]]} continue
    if {[fed_by_channel $inst $channel_cells]} {
      dict set channel_cells [$inst getName] 1
      incr added
    }
  }
  incr followers $added
  if {$added == 0} break
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  if {[dict exists $channel_cells [$inst getName]]} {
    incr free
  } else {
    $logic addInst $inst
  }
}
puts "channels: $followers gates fed only by channel cells join them"
puts "channels: $free cells may enter the line memory channels, [llength [$logic getRegionInsts]] stay outside"

# Place the cells a first time
# The placer sees the router's layers and their reserves, and spreads cells where routes would overflow.
# PLACE_OPTIONS holds the placer's own options, its seed among them.
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$::env(PLACE_OPTIONS)

# Drop the region, so that the buffers and legalization of later steps are free
odb::dbRegion_destroy $logic


# Stitch the scan chains by the cells' places
source flow/scan_stitch.tcl

# Set the revision cells beside the register read multiplexer and the spare groups at their points
source flow/spares.tcl

# Buffer the ports and repair slew, load and fan-out
# The repair also builds the buffer tree of scan_en, which reaches every scan flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize and join the new cells to the rails
detailed_placement
check_placement -verbose
global_connect

check_spares placement

# Stop on untimed endpoints and on open supplies
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/rana_dms.odb
write_def $::env(OUT)/rana_dms.def
write_verilog $::env(OUT)/rana_dms.v
