# Placement regions of rana_dms

# Keep the line memory channels for the cells that serve their memories
# Left free, the placer filled the two middle channels with the word registers of all eight memories and
# the row rotation between them. Their wires crowded those channels and their mouths, whose vertical
# tracks the read and write buses already use. One region that leaves out the channels holds every other
# cell.
proc placement_regions {channel_cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set line_boxes {}
  foreach inst [find_memories line] index {0 1 2 3 4 5 6 7} {
    dict set line_boxes $index [$inst getBBox]
  }
  set band_bottom [[dict get $line_boxes 0] yMin]
  set logic [odb::dbRegion_create $block logic]
  odb::dbBox_create $logic [$core xMin] [$core yMin] [$core xMax] $band_bottom
  set west [$core xMin]
  for {set pair 0} {$pair < 4} {incr pair} {
    odb::dbBox_create $logic $west $band_bottom [[dict get $line_boxes [expr {2 * $pair}]] xMax] [$core yMax]
    set west [[dict get $line_boxes [expr {2 * $pair + 1}]] xMin]
  }
  odb::dbBox_create $logic $west $band_bottom [$core xMax] [$core yMax]
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    if {[dict exists $channel_cells [$inst getName]]} {
      incr free
    } else {
      $logic addInst $inst
    }
  }
  puts "channels: $free cells may enter the line memory channels, [llength [$logic getRegionInsts]] stay outside"
  return [list $logic]
}
