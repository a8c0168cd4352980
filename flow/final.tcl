# Final views

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(IN)/$::env(DESIGN).odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

check_spares "final"
write_db $::env(OUT)/$::env(DESIGN).odb
write_def $::env(OUT)/$::env(DESIGN).def
write_verilog $::env(OUT)/$::env(DESIGN).v

# Time the extracted layout at the slow corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts [format "final: worst setup slack %.3f ns, total %.2f ns, worst hold slack %.3f ns at the slow corner" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
