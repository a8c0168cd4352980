# Spare cells and revision cells

# Revision byte that the revision cells give, so that ID reads 0x444D5303
set spare_planned_revision 0x03

# Read the level's spare plan, which the flow places the groups from
source flow/spare_plan.tcl

# Groups by name: kind, clock domain and, in a channel, the channel's index
# The plan's fixed points name the groups in the logic (grid_*, or others of the level) and in the line
# memory channels (chan<index>_<height>); the four groups at the register block, two on each clock, stand
# at the middles of their units' flops and are named here. The total must be the plan's group count.
proc spare_planned_groups {} {
  set groups {}
  foreach point [spare_fixed_points [spare_floor [ord::get_db_block]]] {
    lassign $point site domain
    if {[regexp {^chan([0-9]+)_} $site -> channel]} {
      dict set groups spare_${domain}_$site [list channel $domain $channel]
    } else {
      dict set groups spare_${domain}_$site [list grid $domain]
    }
  }
  foreach {group domain} {spare_cfg_regs cfg spare_cfg_bridge cfg spare_pix_bridge pix spare_pix_bist pix} {
    dict set groups $group [list register $domain]
  }
  if {[dict size $groups] != [spare_group_count]} {
    error "spare plan: [dict size $groups] groups from its points and the register block, not its count of [spare_group_count]"
  }
  return $groups
}

# Cells of one group, by name within the group
proc spare_planned_cells {} { spare_group_cells }

# Cells of each kind over every group of the plan
proc spare_planned_totals {} {
  set totals {}
  foreach {cell master} [spare_planned_cells] { dict incr totals $master [spare_group_count] }
  return $totals
}

# Value under a key of a dictionary, or a default where the key is absent
proc spare_value {dictionary key {default 0}} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

# One row of the table of cells: a count under each column's heading
proc spare_row {columns counts} {
  join [lmap column $columns { format %*d [string length $column] [spare_value $counts sg13g2_$column] }]
}

# Print the first few offenders of a finding
proc spare_list {items} {
  foreach item [lrange $items 0 4] { puts "check:       $item" }
  if {[llength $items] > 5} { puts "check:       and [expr {[llength $items] - 5}] more" }
}

# Box of a cell in microns
proc spare_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Drivers of a net: output pins of cells and input ports
proc spare_drivers {net} {
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
  }
  return $drivers
}

# An output pin has a load when its net holds another pin or a port
proc spare_loaded {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}
}

# Input and output pins of a buffer, inverter or delay cell, or nothing for other cells
proc spare_repeater_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_} $master]} { return [list [$inst findITerm A] [$inst findITerm X]] }
  if {[regexp {^sg13g2_inv_} $master]} { return [list [$inst findITerm A] [$inst findITerm Y]] }
  return {}
}

# Follow a net back through buffers, inverters and delay cells to the first other driver
# Returns the driver, a cell's output pin or an input port, or nothing where the net has none or several.
proc spare_clock_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} { return "" }
    set drivers [spare_drivers $net]
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver]} { return $driver }
    set pins [spare_repeater_pins [$driver getInst]]
    if {![llength $pins]} { return $driver }
    set net [[lindex $pins 0] getNet]
  }
  return ""
}

