# Libraries for the hand-off views

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set_thread_count $::env(THREADS)

# Name the corners as sign-off does
# The memories' fast view is characterized at -55 C, the cells' at -40 C.
set corner_libraries {
  slow_1p08V_125C {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ_1p20V_25C {stdcell typ_1p20V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

# Take the level's memories and the core's instance path from its settings
foreach variable {DESIGN LINE_MACRO MAP_MACRO CORE_PATH} {
  if {![info exists ::env($variable)]} { error "$variable is not set; make gives it from the level's settings" }
}
set memories [list $::env(LINE_MACRO) $::env(MAP_MACRO)]
puts "libraries: level $::env(DESIGN), memories [join $memories {, }], core path '$::env(CORE_PATH)'"

# Read the technology, the cells and the macros
proc read_layout_libraries {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach memory $::memories { read_lef $::sram/lef/$memory.lef }
}

# Read the cells' and macros' Liberty of each corner named, each as its own timing corner
proc read_timing_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $::corner_libraries $corner]} {
      error "no libraries for corner $corner"
    }
    set names [dict get $::corner_libraries $corner]
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
    foreach memory $::memories { read_liberty -corner $corner $::sram/lib/${memory}_[dict get $names sram].lib }
  }
}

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
    if {![string match spare_* $name] && ![string match "$::env(CORE_PATH)u_cfg_regs.u_revision.*" $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} { incr open }
  }
  return [list [expr {$missing - $open}] $open]
}

# Read a corner's SPEF and stop when it leaves drivers without parasitics
# A few tie nets carry no parasitics, so up to ten drivers may be left.
proc read_corner_parasitics {corner spef} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "SPEF $spef is missing or empty"
  }
  read_spef -corner $corner $spef
  lassign [unannotated_drivers] missing open
  if {$missing > 10} {
    error "$spef leaves $missing drivers without parasitics"
  }
  puts "parasitics: $corner from $spef, $missing drivers without parasitics, and $open open spare and revision outputs"
}

# Stop when a constraint file names an object that the design lacks
proc read_checked_sdc {sdc_file} {
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|Error|ERROR).*$} $messages unmatched]} {
    error "$sdc_file: $unmatched"
  }
}
