# Final views of the metal-only change
#
# Reads the changed layout's DEF (the changed connections, with the touched nets' wires from the routed copy)
# and writes its database and netlist. The DEF itself is the final one. Then times the extracted layout at the
# slow corner, as the base's final stage does; sign-off times every mode and corner.
#
# Inputs: IN (folder with rana_dms.def), OUT.

source flow/setup.tcl
set ::clock_tree_built 1
read_def $::env(IN)/rana_dms.def
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

write_db $::env(OUT)/rana_dms.odb
write_verilog $::env(OUT)/rana_dms.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts [format "metal final: worst setup slack %.3f ns, total %.2f ns, worst hold slack %.3f ns at the slow corner" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