# Follow a net back through repeaters and clock gates to its port, or nothing
proc spare_clock_port {net} {
  for {set step 0} {$step < 100} {incr step} {
    set root [spare_clock_root $net]
    if {$root eq ""} { return "" }
    if {[string match *dbBTerm* $root]} { return [$root getName] }
    set inst [$root getInst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

# Pins and ports that a net reaches, through buffers, inverters and delay cells
proc spare_reach {net} {
  set reached {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend reached $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pins [spare_repeater_pins [$iterm getInst]]
      if {[llength $pins]} {
        lappend nets [[lindex $pins 1] getNet]
      } else {
        lappend reached $iterm
      }
    }
  }
  return $reached
}

# Count the groups and their cells against the plan
# Returns the spare cells found, by group and by cell name, for the other sections.
proc spare_count {} {
  set block [ord::get_db_block]
  set planned [spare_planned_groups]
  set cells [spare_planned_cells]
  set found {}
  set unplanned {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_.+)_([a-z0-9]+)$} $name -> group cell] || ![dict exists $planned $group] ||
        ![dict exists $cells $cell]} {
      lappend unplanned "$name ([[$inst getMaster] getName])"
      continue
    }
    dict set found $group $cell $inst
  }

  # Tabulate the cells of each group by master
  set masters [dict keys [spare_planned_totals]]
  set columns [lmap master $masters { string range $master 7 end }]
  puts [format "spare: %-22s %-8s %-3s  %s" group kind clk [join $columns]]
  set totals {}
  set by_kind {}
  set off {}
  dict for {group plan} $planned {
    lassign $plan kind domain
    set members [spare_value $found $group {}]
    set counts {}
    set faults {}
    dict for {cell master} $cells {
      if {![dict exists $members $cell]} {
        lappend faults "no $cell"
        continue
      }
      set actual [[[dict get $members $cell] getMaster] getName]
      dict incr counts $actual
      dict incr totals $actual
      if {$actual ne $master} { lappend faults "$cell is $actual" }
    }
    if {[dict size $members]} { dict incr by_kind $kind/$domain }
    if {[llength $faults]} { lappend off "$group: [join $faults {, }]" }
    puts [format "spare: %-22s %-8s %-3s  %s" $group $kind $domain [spare_row $columns $counts]]
  }
  puts [format "spare: %-22s %-8s %-3s  %s" total "" "" [spare_row $columns $totals]]

  # Compare with the plan
  set count [dict size $found]
  set planned_kinds {grid/pix 0 channel/pix 0 register/cfg 0 register/pix 0}
  dict for {group plan} $planned { dict incr planned_kinds [join [lrange $plan 0 1] /] }
  set by_kind [dict merge {grid/pix 0 channel/pix 0 register/cfg 0 register/pix 0} $by_kind]
  set counts [lmap kind {grid/pix channel/pix register/cfg register/pix} { dict get $by_kind $kind }]
  set plan_counts [lmap kind {grid/pix channel/pix register/cfg register/pix} { dict get $planned_kinds $kind }]
  lassign $counts grid channel register_cfg register_pix
  lassign $plan_counts plan_grid plan_channel plan_cfg plan_pix
  expect {$count == [dict size $planned] && $counts eq $plan_counts && [lrange $counts 2 3] eq {2 2}} \
    "$count spare groups: $grid grid, $channel channel, [expr {$register_cfg + $register_pix}] register block ($register_cfg on clk_cfg, $register_pix on clk_pix); planned [dict size $planned]: $plan_grid, $plan_channel, [expr {$plan_cfg + $plan_pix}] ($plan_cfg, $plan_pix)"
  expect {[llength $off] == 0} "every group holds its [dict size $cells] planned cells ([llength $off] groups short or changed)"
  spare_list $off
  expect {[llength $unplanned] == 0} "no spare cell outside the plan ([llength $unplanned] found)"
  spare_list $unplanned
  set total 0
  dict for {kind planned_count} [spare_planned_totals] {
    set actual [spare_value $totals $kind]
    incr total $actual
    expect {$actual == $planned_count} "$actual $kind, $planned_count planned"
  }
  set planned_total [expr {[dict size $planned] * [dict size $cells]}]
  expect {$total == $planned_total} "$total spare cells, $planned_total planned"
  return $found
}

