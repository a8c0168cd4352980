# Layout reading for the own checks

# Stop on a missing input, since a check that can't run fails
proc require_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$what $path is missing or empty"
  }
}

# Name a path for a generated file, as scripts/project_path.py does
# A path under the project's root is named from the root, also where a link at the root such as build
# reaches it, and a kit file from its folder's variable. Any other path is named by its last two parts
# after '...', so that no machine path is written.
set project_root [file dirname [file dirname [file normalize [info script]]]]
proc project_path {path} {
  set full [file normalize $path]
  set places [list $::project_root ""]
  foreach link [lsort [glob -nocomplain -types l -directory $::project_root *]] {
    lappend places [file normalize [file join $::project_root [file readlink $link]]] [file tail $link]
  }
  foreach variable {PLATFORM_DIR SRAM_DIR PDK_ROOT} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend places [file normalize $::env($variable)] "\$$variable"
    }
  }
  foreach {place name} $places {
    if {$full eq $place} { return [expr {$name eq "" ? "." : $name}] }
    if {[string first "$place/" $full] == 0} {
      set rest [string range $full [expr {[string length $place] + 1}] end]
      return [expr {$name eq "" ? $rest : "$name/$rest"}]
    }
  }
  set parts [file split $full]
  set count [expr {[llength $parts] > 4 ? 2 : 1}]
  return ".../[join [lrange $parts end-[expr {$count - 1}] end] /]"
}

# Take the level, its memories and the core's instance path from its settings
# CORE_PATH is empty where the engine is the top, and ends in a dot where a top holds it.
foreach variable {DESIGN LINE_MACRO MAP_MACRO CORE_PATH} {
  if {![info exists ::env($variable)]} { error "$variable is not set; make gives it from the level's settings" }
}
set design $::env(DESIGN)
set line_macro $::env(LINE_MACRO)
set map_macro $::env(MAP_MACRO)
set core_path $::env(CORE_PATH)
if {$line_macro eq "" || $map_macro eq "" || ($core_path ne "" && [string index $core_path end] ne ".")} {
  error "level $design: line memory '$line_macro', map memory '$map_macro' or core path '$core_path' is not usable"
}
puts "level: $design, line memory $line_macro, map memory $map_macro, core path '$core_path'"

# Read the technology, the cells, the macros and the stage's DEF
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
require_file $def_file "layout"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$line_macro.lef
read_lef $::env(SRAM_DIR)/lef/$map_macro.lef
read_def $def_file
puts "layout: $def_file"

# Read the cells and memories at one corner
proc read_libraries {corner} {
  read_liberty $::platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty $::env(SRAM_DIR)/lib/${::line_macro}_$corner.lib
  read_liberty $::env(SRAM_DIR)/lib/${::map_macro}_$corner.lib
  puts "libraries: $corner"
}

# Constraints of one mode of the level
proc mode_constraints {mode} {
  set path constraints/${::design}_$mode.sdc
  require_file $path "constraints of mode $mode"
  return $path
}

# Find the level's memories by master, each with its index from the instance name
# The line memories are u_line0 to u_line7 and the map memories u_map0 and u_map1 under the core's path,
# whatever scopes stand between (a generate scope names the line memory's depth). Returns a dictionary of
# kind (lines, maps) to index to instance, and stops where a memory of the level has no index or one is
# found twice.
proc level_memories {} {
  set found {lines {} maps {}}
  set other {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] eq $::line_macro} {
      set kind lines
      set pattern u_line
    } elseif {[$master getName] eq $::map_macro} {
      set kind maps
      set pattern u_map
    } else {
      lappend other "$name ([$master getName])"
      continue
    }
    if {![string match "$::core_path*" $name] || ![regexp "\\m${pattern}(\\d+)\\M" $name -> index]} {
      error "memory $name ([$master getName]) is not named ${::core_path}...$pattern<index>..."
    }
    if {[dict exists $found $kind $index]} { error "two memories named $pattern$index: $name and [[dict get $found $kind $index] getName]" }
    dict set found $kind $index $inst
  }
  puts "memories: [dict size [dict get $found lines]] line memories ($::line_macro), [dict size [dict get $found maps]] map\
    memories ($::map_macro), [llength $other] other macros[expr {[llength $other] ? ": [join $other {, }]" : ""}]"
  if {![dict size [dict get $found lines]] || ![dict size [dict get $found maps]]} {
    error "the layout holds no $::line_macro or no $::map_macro under '$::core_path'"
  }
  return $found
}

