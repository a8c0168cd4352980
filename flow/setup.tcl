# Libraries and corners

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set line_macro $::env(LINE_MACRO)
set map_macro $::env(MAP_MACRO)

# Read the technology, the cells and the level's macros
# Both memories' views come from the kit's SRAM library, as sign-off reads them. The flow platform's copy of
# the 512x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no read register meets, so repair
# buffered the read bus for nothing; the kit's own view gives 0.064 pF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$line_macro.lef
read_lef $sram/lef/$map_macro.lef

# Read the corners that the stage times, slow first; the typical one serves reports of clock slew
set library_corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
  typical {stdcell typ_1p20V_25C sram typ_1p20V_25C}
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set names [dict get $library_corners $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
  read_liberty -corner $corner $sram/lib/${line_macro}_[dict get $names sram].lib
  read_liberty -corner $corner $sram/lib/${map_macro}_[dict get $names sram].lib
}

# Name an object of the engine by its path inside the engine
# The derivative's top holds the engine as an instance, and flat synthesis keeps that instance's path
# (CORE_PATH) as a prefix of every name; in rana_dms the prefix is empty.
proc core_name {name} {
  return "$::env(CORE_PATH)$name"
}

# Find instances whose names, less the core's path, match a pattern, and log how many
# A query that finds nothing stops the stage, because a renamed unit would otherwise go unplaced or
# unchecked without a word.
proc find_insts {what pattern} {
  set prefix [string map {. \\.} $::env(CORE_PATH)]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$prefix$pattern" [$inst getName]]} { lappend found $inst }
  }
  puts "query: [llength $found] instances of $what"
  if {[llength $found] == 0} {
    error "no instance of $what matches $::env(CORE_PATH)$pattern"
  }
  return $found
}

# Find the line and map memories by master and index, and stop unless all ten are there
proc find_memories {kind} {
  set master [expr {$kind eq "line" ? $::env(LINE_MACRO) : $::env(MAP_MACRO)}]
  set count [expr {$kind eq "line" ? 8 : 2}]
  set unit [expr {$kind eq "line" ? {u_line_store\.(?:g_\w+\.)?u_line} : {u_map_store\.u_map}}]
  set found {}
  foreach inst [find_insts "$kind memories" [string cat $unit {(\d)\.u_macro$}]] {
    if {[[$inst getMaster] getName] ne $master} {
      error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    regexp {(\d)\.u_macro$} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count $kind memories, found [llength $found]"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Keep out cells that the flow must not choose
# Clock gates serve only where the RTL places them, and the platform bars the keeper and the larger
# flop with both outputs.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Read the stage's database and a mode's constraints
# A constraint that matches nothing stops the stage, since the timing that it was written for is lost.
proc read_stage {db_file sdc_file} {
  read_db $db_file
  read_constraints $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_constraints {sdc_file} {
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages unmatched]} {
    error "$sdc_file names an object that the design lacks: $unmatched"
  }
}

# Stop on any endpoint or clock that the constraints leave untimed
proc check_constraints {} {
  with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints leave parts of the design untimed"
  }
  puts "constraints: every endpoint is timed"
}

# Give the router its layers and keep part of each for pin access
# Metal2 and Metal3 carry most pin escapes and the rails' via stacks, so they give up more of their
# tracks than the upper layers. Placement and the clock tree read these.
proc set_routing_resources {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Give the routers back part of the reserves that placement kept
# Placement spreads cells against the reserves above. The global route and the detailed route then get
# more of Metal3 to Metal5, where the logic band's cells leave room, and keep the larger share of Metal2 for
# pin access. With the placement reserves the global route overflowed by 52 tracks at the channel mouths
# and beside the TopMetal1 straps, although every one of those edges still had free tracks.
proc set_route_resources {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 $::env(ROUTE_METAL3_RESERVE)
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.05
}

# Route globally in the router's own net order, and count the gcell edges left short of tracks
# The router keeps them as markers in the database and in the report, and its gcell grid holds the usage
# and capacity of every gcell on every layer. Both are counted and the larger count is returned, so a
# route is clean only when both are zero. The net order stays the router's own: another order only moves
# a shortage of a track or two to other gcells, and the floorplan and grid leave that headroom instead.
proc route_globally {report guides} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete -force $report
  global_route -allow_congestion -congestion_report_file $report -guide_file $guides
  if {![file exists $report]} {
    close [open $report w]
  }
  set markers [$block findMarkerCategory "Global route"]
  set marked [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  set short [gcells_short_of_tracks]
  puts "global route: $marked gcell edges marked short of tracks, $short gcells over capacity in the grid"
  return [expr {max($marked, $short)}]
}

# Count the gcells whose usage exceeds their capacity on any routing layer
proc gcells_short_of_tracks {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "the router left no gcell grid, so its overflow cannot be counted"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set short 0
  foreach layer [routing_layers] {
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} {
          incr short
        }
      }
    }
  }
  return $short
}

