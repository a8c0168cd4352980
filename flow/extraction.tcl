# Extraction of the routed layout

# Time the routed layout from its extraction at each corner
# The extraction gives nominal capacitance. Sign-off times the slow corner with 12% more and the fast corner
# with 12% less, so each corner reads a copy of the SPEF whose capacitance unit is scaled by that much.
# Timed at nominal, the fast corner's hold read up to 52 ps better here than at sign-off.
set capacitance_scale {slow 1.12 fast 0.88}
proc time_extracted {rules spef when} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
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
