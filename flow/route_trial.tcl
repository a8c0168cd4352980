# Global route trial of the placed layout

source flow/setup.tcl
read_stage $::env(IN)/$::env(DESIGN).odb constraints/$::env(DESIGN)_func_full.sdc
set block [ord::get_db_block]
set period [get_property [get_clocks clk_pix] period]

# Report the worst setup slack and the failing endpoints by kind of path
# A kind is the start and end cell with bit indices left out.
proc report_setup {label} {
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set kinds [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set kind "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    regsub -all {\\?\[[0-9]+\\?\]} $kind {[*]} kind
    regsub -all {\$_\w+} $kind {} kind
    dict lappend kinds $kind [get_property $path slack]
  }
  puts [format "trial %s: worst setup slack %.3f ns (%.1f%% of the period), total %.2f ns, %d kinds of failing paths" \
    $label $worst [expr {100.0 * $worst / $::period}] $total [dict size $kinds]]
  set rows [lmap {kind slacks} $kinds { list [tcl::mathfunc::min {*}$slacks] [llength $slacks] $kind }]
  foreach row [lrange [lsort -real -index 0 $rows] 0 11] {
    puts [format "trial %s:   %7.3f ns, %4d endpoints, %s" $label {*}$row]
  }
}

# Report a path term by term: each cell arc or wire with its delay
proc path_terms {path} {
  set terms {}
  set previous ""
  set points [lmap point [get_property $path points] { list [get_property $point arrival] $point }]
  foreach point [lmap pair [lsort -real -index 0 $points] { lindex $pair 1 }] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set same [expr {[get_full_name [get_cells -of_objects $previous_pin]] eq [get_full_name [get_cells -of_objects $pin]]}]
      lappend terms [list [expr {$same ? "cell" : "wire"}] [get_full_name $pin] [expr {$arrival - $previous_arrival}]]
    }
    set previous [list $pin $arrival]
  }
  return $terms
}

# Report where each unit's named cells stand: their middle and the box that holds nine tenths of them
set dbu [$block getDbUnitsPerMicron]
foreach unit {u_window u_lane0 u_lane1 u_formatter u_frame_timer u_class_tagger u_cfg_regs u_mbist} {
  set xs {}
  set ys {}
  foreach inst [find_insts $unit "$unit\\."] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $xs]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int($count * 0.05)}]
  set high [expr {int($count * 0.95)}]
  puts [format "trial place %-14s %5d cells, middle (%.0f, %.0f), nine tenths within x %.0f to %.0f, y %.0f to %.0f" $unit $count \
    [expr {[::tcl::mathop::+ {*}$xs] / $count}] [expr {[::tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

# Time the placement with estimated wires, before and after setup repair
estimate_parasitics -placement
report_setup placed
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
report_setup repaired

# Report each line memory's worst read path term by term
# Clocks are ideal before the tree, so the memory and its read register are both clocked at 0, and the
# access is the arrival at A_DOUT, derated as the constraints set. Any cell between pin and register
# would show as a term of its own.
foreach memory [find_memories line] {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins [$memory getName]/A_DOUT*] -group_path_count 1] 0]
  set points [lsort -real -index 0 [lmap point [get_property $path points] {
    list [get_property $point arrival] [get_full_name [get_property $point pin]]
  }]]
  if {[llength $points] != 2 || ![string match */A_DOUT* [lindex $points 0 1]]} {
    error "the read path of [$memory getName] runs through [llength $points] pins, not from A_DOUT straight into its register"
  }
  set access [lindex $points 0 0]
  set wire [expr {[lindex $points 1 0] - $access}]
  set setup [expr {$period - 0.25 - [get_property $path required]}]
  puts [format "trial read path %s: clock 0.000 ns (ideal), access %.3f ns, wire %.3f ns, setup %.3f ns, slack %.3f ns, to %s" \
    [$memory getName] $access $wire $setup [get_property $path slack] [lindex $points 1 1]]
}

# Report the window's worst paths into each lane's first stage, with their depth
foreach lane {lane0 lane1} {
  set paths [find_timing_paths -path_delay max -from [get_cells [core_name u_window.*]] \
    -to [get_cells [core_name u_$lane.*]] -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} { error "no path from the window into $lane" }
  set failing 0
  foreach path $paths { if {[get_property $path slack] < 0} { incr failing } }
  set path [lindex $paths 0]
  set terms [path_terms $path]
  set wire 0.0
  set cells 0
  foreach term $terms {
    lassign $term kind pin delay
    if {$kind eq "wire"} { set wire [expr {$wire + $delay}] } else { incr cells }
  }
  puts [format "trial window to %s: worst %.3f ns from %s to %s, %d cell arcs, %.3f ns of wire; %d of the worst %d endpoints fail" \
    $lane [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $cells $wire $failing [llength $paths]]
}

# Route globally with the routers' resources and report the overflow
set_route_resources
set overflow [route_globally $::env(OUT)/congestion.rpt $::env(OUT)/$::env(DESIGN).guide]
write_gcell_headroom $::env(OUT)/headroom.txt
estimate_parasitics -global_routing
puts [format "trial global route: %d gcells short of tracks, worst setup slack %.3f ns on the global routes" \
  $overflow [sta::worst_slack -max]]
write_def $::env(OUT)/$::env(DESIGN).def