# Hold every spare input on its group's tielo and leave every spare output without a load
proc spare_ties {found} {
  set tied 0
  set untied {}
  set outputs 0
  set loaded {}
  set stray {}
  dict for {group members} $found {
    set tie [expr {[dict exists $members tie] ? [[dict get $members tie] getName] : ""}]
    set names [lmap inst [dict values $members] { $inst getName }]
    dict for {cell inst} $members {
      foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            lappend untied "$pin is open"
            continue
          }
          set drivers [spare_drivers $net]
          set driver [lindex $drivers 0]
          if {[llength $drivers] == 1 && [string match *dbITerm* $driver] && [[$driver getInst] getName] eq $tie &&
              [[$driver getMTerm] getName] eq "L_LO"} {
            incr tied
          } else {
            set names_of [lmap driver $drivers {
              expr {[string match *dbBTerm* $driver] ? "port [$driver getName]" : "[[$driver getInst] getName]"}
            }]
            lappend untied "$pin on [$net getName], driven by [expr {[llength $names_of] ? [join $names_of {, }] : {nothing}}]"
          }
        } elseif {[$iterm isOutputSignal] && $cell ne "tie"} {
          incr outputs
          if {[spare_loaded $iterm]} { lappend loaded "$pin drives [[$iterm getNet] getName]" }
        }
      }
    }

    # The tie net must reach no cell outside its group
    set net [expr {$tie eq "" ? "NULL" : [[[dict get $members tie] findITerm L_LO] getNet]}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ni $names} { lappend stray "[$net getName] reaches [[$iterm getInst] getName]" }
      }
      foreach bterm [$net getBTerms] { lappend stray "[$net getName] reaches port [$bterm getName]" }
    }
  }
  set per_group 0
  foreach {cell master} [spare_planned_cells] { incr per_group [llength [spare_tied_pins $master]] }
  expect {[llength $untied] == 0} \
    "$tied spare data, scan and reset inputs held by their own group's tielo alone, $per_group a group ([llength $untied] not)"
  spare_list $untied
  expect {[llength $loaded] == 0} "$outputs spare outputs without a load ([llength $loaded] loaded)"
  spare_list $loaded
  expect {[llength $stray] == 0} "every tie net stays within its group ([llength $stray] pins outside)"
  spare_list $stray
}

