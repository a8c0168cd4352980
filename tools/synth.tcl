# Synthesis of the engine

# Take the output folder, the top module and the RTL files in design.json's order
set out [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# Read libraries, slow corner first for its units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/$::env(LINE_MACRO)_slow_1p08V_125C.lib
read_liberty $sram/lib/$::env(MAP_MACRO)_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Keep out cells the layout adds or swaps in itself
# Scan flops are swapped in after the floorplan. Clock gates come only from the RTL's wrappers, so the
# inferred-gate cell and the keeper stay out, as does the flop that the platform bars.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# Keep every register of the RTL under its own name
# Constant and duplicate registers stay too, so the netlist pairs one to one with the RTL in equivalence and
# in sign-off's register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# Read the design and its functional constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/${top}_func_full.sdc

# Keep the revision cells of ID's revision byte, with the nets that they drive
# Left alone, synthesis folds the constant into the register read multiplexer and drops the tie cells, so
# the revision could not be changed in metal alone.
set_dont_touch [get_cells $::env(CORE_PATH)u_cfg_regs.u_revision]

# Synthesize with stages kept for the equivalence check
synthesize -stages $out/stages
write_netlist $out/$top.v

# Report cells, area and estimated slack
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells with and without buffers
# Buffers and tie cells are left to the layout's repair, so the figure without them is the size of the logic.
set counts {cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0}
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+((?:sg13g2|RM)_\S+)$} $line -> count cell]} continue
  dict incr counts cells $count
  switch -glob $cell {
    sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
    sg13g2_tie* { dict incr counts ties $count }
    sg13g2_*df* { dict incr counts registers $count }
    sg13g2_slgcp* { dict incr counts clock_gates $count }
    RM_IHPSG13_* { dict incr counts macros $count }
  }
}
close $usage
dict set counts without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/counts.txt w]
dict for {name count} $counts {
  puts $summary "$name $count"
  puts "synthesis: $name $count"
}
close $summary
