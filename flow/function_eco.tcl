# Functional ECO on the routed base layout

source flow/setup.tcl
set ::clock_tree_built 1
set design $::env(DESIGN)
read_stage $::env(IN)/$design.odb $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_route_resources

set block [ord::get_db_block]
set db [ord::get_db]

# Take out the fill and open the routes to edits
remove_fillers
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental

# Note every cell's placement status, so that only the patch's cells move when legalized
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "function ECO: the layout has no cell $name" }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "function ECO: [$inst getName] has no pin $pin" }
  return $iterm
}

# Find the net that a patch line names as a source
# An input port's own net holds only its port buffer, so the port's loads hang on the buffer's output. A
# source that is a buffer of the synthesized netlist comes with the drivers back along its chain, and the
# first that the layout still holds is taken, since repair takes such buffers out.
proc source_net {words} {
  set block [ord::get_db_block]
  while {[llength $words]} {
    set kind [lindex $words 0]
    switch $kind {
      new {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} { error "function ECO: no added net [lindex $words 1]" }
        return $net
      }
      port {
        set bterm [$block findBTerm [lindex $words 1]]
        if {$bterm eq "NULL"} { error "function ECO: no port [lindex $words 1]" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
          set buffer [[lindex $loads 0] getInst]
          if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
              if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
          }
        }
        return $net
      }
      pin {
        lassign $words - cell pin
        set words [lrange $words 3 end]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
          if {[llength $words]} continue
          error "function ECO: the layout has no cell $cell"
        }
        set net [[find_pin $inst $pin] getNet]
        if {$net eq "NULL"} { error "function ECO: $cell/$pin drives no net" }
        return $net
      }
      default { error "function ECO: source of unknown kind $kind" }
    }
  }
}

# Write a name as the database holds names read from the netlist, with its brackets escaped
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Apply the patch
set touched {}
set added {}
set removed_at {}
set near_cells {}
set counts {rename 0 rename_net 0 remove 0 absent 0 add 0 drive 0 connect 0 move 0 near 0}
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set words [split [string trim $line]]
  if {![llength $words]} continue
  set command [lindex $words 0]
  switch $command {
    rename {
      lassign $words - old new
      set inst [find_cell $old]
      set status [dict get $statuses [$inst getName]]
      dict unset statuses [$inst getName]
      if {![$inst rename [odb_name $new]]} { error "function ECO: $old can't be renamed $new" }
      dict set statuses [$inst getName] $status
    }
    rename_net {
      lassign $words - old new
      set net [$block findNet $old]
      if {$net eq "NULL"} { error "function ECO: no net $old" }
      if {![$net rename [odb_name $new]]} { error "function ECO: net $old can't be renamed $new" }
    }
    remove {
      lassign $words - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { error "function ECO: the layout has no cell $name" }
        dict incr counts absent
        continue
      }
      set actual [[$inst getMaster] getName]
      if {[regsub {_[0-9]+$} $actual ""] ne [regsub {_[0-9]+$} $master ""]} {
        error "function ECO: $name is $actual in the layout, not a kind of $master"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
      dict set removed_at $name [$inst getLocation]
      odb::dbInst_destroy $inst
    }
    near {
      dict set near_cells [lindex $words 1] [lrange $words 2 end]
    }
    add {
      lassign $words - name master
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} { error "function ECO: no cell $master" }
      lappend added [odb::dbInst_create $block $cell $name]
    }
    drive {
      lassign $words - name pin net_name
      set net [odb::dbNet_create $block $net_name]
      [find_pin [find_cell $name] $pin] connect $net
      dict set touched $net_name 1
    }
    connect {
      lassign $words - name pin
      set net [source_net [lrange $words 3 end]]
      [find_pin [find_cell $name] $pin] connect $net
      dict set touched [$net getName] 1
    }
    move {
      lassign $words - name pin
      set iterm [find_pin [find_cell $name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set net [source_net [lrange $words 3 end]]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    default { error "function ECO: unknown patch line: $line" }
  }
  dict incr counts $command
}
close $patch
puts "function ECO: patch applied: $counts"

# Remove the buffers and inverters that the patch left without a load, and the nets left empty
# Spare cells drive nothing by design, and the clock tree is not touched.
set swept 0
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  set loads [expr {$loads + [llength [$net getBTerms]]}]
  if {$loads > 0} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
    if {[$net getSigType] eq "CLOCK"} { error "function ECO: clock net $name lost its loads" }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} { lappend queue [$input getName] }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "function ECO: $swept buffers and inverters without a load removed"

# Check that every touched net has one driver, and a load unless it is a spare's
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
  incr drivers [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]} }]]
  if {$drivers != 1} { error "function ECO: net $name has $drivers drivers" }
}

# Place each added cell among the removed cells that fed the same inputs, or else at the middle of the cells
# that it connects, then legalize the added cells alone
# Placed at the middle of its connections, the map read data's new multiplexers pulled their nets beside the
# clock trunk's west leg on Metal4 for up to 220 um each, which added 6 fF to the trunk once extracted. The
# base's own cells of those inputs stood where its route kept their wires off the trunk.
proc connected_middle {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set placed $statuses
foreach inst $added { dict unset placed [$inst getName] }
set waiting {}
set near_placed 0
foreach inst $added {
  set xs {}
  set ys {}
  if {[dict exists $near_cells [$inst getName]]} {
    foreach name [dict get $near_cells [$inst getName]] {
      if {![dict exists $removed_at $name]} continue
      lassign [dict get $removed_at $name] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { lappend waiting $inst; continue }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] PLACED
  incr near_placed
}
puts "function ECO: $near_placed added cells placed among the removed cells of their inputs, [llength $waiting] by their connections"
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
  set still {}
  foreach inst $waiting {
    set point [connected_middle $inst $placed]
    if {$point eq ""} { lappend still $inst; continue }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] PLACED
  }
  set waiting $still
}
if {[llength $waiting]} { error "function ECO: [llength $waiting] added cells connect no placed cell" }
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}
check_placement -verbose
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}

# Route the touched nets again
set routed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr routed
}
puts "function ECO: [llength $added] cells added, $routed nets routed again"

global_route -end_incremental
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "the updated global routes overflow at [$markers getMarkerCount] places"
}
detailed_route -output_drc $::env(OUT)/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "function ECO: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_spares "function ECO"
write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v