# Clock each spare flop from a clock gate of its planned domain, a copy of the gate of its nearest flop
# Each spare flop joins the gated net of the nearest functional flop of its domain when it is inserted,
# and the clock stage then clones every pixel clock gate once per register group, so the spare flop must
# sit behind the RTL gate of that flop or one of its clones. The flow takes the nearest flop from the
# group's planned point at global placement, before detailed placement and repair move the cells, so the
# flop taken can lie up to about 17 um farther than the nearest one in the layout. Any RTL gate with a
# functional flop within 25 um of the nearest is therefore accepted.
set spare_nearest_margin 25.0
proc spare_clocks {found} {
  set block [ord::get_db_block]

  # Find the functional flops behind each port's gates, with their RTL gates
  set functional {clk_pix {} clk_cfg {}}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [cell_kind [[$inst getMaster] getName]] ne "flop"} continue
    set root [spare_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "" || [string match *dbBTerm* $root] || [cell_kind [[[$root getInst] getMaster] getName]] ne "gate"} continue
    set port [spare_clock_port [[[$root getInst] findITerm CLK] getNet]]
    if {![dict exists $functional $port]} continue
    lassign [spare_box $inst] x0 y0 x1 y1
    dict lappend functional $port [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [$inst getName] [rtl_gate [[$root getInst] getName]]]
  }

  set gates {}
  set rtl_gates {}
  set flops {}
  set wrong {}
  set far {}
  set largest 0.0
  dict for {group members} $found {
    regexp {^spare_(pix|cfg)_} $group -> domain
    set port clk_$domain
    set boxes [lmap inst [dict values $members] { spare_box $inst }]
    set middle_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]) / 2.0}]
    set middle_y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2.0}]
    foreach cell {flop0 flop1} {
      if {![dict exists $members $cell]} continue
      set inst [dict get $members $cell]
      set net [[$inst findITerm CLK] getNet]
      set root [spare_clock_root $net]
      set name "[$inst getName]/CLK"
      if {$net eq "NULL"} {
        lappend wrong "$name is open"
        continue
      } elseif {$root eq ""} {
        lappend wrong "$name on [$net getName], which has no single driver"
        continue
      } elseif {[string match *dbBTerm* $root]} {
        lappend wrong "$name on [$net getName], ungated from port [$root getName]"
        continue
      } elseif {[[[$root getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend wrong "$name on [$net getName], behind [[$root getInst] getName] ([[[$root getInst] getMaster] getName]), not a clock gate"
        continue
      }
      set gate [$root getInst]
      set rtl [rtl_gate [$gate getName]]
      set source [spare_clock_port [[$gate findITerm CLK] getNet]]
      if {$source ne $port} {
        lappend wrong "$name behind [$gate getName] (RTL gate $rtl), which is clocked from [expr {$source eq {} ? {no port} : $source}], not $port"
        continue
      }
      dict incr flops $port
      dict set gates $port [$gate getName] 1
      dict set rtl_gates $port $rtl 1

      # Find the nearest functional flop of the domain to the group, and the nearest behind the spare's RTL gate
      set nearest {Inf "" ""}
      set own Inf
      foreach flop [dict get $functional $port] {
        lassign $flop x y flop_name flop_rtl
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$distance < [lindex $nearest 0]} { set nearest [list $distance $flop_name $flop_rtl] }
        if {$flop_rtl eq $rtl} { set own [expr {min($own, $distance)}] }
      }
      lassign $nearest distance flop_name flop_rtl
      set margin [expr {$own - $distance}]
      set largest [expr {max($largest, $margin)}]
      # A spare flop is clocked only while its gate is open, which a change that uses it must know
      puts [format "spare: %s behind %s (RTL gate %s); the nearest flop, %.1f um away, is behind %s, and one behind %s %.1f um farther" \
        [$inst getName] [$gate getName] $rtl $distance $flop_rtl $rtl $margin]
      if {$margin > $::spare_nearest_margin} {
        lappend far [format "%s behind %s (RTL gate %s): the nearest flop of its domain, %s, is behind %s, and the nearest behind %s is %.1f um farther" \
          [$inst getName] [$gate getName] $rtl $flop_name $flop_rtl $rtl $margin]
      }
    }
  }
  foreach port {clk_pix clk_cfg} {
    puts "spare: [spare_value $flops $port] spare flops on gated $port nets, behind [dict size [spare_value $gates $port {}]] clock gates\
      of [dict size [spare_value $rtl_gates $port {}]] RTL gates"
  }
  expect {[llength $wrong] == 0} "every spare flop is clocked through an sg13g2_slgcp_1 of its own domain ([llength $wrong] not)"
  spare_list $wrong
  expect {[llength $far] == 0} [format "every spare flop behind the RTL gate, or a clone of it, of a functional flop of its domain within %.0f um of the nearest one to its group (largest margin %.1f um, %d beyond)" \
    $::spare_nearest_margin $largest [llength $far]]
  spare_list $far
}

