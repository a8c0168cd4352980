# Layout settings of rana_dms

# Memories and the core's instance path
# The engine is the top itself, so names in the netlist carry no prefix.
export LINE_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export MAP_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export CORE_PATH =

# Core outline
# Macros take 1.30 mm2 (eight 784.48 x 191.34 um line memories, two 416.64 x 118.78 um map memories). With
# about 0.66 mm2 of cells after the clock tree and repair, 53% utilization gives a core of 3.7 mm2. The line
# band sets the width (four pairs of 2 x 191.34 + 110 um, three gaps of 10 um, 2,001 um) plus room for a
# column of logic at each end, and an aspect of 1.30 then gives the height. Both are fixed from a trial
# placement with the clock tree, scan and repair in.
export CORE_WIDTH = 2200
export CORE_HEIGHT = 1690

# Room between core and die for the supply ring, 2 + 5 + 2 + 5 um, with margin
export CORE_MARGIN = 20

# Line memory band along the north edge
# A channel carries 128 read bits, 64 write bits, addresses and controls, about 230 vertical wires against
# 458 tracks on Metal2 and Metal4 in 110 um, and holds the read registers beside the pins. With the channels
# kept for their own cells, 160 to 170 wires cross the mouth of each middle channel in the global route.
export LINE_CHANNEL = 110
export LINE_PAIR_GAP = 10

# Gcell of the global route, 15 Metal2 tracks of 0.48 um
# The router counts its gcells from the die's lower left corner, and the floorplan sets the band so that no
# memory edge leaves a strip under a third of a gcell beside it. The route stage stops if the grid differs.
export GCELL_SIZE = 7.2

# Map memories at the west edge, pins facing across their own channel
# The channel carries 32 read bits, 32 write bits, 8 address bits and the controls on Metal3 and Metal5, and
# holds the 64 read registers. The pair starts this far above the core's south edge, which leaves the
# southwest corner to the clock root.
export MAP_CHANNEL = 60
export MAP_SOUTH = 320

# Keep-out around every macro, on all sides, for pin access and supply vias
export MACRO_HALO = 5

# Placement
# The lane logic is the busiest part of the global route. Beside the TopMetal1 straps the via stacks down
# to the rails close 5 to 6 of the 23 vertical tracks that the router's reserve leaves in a gcell, and at
# 7.692 ns the repair after the tree sizes up the lanes' gates and buffers them. A density of 0.46 spreads
# the lanes enough that the global route leaves no gcell short beside the straps.
export PLACE_DENSITY = 0.46

# Room that the logic band's Metal5 straps leave below the line memory band's keep-out
# The read buses leave the middle channels and turn toward the window in the first 100 um below the band,
# where the global route has the fewest free horizontal tracks. A strap 14 um below the band closed 12 of
# the 17 Metal5 tracks of its gcells, and two of eight net orders overflowed on Metal3 beside it.
export BAND_STRAP_CLEARANCE = 100

# Distribution point of the pixel clock, where the trunk ends, under the middle of the line memory band
# It stands this far below the band's keep-out, so that the shared tree's first buffers around it stay out
# of the channel mouths, where the read buses leave the band. Cells 20 um below the keep-out overflow the
# global route at the mouth of the third channel.
export CLOCK_ROOT_DEPTH = 128

# Pin order of the block, from which the floorplan places every signal pin
export PIN_ORDER = doc/pin_order.csv

# Share of Metal3 that the routers keep for pin access
export ROUTE_METAL3_RESERVE = 0.3

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Own checks
# Targets of the 130 MHz grade that the project's own checks judge: utilization within one point of 53%,
# two pixels per clock at 7.692 ns, and the grade's clock power bound at full load.
export OWN_UTILIZATION_MIN = 52.0
export OWN_UTILIZATION_MAX = 54.0
export OWN_THROUGHPUT_MIN_MPIXEL = 260
export OWN_CLOCK_POWER_LIMIT_MW = 11.0