# Instance path of the revision cells
proc revision_path {} { return "${::core_path}u_cfg_regs.u_revision." }

# Count the drivers that a SPEF leaves without parasitics, less the open outputs of the spare and revision cells
# Extraction leaves out nets that reach no load. The spare cells' outputs and the unused cell of each
# revision pair drive such nets by design and have nothing to time, so they are counted apart; each one is
# checked to drive nothing. Returns the other drivers without parasitics and the open outputs.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    error "parasitic annotation report not understood: [string range $annotation 0 200]"
  }
  set block [ord::get_db_block]
  set open 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s*$} [string map {\\ {}} $line] -> name pin]} continue
    if {![string match spare_* $name] && ![string match "[revision_path]*" $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} { incr open }
  }
  return [list [expr {$missing - $open}] $open]
}

# Read extracted parasitics, or estimate them from the placement
# A SPEF older than the layout belongs to an earlier one, so it is set aside and the estimate is used.
proc read_parasitics {spef} {
  if {$spef ne "" && [file isfile $spef] && [file mtime $spef] >= [file mtime $::def_file]} {
    # Read the SPEF outside with_output_to_variable, which left every net unannotated, and count the
    # drivers it missed. A few tie nets carry no parasitics, so up to ten are allowed.
    read_spef $spef
    lassign [unannotated_drivers] missing open
    if {$missing > 10} {
      error "$spef leaves $missing drivers of the layout without parasitics"
    }
    puts "parasitics: extracted, from $spef, $missing drivers without parasitics, and $open open spare and revision outputs"
    return extracted
  }
  if {$spef ne "" && [file isfile $spef]} {
    puts "parasitics: $spef is older than the layout and is not used"
  }
  source $::platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement with the platform's layer RC (no extraction yet)"
  return estimated
}

# Report one finding and count it if it fails
set failures 0
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: ok    $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

# Print the first few offenders of a finding
proc expect_list {items} {
  foreach item [lrange $items 0 9] { puts "check:       $item" }
  if {[llength $items] > 10} { puts "check:       and [expr {[llength $items] - 10}] more" }
}

# Name of the RTL clock gate that a gate of the layout stands for
# The clock stage copies each pixel clock gate once for every register group of its sinks. The RTL
# instance serves one group and keeps its name; each copy is named after it, <gate>_clone<k>.
proc rtl_gate {name} {
  regsub {_clone[1-9][0-9]*$} $name {}
}

# Kinds of cell on a clock or enable path, by master
# Buffers and delay cells pass a signal on, inverters invert it, and the kit's clock gates gate a clock.
# Flops are the kit's scan and plain flip-flops.
proc cell_kind {master} {
  switch -regexp -- $master {
    {^sg13g2_(buf|dlygate)} { return buffer }
    {^sg13g2_inv_} { return inverter }
    {^sg13g2_s?lgcp_} { return gate }
    {^sg13g2_s?df} { return flop }
  }
  return other
}

# Single driver of a net: an output pin of a cell, an input port, or nothing where it has none or several
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
  }
  if {[llength $drivers] != 1} { return "" }
  lindex $drivers 0
}

# Name of a driver as a report gives it: cell/pin, or port name
proc driver_name {driver} {
  if {$driver eq ""} { return "no single driver" }
  if {[string match *dbBTerm* $driver]} { return "port [$driver getName]" }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Follow a net back through buffers, delay cells and inverters to its first other driver
# Returns the driver (or nothing where a net on the way has no single driver) and the number of inverters
# passed.
proc trace_source {net} {
  set inversions 0
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return [list $driver $inversions] }
    set inst [$driver getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind ni {buffer inverter}} { return [list $driver $inversions] }
    if {$kind eq "inverter"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  error "net [$net getName] is not traced back within 200 buffers"
}