# Keep the spares off the scan chains
proc spare_scan {found} {
  set block [ord::get_db_block]

  # Follow every spare output but the tie cells' forward to scan inputs and scan_out
  set reaching {}
  dict for {group members} $found {
    dict for {cell inst} $members {
      if {$cell eq "tie"} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach end [spare_reach [$iterm getNet]] {
          if {[string match *dbBTerm* $end]} {
            if {[string match scan_out* [$end getName]]} { lappend reaching "[$inst getName] reaches port [$end getName]" }
          } elseif {[[$end getMTerm] getName] eq "SCD"} {
            lappend reaching "[$inst getName] reaches [[$end getInst] getName]/SCD"
          }
        }
      }
    }
  }
  expect {[llength $reaching] == 0} "no spare output reaches a scan input or scan_out ([llength $reaching] do)"
  spare_list $reaching

  # Trace each chain from scan_in along Q to the next scan input, to scan_out
  set chained 0
  set on_chain {}
  set broken {}
  for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set spares 0
    set seen {}
    while {$net ne "NULL"} {
      set reached [spare_reach $net]
      set next [lmap iterm $reached {
        if {[string match *dbBTerm* $iterm] || [[$iterm getMTerm] getName] ne "SCD"} continue
        $iterm getInst
      }]
      if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} break
      set flop [lindex $next 0]
      dict set seen [$flop getName] 1
      incr length
      if {[string match spare_* [$flop getName]]} {
        incr spares
        lappend on_chain "[$flop getName] on chain $index"
      }
      set net [[$flop findITerm Q] getNet]
    }
    set ends [expr {$net eq "NULL" ? {} : [lmap end [spare_reach $net] {
      if {![string match *dbBTerm* $end]} continue
      $end getName
    }]}]
    set complete [expr {"scan_out\[$index\]" in $ends && $length > 0}]
    if {!$complete} { lappend broken "chain $index stops after $length flops" }
    puts "spare: chain $index, $length flops from scan_in\[$index\][expr {$complete ? " to scan_out\[$index\]" : ", not reaching scan_out"}], $spares spares"
    incr chained $length
  }
  expect {[llength $broken] == 0} "every chain runs from scan_in to scan_out, $chained flops in all"
  spare_list $broken
  expect {[llength $on_chain] == 0} "the chains hold no spare flop ([llength $on_chain] found)"
  spare_list $on_chain
}

# Memories of the level, found by master: line and map memories by index, in microns
# The index is the one of u_line<k> or u_map<k> in the instance's name, under the level's core path.
proc spare_memories {} {
  set lines {}
  set maps {}
  set core_path $::env(CORE_PATH)
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match "$core_path*" $name]} continue
    if {$master eq $::env(LINE_MACRO) && [regexp {\mu_line([0-9]+)\M} $name -> index]} { dict set lines $index [spare_box $inst] }
    if {$master eq $::env(MAP_MACRO) && [regexp {\mu_map([0-9]+)\M} $name -> index]} { dict set maps $index [spare_box $inst] }
  }
  puts "spare: [dict size $lines] line memories ($::env(LINE_MACRO)) and [dict size $maps] map memories ($::env(MAP_MACRO)) under '$core_path'"
  return [list $lines $maps]
}

# Channels between facing line memories, found from the memories alone: {west east south north mouth} in
# microns, as the plan gives them
# Two line memories face each other across a channel where one's east edge stands the channel's width,
# 50 to 200 um, west of the other's west edge and their heights overlap. The channel opens at the end
# that faces the core's middle (north or south), where its read bus leaves.
proc spare_line_channels {lines core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set channels {}
  foreach {west_index west_box} $lines {
    foreach {east_index east_box} $lines {
      lassign $west_box wx0 wy0 wx1 wy1
      lassign $east_box ex0 ey0 ex1 ey1
      set gap [expr {$ex0 - $wx1}]
      if {$gap < 50.0 || $gap > 200.0 || min($wy1, $ey1) <= max($wy0, $ey0)} continue
      set south [expr {min($wy0, $ey0)}]
      set north [expr {max($wy1, $ey1)}]
      lappend channels [list $wx1 $ex0 $south $north [expr {($south + $north) / 2.0 > $middle ? "south" : "north"}]]
    }
  }
  return $channels
}

# Boxes of the line memory bands: the line memories that share a row, grown by the keep-out
proc spare_bands {lines halo} {
  set rows {}
  foreach box [dict values $lines] {
    dict lappend rows [format %.0f [lindex $box 1]] $box
  }
  set bands {}
  dict for {row boxes} $rows {
    lappend bands [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $halo}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $halo}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $halo}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $halo}]]
  }
  return $bands
}

