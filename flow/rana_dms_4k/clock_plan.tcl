# Clock plan of rana_dms_4k

# Place the distribution point in the middle band, under the middle of the memory bands
# It stands midway between the TopMetal1 strap nearest the bands' middle and the next one west, and midway
# between the two bands, where the four channel mouths open. The bands' middle falls in the gap between the
# two pairs of each band, so the point is clear of the mouths.
proc clock_distribution {memory_boxes straps} {
  set centers [lmap box $memory_boxes { expr {([lindex $box 1] + [lindex $box 3]) / 2.0} }]
  set middle [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2.0}]
  set north_bottom Inf
  set south_top -Inf
  foreach box $memory_boxes center $centers {
    if {$center > $middle} {
      set north_bottom [expr {min($north_bottom, [lindex $box 1])}]
    } else {
      set south_top [expr {max($south_top, [lindex $box 3])}]
    }
  }
  if {$north_bottom == Inf || $south_top == -Inf} {
    error "clock plan: the line memories do not stand in a north and a south band"
  }
  set left [tcl::mathfunc::min {*}[lmap box $memory_boxes { lindex $box 0 }]]
  set right [tcl::mathfunc::max {*}[lmap box $memory_boxes { lindex $box 2 }]]
  list [between_straps $straps [expr {($left + $right) / 2.0}]] [expr {($north_bottom + $south_top) / 2.0}]
}

# Run the trunk from the port north in the west column to the middle band's height, then east along it
# The map memories stand at the west edge between the port and that height, and block Metal4, so the trunk
# first runs east along the south edge to a column 20 um east of them.
proc clock_trunk_path {entry distribution} {
  set column [expr {[tcl::mathfunc::max {*}[lmap box [macro_boxes $::env(MAP_MACRO)] { lindex $box 2 }]] + 20.0}]
  list $entry [list $column [lindex $entry 1]] [list $column [lindex $distribution 1]] $distribution
}

# Feed the west column's tips from a branch at the trunk's bend
# The frame timer, the tagger, the map memories, the west part of lane 0, the registers and the BIST stand
# west of the memory bands, 1.8 to 2.3 mm of wire from the distribution point.
set clock_branch_points {west 2}
proc clock_branch_of {point memory_boxes} {
  set left [tcl::mathfunc::min {*}[lmap box $memory_boxes { lindex $box 0 }]]
  expr {[lindex $point 0] < $left ? "west" : ""}
}

# Size the tree's drivers for 0.18 ns, a tenth under the limit at every clock pin
# Cluster and group nets beside the bands' edges detour around the macros, and once extracted they come out
# slower at the slow corner than the tree's estimate gives.
set clock_slew_plan 0.18

# Size each leaf for 0.17 ns
# Leaves of seven or eight sinks across the middle band come out up to 15% slower at the slow corner once
# extracted than the estimate gives.
set clock_leaf_slew_plan 0.17

# Make a group's driver smaller only while its slew stays within 0.15 ns
# A small driver into two or three leaves about 200 um apart comes out up to a quarter slower at the slow
# corner once extracted than the estimate gives.
set clock_group_slew_plan 0.15

# Span of a register group, the half-perimeter within which up to eight leaves share a driver and a clone
# Each group of a gate's registers gets its own clone, which is a tip of the shared tree: a clone, its share of
# the shared tree's cells and wire and its arrival balance cells switch in every cycle, about 15 uW a tip on
# the first full pass. With the 500 um of rana_dms, the band's and the west column's lower cell density left
# 223 groups of 3.9 leaves on average for 877 leaves, and 215 gates and clones. At 800 um neighbouring groups
# of one gate merge under one clone, so gating is unchanged, while a group's net stays within the slew plan
# of its driver: 166 gates and clones, 234 arrival balance cells for 399, and the clock estimate on global
# routes 11.109 mW against 11.890 mW on the first full pass's own route stage.
set clock_group_span 800

# Hold each clock gate's enable on one net from its source to the gate and its clones
# With groups of 800 um the setup repair rebuilt the enables of two channel request gates for their farther
# clones, so the clones' enables no longer came from their gate's net.
set clock_hold_enable_nets 1

# Levels of the structure
# The trunk's two legs, about 1.46 mm to the bend and 1.35 mm on to the distribution point, take two
# segments each at the trunk's spacing within the slew plan (1,200 um), so five buffers stand on it, one at
# the bend. On the first full pass the trunk's spacing was not held to the slew plan: the east leg took one
# segment of 1,384 um, which read 210 ps once extracted, and the structure's bound of 22 levels counted four
# trunk buffers. The fifth adds one level, so the bound is 23. The west branch's registers may stand one
# level deeper than the band's, by the balance cells at its root.
set clock_trunk_buffers 5
set clock_levels {clk_pix 23 clk_cfg 7}

# Lead of each memory clock ahead of its read registers, and its bound against the latest register
# The 1024x64's read access of 7.27 to 7.47 ns at 8.474 ns leaves the read path about 0.1 ns without a lead,
# so each memory leads its read registers as far as the 0.6 ns skew over every sink allows. Once extracted,
# the map memories at the west branch's tips come about 0.05 ns earlier and the latest register about 0.04 ns
# later than on the tree's estimate, so the bound keeps 0.15 ns of the limit in hand.
set memory_read_lead 0.60
set memory_lead_bound 0.45
