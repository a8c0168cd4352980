# Abstract and netlists of the final layout

source flow/handoff_libraries.tcl
set out $::env(OUT)
read_layout_libraries
read_db $::env(FINAL_DB)

# Write the abstract with every routing layer blocked over the die
# Pins, supply taps and antenna figures are finished by scripts/finish_abstract.py.
set design $::env(DESIGN)
write_abstract_lef -bloat_occupied_layers $out/$design.raw.lef
puts "views: wrote $out/$design.raw.lef"

# Find the physical-only cells: those with no signal output (fill, decap, taps, antenna diodes)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set drives 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term getIoType] in {OUTPUT INOUT}} { set drives 1 }
    }
    if {!$drives} { lappend physical [$master getName] }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr used $name }
}
puts "views: physical-only cells in the layout: [expr {[dict size $used] ? $used : {none}}]"

# Write the netlist with every cell and the supply connections, and the logical one without
write_verilog -include_pwr_gnd $out/${design}_physical.v
write_verilog -remove_cells $physical $out/$design.v
puts "views: wrote $out/${design}_physical.v and $out/$design.v"