# Hold the groups to their places: clear of the keep-outs and the bus tracks, each in its own area
# A channel's pin strips lie beside each memory's edge, where the read registers sit. The middle of the
# channel carries the read bus and takes no spare. A channel group must stand in the channel that holds
# its planned point; every other group must stand in the logic, outside every line memory band.
proc spare_places {found} {
  set halo $::env(MACRO_HALO)
  set strip [spare_pin_strip]
  lassign [spare_memories] lines maps
  expect {[dict size $lines] == 8 && [dict size $maps] == 2} "eight line memories and two map memories for the spare places"
  if {[dict size $lines] != 8} return
  set floor [spare_floor [ord::get_db_block]]

  # Grow every memory by the halo, and bound the channels and bands
  set keepouts {}
  foreach box [concat [dict values $lines] [dict values $maps]] {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set channels [spare_channels $floor]
  set found_channels [spare_line_channels $lines [dict get $floor core]]
  set bands [spare_bands $lines $halo]
  puts "spare: [llength $channels] line memory channels in the plan, mouths [join [lmap channel $channels { lindex $channel 4 }] {, }];\
    [llength $found_channels] between facing memories; [llength $bands] line memory bands"

  # Hold the plan's channels to those that the memories form, edges within 0.01 um and the same mouth
  set unfound {}
  foreach channel $channels {
    set match 0
    foreach candidate $found_channels {
      set same [expr {[lindex $channel 4] eq [lindex $candidate 4]}]
      foreach index {0 1 2 3} {
        if {abs([lindex $channel $index] - [lindex $candidate $index]) > 0.01} { set same 0 }
      }
      if {$same} { set match 1 }
    }
    if {!$match} { lappend unfound [format "%.2f %.2f %.2f %.2f %s" {*}$channel] }
  }
  expect {[llength $channels] == 4 && [llength $found_channels] == 4 && [llength $unfound] == 0} \
    "[llength $channels] channels in the plan, [llength $found_channels] between facing memories, 4 planned ([llength $unfound] of the plan's not found)"
  spare_list $unfound

  # Find the channel of each channel group, and hold its planned point to it
  set planned [spare_planned_groups]
  set group_channel {}
  set unmatched {}
  foreach point [spare_fixed_points $floor] {
    lassign $point site domain x y
    if {![regexp {^chan([0-9]+)_} $site -> index]} continue
    set channel [lindex $channels $index]
    lassign $channel west east south north
    if {$channel eq "" || $x < $west - $halo || $x > $east + $halo || $y < $south || $y > $north} {
      lappend unmatched "spare_${domain}_$site at ([format %.1f $x], [format %.1f $y])"
      continue
    }
    dict set group_channel spare_${domain}_$site $channel
  }
  expect {[llength $unmatched] == 0} "every channel group's planned point lies in its channel ([llength $unmatched] not)"
  spare_list $unmatched

  set in_keepout {}
  set on_bus {}
  set outside {}
  set in_band {}
  set deepest 0.0
  set heights {}
  dict for {group members} $found {
    lassign [dict get $planned $group] kind domain channel_index
    set lowest Inf
    set highest -Inf
    dict for {cell inst} $members {
      lassign [spare_box $inst] x0 y0 x1 y1
      set lowest [expr {min($lowest, $y0)}]
      set highest [expr {max($highest, $y1)}]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
          lappend in_keepout [format "%s at (%.2f, %.2f)" [$inst getName] $x0 $y0]
        }
      }
      foreach channel $channels {
        lassign $channel west east cy0 cy1
        if {!($x0 < $east && $west < $x1 && $y0 < $cy1 && $cy0 < $y1)} continue
        set depth [expr {min($x1 - $west, $east - $x0)}]
        set deepest [expr {max($deepest, $depth)}]
        if {$depth > $strip} { lappend on_bus [format "%s reaches %.2f um from the nearer memory edge" [$inst getName] $depth] }
      }
      if {$kind eq "channel"} {
        if {![dict exists $group_channel $group]} continue
        lassign [dict get $group_channel $group] west east cy0 cy1
        if {$x0 < $west || $x1 > $east || $y0 < $cy0 || $y1 > $cy1} {
          lappend outside [format "%s at (%.2f, %.2f), outside the channel of its point" [$inst getName] $x0 $y0]
        }
      } else {
        foreach band $bands {
          lassign $band bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            lappend in_band [format "%s at (%.2f, %.2f), in a line memory band" [$inst getName] $x0 $y0]
          }
        }
      }
    }

    # Report a channel group's height above its channel's mouth
    if {$kind eq "channel" && [dict exists $group_channel $group]} {
      lassign [dict get $group_channel $group] west east cy0 cy1 mouth
      set height [expr {$mouth eq "south" ? ($lowest + $highest) / 2.0 - $cy0 : $cy1 - ($lowest + $highest) / 2.0}]
      lappend heights [format "%s %.0f um" $group $height]
    }
  }
  if {[llength $heights]} { puts "spare: channel groups above their mouths: [join $heights {, }]" }
  expect {[llength $in_keepout] == 0} "no spare cell within $halo um of a memory ([llength $in_keepout] found)"
  spare_list $in_keepout
  expect {[llength $on_bus] == 0} [format "no spare cell on a channel's bus tracks: the deepest reaches %.2f um from a memory edge, at most %.0f" $deepest $strip]
  spare_list $on_bus
  expect {[llength $outside] == 0} "every channel group within its channel ([llength $outside] cells outside)"
  spare_list $outside
  expect {[llength $in_band] == 0} "every grid and register block group in the logic, outside the line memory bands ([llength $in_band] cells in a band)"
  spare_list $in_band
}

