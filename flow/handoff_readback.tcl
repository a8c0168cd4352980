# Read-back of the abstract and timing model

source flow/handoff_ports.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out $::env(OUT)

# Read the technology and the block's views only
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)

# Write a top that holds one instance of the block, each port wired to a top port of the same name
set design $::env(DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set widths {}
set directions {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {max([expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}], $bit + 1)}]
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [string tolower [$term getIoType]]
}
set top_file $out/top_$corner.v
set top [open $top_file w]
puts $top "module ${design}_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $top "  [dict get $directions $base] $range$base;"
}
puts $top "  $design u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design ${design}_top
puts "readback: top $top_file with [dict size $widths] ports and buses"

# Place the block at the origin and read its abstract back
set block [ord::get_db_block]
set die_width [$master getWidth]
set die_height [$master getHeight]
set inst [$block findInst u_block]
$inst setLocation 0 0
$inst setPlacementStatus FIRM
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set summary [open $out/readback_$corner.txt w]
puts $summary [format "outline %.3f x %.3f um" [expr {double($die_width) / $units}] [expr {double($die_height) / $units}]]
set shaped 0
set terms 0
foreach term [$master getMTerms] {
  incr terms
  set shapes 0
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$shapes} { incr shaped }
  if {[$term getSigType] in {POWER GROUND}} {
    puts $summary "supply [$term getName] $shapes shapes on [lsort -unique $layers]"
  }
}
puts $summary "pins $terms, with shapes $shaped"
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts $summary "obstructions on [lsort -unique $blocked]"
close $summary
puts "readback: [string trim [read [open $out/readback_$corner.txt]]]"

# Time the top's ports through the model
read_sdc flow/handoff_compare.sdc
report_checks -path_delay min_max -group_path_count 400 -format end -from [all_inputs] > $out/readback_$corner.rpt
report_checks -path_delay min_max -group_path_count 400 -format end -to [all_outputs] >> $out/readback_$corner.rpt
write_port_timing $out/model_$corner.ports.txt
