# Clock plan of rana_dms

# Place the distribution point under the middle of the line memory band
# It stands midway between the TopMetal1 strap nearest the band's middle and the next one west, and
# CLOCK_ROOT_DEPTH below the band's keep-out, clear of the channel mouths where the read buses leave the band.
proc clock_distribution {memory_boxes straps} {
  set left [tcl::mathfunc::min {*}[lmap box $memory_boxes { lindex $box 0 }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $memory_boxes { lindex $box 1 }]]
  set right [tcl::mathfunc::max {*}[lmap box $memory_boxes { lindex $box 2 }]]
  list [between_straps $straps [expr {($left + $right) / 2.0}]] \
    [expr {$bottom - $::env(MACRO_HALO) - $::env(CLOCK_ROOT_DEPTH)}]
}

# Run the trunk from the port east along the south edge, then north to the distribution point
# The path keeps clear of the map memories at the west edge.
proc clock_trunk_path {entry distribution} {
  list $entry [list [lindex $distribution 0] [lindex $entry 1]] $distribution
}

# Feed every tip from the distribution point
set clock_branch_points {}
proc clock_branch_of {point memory_boxes} {
  return ""
}

# Size the tree's drivers for the slew limit at every clock pin, and the leaves a tenth under it
set clock_slew_plan 0.2
set clock_leaf_slew_plan 0.18
set clock_group_slew_plan 0.2

# Spans of the shared tree's two levels of clusters, as half-perimeters
# The second level's clusters cover the logic band below the line memories, about 2,200 by 780 um. At
# 1,100 um they came to eight on release 1.7's placement, the distribution point's limit, and to ten on
# this checkout's, where a level of fan-out at the distribution point then put every register 0.5 ns
# later. At 1,300 um they stay within eight.
set clock_shared_spans {450 1300}

# Levels of the structure: three trunk buffers over about 1.8 mm
set clock_trunk_buffers 3
set clock_levels {clk_pix 19 clk_cfg 7}

# Lead of each memory clock ahead of its read registers, and its bound against the latest register
# The read path of 6.5 ns of access at 7.692 ns needs 0.40 ns against the derates.
set memory_read_lead 0.40
set memory_lead_bound 0.45