# Distance from every logic cell to the nearest group, Manhattan
# A group's place is the middle of its cells' bounding box. A metal change takes several cells of one
# group, so the distance to the group as a whole is the one that matters. Measured to its nearest cell, a
# group would look closer by up to half its width.
proc spare_reach_figure {found limit} {
  set middles {}
  dict for {group members} $found {
    set boxes [lmap inst [dict values $members] { spare_box $inst }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lappend middles [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  if {![llength $middles]} {
    expect 0 "no spare group to measure the distance to"
    return
  }

  # Leave out fill, decap, taps, antenna diodes, memories and the spares
  set cells 0
  set over 0
  set worst {-1 "" "" 0 0}
  set revision_cells 0
  set revision_worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    lassign [spare_box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set best Inf
    foreach middle $middles {
      set distance [expr {abs($x - [lindex $middle 1]) + abs($y - [lindex $middle 2])}]
      if {$distance < $best} {
        set best $distance
        set nearest [lindex $middle 0]
      }
    }
    incr cells
    if {$best > $limit} { incr over }
    if {[string match "$::env(CORE_PATH)u_cfg_regs.u_revision.*" [$inst getName]]} {
      incr revision_cells
      set revision_worst [expr {max($revision_worst, $best)}]
    }
    if {$best > [lindex $worst 0]} { set worst [list $best [$inst getName] $nearest $x $y] }
  }
  lassign $worst distance name nearest x y

  # Give the worst cell's distance to the nearest spare cell too, for comparison
  set closest Inf
  dict for {group members} $found {
    foreach inst [dict values $members] {
      lassign [spare_box $inst] x0 y0 x1 y1
      set closest [expr {min($closest, abs($x - ($x0 + $x1) / 2.0) + abs($y - ($y0 + $y1) / 2.0))}]
    }
  }
  puts [format "spare: largest distance %.1f um, from %s at (%.1f, %.1f) to the middle of %s (%.1f um to the nearest spare cell)" \
    $distance $name $x $y $nearest $closest]
  expect {$cells > 0 && $over == 0} [format "every one of %d logic cells within %.0f um of a group (largest %.1f um, %d beyond)" \
    $cells $limit $distance $over]
  expect {$revision_cells == 16 && $revision_worst <= $limit} [format "the %d revision cells within %.0f um of a group (largest %.1f um)" \
    $revision_cells $limit $revision_worst]
}

# Revision cells: eight pairs side by side in one row, and the value that their nets give
proc spare_revision {expected} {
  set block [ord::get_db_block]
  set cells {}
  set missing {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {lo hi} master {sg13g2_tielo sg13g2_tiehi} {
      set name $::env(CORE_PATH)u_cfg_regs.u_revision.u_bit${bit}_$side
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend missing "$name ($master)"
      } else {
        dict set cells $bit $side $inst
      }
    }
  }
  expect {[llength $missing] == 0} "eight revision pairs of sg13g2_tielo and sg13g2_tiehi ([llength $missing] cells missing)"
  spare_list $missing
  if {[llength $missing]} return

  # Set out the row from west to east
  set row {}
  dict for {bit pair} $cells {
    dict for {side inst} $pair { lappend row [list {*}[spare_box $inst] $bit $side [$inst getPlacementStatus]] }
  }
  set row [lsort -real -index 0 $row]
  set gaps {}
  set rows [lsort -unique [lmap cell $row { lindex $cell 1 }]]
  for {set index 1} {$index < 16} {incr index} {
    set gap [expr {[lindex $row $index 0] - [lindex $row $index-1 2]}]
    if {abs($gap) > 0.001} { lappend gaps [format "%.2f um before u_bit%d_%s" $gap [lindex $row $index 4] [lindex $row $index 5]] }
  }
  set apart {}
  for {set index 0} {$index < 16} {incr index 2} {
    if {[lindex $row $index 4] != [lindex $row $index+1 4]} { lappend apart "u_bit[lindex $row $index 4]_[lindex $row $index 5]" }
  }
  set loose [lsearch -all -inline -not -regexp [lmap cell $row { lindex $cell 6 }] {^(FIRM|FIXED|LOCKED)$}]
  puts [format "spare: revision row from (%.2f, %.2f) to (%.2f, %.2f): %s" [lindex $row 0 0] [lindex $row 0 1] \
    [lindex $row end 2] [lindex $row end 3] [join [lmap cell $row { format %s%d [lindex $cell 5] [lindex $cell 4] }]]]
  expect {[llength $rows] == 1 && [llength $gaps] == 0} "the 16 revision cells stand in one row with no gap ([llength $rows] rows, [llength $gaps] gaps)"
  spare_list $gaps
  expect {[llength $apart] == 0} "each bit's two cells stand side by side"
  expect {[llength $loose] == 0} "the revision cells are held in place"

  # Read the value: a bit is 1 where its net leaves the pair from the tiehi
  set value 0
  set unclear {}
  dict for {bit pair} $cells {
    set low [[dict get $pair lo] findITerm L_LO]
    set high [[dict get $pair hi] findITerm L_HI]
    set from_low [spare_loaded $low]
    set from_high [spare_loaded $high]
    if {$from_low == $from_high} {
      lappend unclear "bit $bit: [expr {$from_low ? {both cells drive loads} : {neither cell drives a load}}]"
      continue
    }
    set pin [expr {$from_high ? $high : $low}]
    puts "spare: revision bit $bit is $from_high, [[$pin getNet] getName] from u_bit${bit}_[expr {$from_high ? {hi} : {lo}}]"
    set value [expr {$value | ($from_high << $bit)}]
  }
  expect {[llength $unclear] == 0} "each revision bit is driven by exactly one cell of its pair"
  spare_list $unclear
  expect {[llength $unclear] == 0 && $value == $expected} [format "the revision cells give 0x%02X, planned 0x%02X" $value $expected]
}

# Run every section on the layout, unless another check only takes the procedures
if {[info exists spare_procedures_only]} return

source scripts/read_layout.tcl
set found [spare_count]
spare_ties $found
spare_clocks $found
spare_scan $found
spare_places $found
spare_reach_figure $found 300.0
spare_revision $spare_planned_revision

if {$failures > 0} {
  puts "spare check: FAIL ($failures failures)"
  exit 1
}
puts "spare check: PASS"
