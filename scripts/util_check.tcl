# Utilization of the layout

source scripts/read_layout.tcl

# Take the level's bounds
foreach variable {OWN_UTILIZATION_MIN OWN_UTILIZATION_MAX} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    error "$variable gives no utilization bound; the level's settings give it"
  }
}
set utilization_min $::env(OWN_UTILIZATION_MIN)
set utilization_max $::env(OWN_UTILIZATION_MAX)
set aspect_min 1.2
set aspect_max 1.5
set memories [level_memories]

# Add up cells and macros, leaving out fill and decap
# The kit's fill and decap cells are both of class CORE SPACER. Names are matched too, so that a spacer
# of another class still stays out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {_(fill|decap)_} [$master getName]]} {
    incr skipped
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Divide by the core area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
expect {$core_area > 0 && $cell_count > 0} "core of [format %.0f $core_area] um2 holds $cell_count cells"
set level_count [expr {[dict size [dict get $memories lines]] + [dict size [dict get $memories maps]]}]
expect {$macro_count == 10 && $level_count == 10} "$macro_count memories, $level_count of them the level's $line_macro and $map_macro, 10 planned"
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, memories %.0f um2, core %.0f um2, %d fill and decap cells left out" \
  $cell_area $macro_area $core_area $skipped]
expect {$utilization >= $utilization_min && $utilization <= $utilization_max} \
  [format "utilization %.2f%%, planned 53%%, within %.1f%% to %.1f%%" $utilization $utilization_min $utilization_max]

# Hold the die's aspect, the longer side over the shorter
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width > 0 && $die_height > 0 ? max($die_width, $die_height) / min($die_width, $die_height) : 0.0}]
expect {$aspect >= $aspect_min && $aspect <= $aspect_max} \
  [format "die %.2f by %.2f um, aspect %.3f, within %.1f to %.1f" $die_width $die_height $aspect $aspect_min $aspect_max]

set summary [open $::env(OUT)/util.txt w]
puts $summary [format "utilization %.2f cells_um2 %.0f macros_um2 %.0f core_um2 %.0f die_aspect %.3f" $utilization $cell_area $macro_area $core_area $aspect]
close $summary

puts "utilization check: $failures failures"
exit [expr {$failures > 0}]
