# Memory power at one corner

source scripts/read_layout.tcl

# Derive the memories' views from the kit's Liberty at the corner
# The kit gives the read data a rising_edge arc from A_CLK with no register model behind it, and the
# timer then drops the simulated activity of the 576 data outputs, whose switching power reads as zero.
# The copy in the output folder turns that one arc combinational, as the sign-off run's power views do,
# and changes nothing else.
set corner $::env(CORNER)
set memory_corner $::env(MEMORY_CORNER)
set memory_libraries {}
foreach macro [list $line_macro $map_macro] {
  set kit_liberty $::env(SRAM_DIR)/lib/${macro}_$memory_corner.lib
  require_file $kit_liberty "memory Liberty"
  set stream [open $kit_liberty]
  set text [read $stream]
  close $stream
  set arcs [regexp -all -inline -indices {timing_type\s*:\s*rising_edge\s*;} $text]
  set data_bus [string first "bus(A_DOUT)" $text]
  if {[llength $arcs] != 1 || $data_bus < 0 || [lindex $arcs 0 0] < $data_bus} {
    error "$kit_liberty: expected one rising_edge arc, on the A_DOUT bus"
  }
  regsub {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
  set view $::env(OUT)/${macro}_$memory_corner.lib
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
  lappend memory_libraries $view
  puts "memory view: $view from $kit_liberty, A_DOUT arc combinational"
}

# Read the cells and the memory views
require_file $platform/lib/sg13g2_stdcell_$corner.lib "cell Liberty"
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach liberty $memory_libraries {
  read_liberty $liberty
}
puts "libraries: cells $corner, memories $memory_corner"

# Read the corner's parasitics and the sign-off run's port loads and drivers
require_file $::env(CHECK_SPEF) "parasitics of the corner"
set parasitics [read_parasitics $::env(CHECK_SPEF)]
if {$parasitics ne "extracted"} {
  error "$::env(CHECK_SPEF) was not read"
}
require_file $::env(PORTS_SDC) "port loads of the power run"
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# Annotate the full-load activity of every pin
# The sign-off run's file keeps its values in a namespace of its own, which must exist first.
require_file $::env(ACTIVITY) "full-load activity"
namespace eval ::so {}
source $::env(ACTIVITY)
puts "activity: $::env(ACTIVITY)"

# Sum the memories' power
# The level's memories are found by their masters under the core's path, which logs the count of each kind
# and stops on none.
set found [level_memories]
set memories 0
set unannotated 0
set totals {}
set counts {}
set table [open $::env(OUT)/memory_power_$corner.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach macro [concat [dict values [dict get $found lines]] [dict values [dict get $found maps]]] {
  set inst [get_cells [$macro getName]]
  if {[llength $inst] != 1} {
    error "the timer finds [llength $inst] cells named [$macro getName]"
  }
  incr memories
  set master [[$macro getMaster] getName]
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [concat [list [$macro getName] $master] $values] \t]
  if {![dict exists $totals $master]} {
    dict set totals $master {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  }
  foreach key {internal switching leakage total} value $values {
    dict set totals $master $key [expr {[dict get $totals $master $key] + $value}]
  }
  dict incr counts $master
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
  }
}
close $table

# Report and record each memory type's power
set summary [open $::env(OUT)/memory_power_$corner.txt w]
puts $summary "corner $corner memory_corner $memory_corner parasitics $parasitics spef [project_path $::env(CHECK_SPEF)]"
dict for {master power} $totals {
  set milliwatts [lmap key {internal switching leakage total} { expr {1e3 * [dict get $power $key]} }]
  puts [format "memory power: %s %d x %s, internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
    $memory_corner [dict get $counts $master] $master {*}$milliwatts]
  puts $summary [format "memory %s count %d internal_mw %.6f switching_mw %.6f leakage_mw %.6f total_mw %.6f" \
    $master [dict get $counts $master] {*}$milliwatts]
}
close $summary
expect {$memories == 10} "$memories memories, 10 planned"
expect {$unannotated == 0} "$unannotated memory pins without the run's activity"
exit [expr {$failures > 0}]
