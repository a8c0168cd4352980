# Timing of one mode at the slow corner

source flow/setup.tcl

# Read the mode's constraints, with propagated clocks once the tree is built
set ::clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]
read_stage $::env(IN)/$::env(DESIGN).odb constraints/$::env(DESIGN)_$::env(MODE).sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# Report slack and the worst paths
set report $::env(OUT)/timing_$::env(MODE).txt
set setup_slack [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "timing %s: worst setup slack %.3f ns, total negative slack %.2f ns, worst hold slack %.3f ns" \
  $::env(MODE) $setup_slack $total $hold_slack]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay max -through [get_pins */A_DOUT*] >> $report
