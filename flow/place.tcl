# Placement

source flow/setup.tcl
read_stage $::env(IN)/$::env(DESIGN).odb $::env(FLOW_SDC)
set_routing_resources

# Find the cells that serve the line memories in their channels
# Each memory's read registers, ties and gates and each channel's request and write data registers stand
# in the channels. Logic fed only by those cells goes with them too. Each memory's read data also feed
# gates that reduce all 64 bits to a few nets (the BIST's compare); held outside, they stood at the
# channel's mouth and pulled all 64 read bits of a memory through it, and at 7.692 ns the global route
# overflowed there by one track. A gate goes with the channel cells when every input of it is driven by
# one of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel_cells [dict create]
foreach inst [find_insts "line memory channel cells" {u_line_store\.(?:g_\w+\.)?(?:u_line[0-7]|g_channel\\?\[[0-3]\\?\])\.}] {
  if {![$inst isBlock]} { dict set channel_cells [$inst getName] 1 }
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
puts "channels: $followers gates fed only by channel cells join them"

# Hold the other cells in the level's placement regions while the cells are first placed
# The channel cells stay free, and the regions leave the channels out, so they stand in the channels.
source $::env(LEVEL_DIR)/regions.tcl
set regions [placement_regions $channel_cells]

# Place the cells a first time
# The placer sees the router's layers and their reserves, and spreads cells where routes would overflow.
# PLACE_OPTIONS holds the placer's own options, its seed among them. A level that parts its lanes before
# they are spread (part_lanes in its regions file) first takes the wire-length placement alone, moves the
# lanes apart, and spreads the cells from there.
if {[info procs part_lanes] ne ""} {
  global_placement -density $::env(PLACE_DENSITY) -skip_nesterov_place {*}$::env(PLACE_OPTIONS)
  part_lanes
  global_placement -density $::env(PLACE_DENSITY) -routability_driven -skip_initial_place {*}$::env(PLACE_OPTIONS)
} else {
  global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$::env(PLACE_OPTIONS)
}

# Drop the regions, so that the buffers and legalization of later steps are free
foreach region $regions {
  odb::dbRegion_destroy $region
}

# Set the read registers at their memories' pins, where the level plans it
if {[info procs place_read_registers] ne ""} {
  place_read_registers
}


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

# Stop on a read data net of a line memory that holds anything but its read register
if {[info procs check_read_nets] ne ""} {
  check_read_nets
}

write_db $::env(OUT)/$::env(DESIGN).odb
write_def $::env(OUT)/$::env(DESIGN).def
write_verilog $::env(OUT)/$::env(DESIGN).v
