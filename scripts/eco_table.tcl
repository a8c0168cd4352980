# Table of taken spare cells

# A metal change names each spare cell that it takes in a table with the columns function, cell, group,
# kind and clock (eco/spare_use.csv for release 1.5). The own checks read it from ECO_TABLE; without it
# they judge every spare cell as unused.

# Net that each clock keyword of a taken flop stands for
# ungated is a clk_cfg net that no clock gate drives, and irq_enable the IRQ_ENABLE register's gated net.
proc eco_clock_gate {keyword} {
  return [dict get {ungated "" irq_enable u_cfg_regs.u_irq_enable_gate.u_gate} $keyword]
}

# Chain that the taken flops join, the one clocked by clk_cfg
proc eco_chain {} { return 7 }

# Read the table that ECO_TABLE names, or nothing where it is empty
# Returns a dictionary from each taken cell's name to its function, group, kind and clock. A table that
# can't be read, or that breaks its own rules, stops the check. The table is read once a session.
proc eco_table_read {} {
  if {[info exists ::eco_table_cache]} { return $::eco_table_cache }
  if {![info exists ::env(ECO_TABLE)] || $::env(ECO_TABLE) eq ""} { return [set ::eco_table_cache {}] }
  set path $::env(ECO_TABLE)
  if {![file isfile $path]} { error "ECO_TABLE $path is missing" }
  package require csv
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file

  # Check the heading, then each row
  set heading {function cell group kind clock what}
  if {[csv::split [string trimright [lindex $lines 0] \r]] ne $heading} {
    error "$path: the heading is not [join $heading ,]"
  }
  set table {}
  set functions {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set line [string trimright $line \r]
    if {$line eq ""} continue
    set fields [csv::split $line]
    if {[llength $fields] != [llength $heading]} { error "$path line $number: [llength $fields] fields, not 6" }
    lassign $fields function cell group kind clock
    if {$function eq "" || [dict exists $functions $function]} { error "$path line $number: function '$function' empty or repeated" }
    if {[dict exists $table $cell]} { error "$path line $number: cell $cell taken twice" }
    if {![regexp {^spare_(.+)_[a-z0-9]+$} $cell -> name_group] || $name_group ne $group} {
      error "$path line $number: $cell is not a spare cell of group $group"
    }
    if {$kind eq "flop"} {
      if {$clock ni {ungated irq_enable}} { error "$path line $number: flop $cell has clock '$clock', not ungated or irq_enable" }
    } elseif {$kind eq "gate"} {
      if {$clock ne ""} { error "$path line $number: gate $cell has a clock" }
    } else {
      error "$path line $number: kind '$kind', not flop or gate"
    }
    dict set functions $function 1
    dict set table $cell [dict create function $function group $group kind $kind clock $clock]
  }
  if {![dict size $table]} { error "$path takes no cell" }
  set flops [llength [lsearch -all [lmap row [dict values $table] { dict get $row kind }] flop]]
  puts "eco table: $path takes [dict size $table] spare cells, $flops flops and [expr {[dict size $table] - $flops}] gates"
  return [set ::eco_table_cache $table]
}

# Taken cells of one kind, by name
proc eco_cells {table kind} {
  lsort [dict keys [dict filter $table script {cell row} { expr {[dict get $row kind] eq $kind} }]]
}
