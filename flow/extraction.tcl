# Extraction of the routed layout

# Time the routed layout from its extraction at each corner
# Extract the routed DEF in a session of its own with the kit's rules, as sign-off does, because the layout
# tool's own extraction gives the wires about 40% less delay and the fast corner's hold about 20 ps more
# slack. Scale the capacitance unit of a copy for each corner, 12% up at the slow corner and 12% down at the
# fast one, as sign-off does.
set capacitance_scale {slow 1.12 fast 0.88}
proc time_extracted {spef when} {
  set ::env(DEF) [file rootname $spef]_extracted.def
  set ::env(SPEF) $spef
  write_def $::env(DEF)
  exec {*}$::env(EXTRACT) >& [file rootname $spef]_extract.log
  set in [open $spef]
  set text [read $in]
  close $in
  foreach corner $::env(CORNERS) {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    if {$scaled eq $text} {
      error "$spef has no capacitance unit of 1 PF to scale"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set out [open $corner_spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $corner_spef
    puts [format "eco: %s, %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
      $when $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
