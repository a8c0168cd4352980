# Port timing of the flat layout

source flow/handoff_libraries.tcl
source flow/handoff_ports.tcl
set corner $::env(CORNER)

# Read the final netlist with this corner's libraries and parasitics
read_layout_libraries
read_timing_libraries [list $corner]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_checked_sdc flow/handoff_compare.sdc
read_corner_parasitics $corner $::env(SPEF)

write_port_timing $::env(OUT)/flat_$corner.ports.txt
write_insertion $::env(OUT)/flat_$corner.insertion.txt
