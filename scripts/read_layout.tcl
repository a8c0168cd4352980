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

# Read the metal change's table of taken spare cells, where ECO_TABLE names one
source [file join $project_root scripts eco_table.tcl]
set eco_taken [eco_table_read]

# Read the technology, the cells, the macros and the stage's DEF
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
require_file $def_file "layout"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $def_file
puts "layout: $def_file"

# Read the cells and memories at one corner
proc read_libraries {corner} {
  read_liberty $::platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib
  read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib
  puts "libraries: $corner"
}

# Count the drivers that a SPEF leaves without parasitics, less the open outputs of the spare and revision cells
# Extraction leaves out nets that reach no load. The spare cells' outputs and the unused cell of each
# revision pair drive such nets by design and have nothing to time, so they are counted apart; each one is
# checked to drive nothing. A spare that the change's table takes is a functional cell and is not counted
# apart. Returns the other drivers without parasitics and the open outputs.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    error "parasitic annotation report not understood: [string range $annotation 0 200]"
  }
  set block [ord::get_db_block]
  set open 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s*$} [string map {\\ {}} $line] -> name pin]} continue
    if {(![string match spare_* $name] || [dict exists $::eco_taken $name]) && ![string match u_cfg_regs.u_revision.* $name]} continue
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