# List the signal routing layers, lowest first
proc routing_layers {} {
  set layers {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
    if {$inside} { lappend layers $layer }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
  }
  if {[llength $layers] == 0 || [[lindex $layers end] getName] ne $::env(MAX_ROUTING_LAYER)} {
    error "no routing layers from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  return $layers
}

# Write the free tracks of every gcell, for the headroom report
# One line gives the gcell grid's lower edges in x and in y, in database units, and then one line for each
# routing layer and gcell column: the capacity less the usage (reserve, blockages and wires) of each gcell
# from south to north.
proc write_gcell_headroom {file_name} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set out [open $file_name w]
  puts $out "grid [llength $xs] [llength $ys] x $xs y $ys"
  foreach layer [routing_layers] {
    for {set x 0} {$x < [llength $xs]} {incr x} {
      set free {}
      for {set y 0} {$y < [llength $ys]} {incr y} {
        lappend free [expr {int([$grid getCapacity $layer $x $y] - [$grid getUsage $layer $x $y])}]
      }
      puts $out "[$layer getName] $x $free"
    }
  }
  close $out
}

# Count the spare groups and the revision cells, and stop where a stage dropped, resized or cut one
# Every group must hold its planned cells under their names, each data, scan and reset input on the group's
# tie net, and each spare flop's clock pin on a net. The revision cells must keep their masters and places.
source flow/spare_plan.tcl
proc check_spares {stage} {
  set block [ord::get_db_block]
  set groups {}
  set cell_names [dict keys [spare_group_cells]]
  set pattern "^(spare_(?:pix|cfg)_\\w+)_([join $cell_names |])\$"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $pattern $name -> group cell]} { error "$stage: spare cell $name is not of the plan" }
    dict set groups $group $cell $inst
  }
  if {[dict size $groups] != [spare_group_count]} {
    error "$stage: [dict size $groups] spare groups, not [spare_group_count]"
  }
  set cells 0
  set flops 0
  dict for {group members} $groups {
    set tie_net [$block findNet ${group}_tie_lo]
    foreach {cell master} [spare_group_cells] {
      if {![dict exists $members $cell]} { error "$stage: $group has lost its $cell" }
      set inst [dict get $members $cell]
      if {[[$inst getMaster] getName] ne $master} {
        error "$stage: [$inst getName] is [[$inst getMaster] getName], not $master"
      }
      foreach pin [concat [spare_tied_pins $master] [expr {$master eq "sg13g2_tielo" ? "L_LO" : ""}]] {
        set net [[$inst findITerm $pin] getNet]
        if {$tie_net eq "NULL" || $net eq "NULL" || [$net getId] != [$tie_net getId]} {
          error "$stage: [$inst getName]/$pin is not on ${group}_tie_lo"
        }
      }
      if {$master eq "sg13g2_sdfrbpq_1"} {
        if {[[$inst findITerm CLK] getNet] eq "NULL"} { error "$stage: [$inst getName] has no clock" }
        incr flops
      }
      incr cells
    }
  }
  set revision 0
  foreach {name master} [revision_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "$stage: revision cell $name is missing" }
    if {$stage ne "synthesis" && [$inst getPlacementStatus] ne "FIRM"} { error "$stage: revision cell $name is not held" }
    incr revision
  }
  puts "spares: $stage holds [dict size $groups] groups, $cells cells with $flops flops, and $revision revision cells"
}
