# Layout settings of rana_dms_4k

# Memories and the core's instance path
# The top holds the engine as u_core, and synthesis keeps that level's name as a prefix of every cell.
export LINE_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
export MAP_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export CORE_PATH = u_core.

# Core outline
# Macros take 2.211 mm2 (eight 784.48 x 336.46 um line memories, two 416.64 x 118.78 um map memories). With
# about 0.72 mm2 of cells after the clock tree and repair, 53% utilization gives a core of 5.53 mm2. Four
# pairs of line memories do not fit in one band at an aspect of 1.5, so they stand in two bands of two pairs
# at the east side, one along the north edge and one along the south edge. The height leaves a middle band
# of about 554 um between them, and the die (core and ring margin) has an aspect of 1.22.
export CORE_WIDTH = 2600
export CORE_HEIGHT = 2127

# Room between core and die for the supply ring, 2 + 5 + 2 + 5 um, with margin
export CORE_MARGIN = 20

# Line memory bands, two facing pairs each
# A channel carries 128 read bits, 64 write bits, addresses and controls, as in rana_dms.
export LINE_CHANNEL = 110
export LINE_PAIR_GAP = 10

# Gcell of the global route, 15 Metal2 tracks of 0.48 um
export GCELL_SIZE = 7.2

# Map memories at the west edge, pins facing across their own channel
# The pair starts this far above the core's south edge, which leaves the southwest corner to the clock root.
export MAP_CHANNEL = 60
export MAP_SOUTH = 320

# Keep-out around every macro, on all sides, for pin access and supply vias
export MACRO_HALO = 5

# Placement density, as in rana_dms
export PLACE_DENSITY = 0.46

# Distance between the lanes' middles where the placement starts to spread them (regions.tcl), about half
# the middle band and half the west column
export LANE_SEPARATION = 1000

# Room that the logic's Metal5 straps leave beside each band's keep-out, at the channel mouths
export BAND_STRAP_CLEARANCE = 100

# Depth of the pixel clock's distribution point below the band's keep-out, for the clock stage
export CLOCK_ROOT_DEPTH = 128

# Pin order
# The floorplan places the pins by its own plan and reads no pin order file. The setting is cleared here so
# that a value exported by another level's settings in a calling make is not taken.
export PIN_ORDER =

# Share of Metal3 that the routers keep for pin access
# The window's fan-out to both lanes crosses the middle band horizontally, where the shared tree's spokes
# and the trunk's east leg also take Metal5 tracks. At rana_dms's 0.3 the global route left about a
# hundred of the band's gcells with no free horizontal track and one or two over capacity at the window's
# boundaries with the lanes; 0.25 gives the band's nets about one more track a gcell. With groups of a
# wider span, the longer group nets on Metal4 and Metal5 left two of the band's gcells one track over at
# 0.25, and 82 at no free track, as on the first full pass; at 0.2 none is over and 51 have no free track.
export ROUTE_METAL3_RESERVE = 0.2

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Own checks
# Targets of the derivative that the project's own checks judge: utilization 52% to 54%, two pixels per
# clock at 8.474 ns, and release 1.7's clock energy per cycle at 118 MHz with 5% for the longer trunk and
# the west branch.
export OWN_UTILIZATION_MIN = 52.0
export OWN_UTILIZATION_MAX = 54.0
export OWN_THROUGHPUT_MIN_MPIXEL = 236
export OWN_CLOCK_POWER_LIMIT_MW = 10.0

# Routed base and functional ECO
# The layout is release 1.9's routed layout, which held the clock power at 10.401 mW; every later netlist
# change gave a new placement and a larger tree. The base patch gives back release 1.9's configuration
# registers, whose synthesis the stages up to the detailed route build from, and the function stage then
# gives that layout this RTL's function. The change reaches only the configuration registers and the bridge,
# whose inputs the patch may move.
FUNCTION_BASE_PATCH := eco/rana_dms_4k_base.patch
FUNCTION_ECO_CELLS := u_core.u_cfg_regs. u_core.u_cfg_bridge.

# Sizing of the clock trees' drivers
# The clock stage sizes the pixel clock's drivers on global-route estimates with a margin for slower wires,
# and the configuration clock's tree, at 50 MHz, as the pixel clock's: 16-drive buffers at its root and
# spokes and 8-drive buffers at its leaves. The clock_sizing stage sizes both trees again on the routed
# layout, to their slew aims and with no sink clocked later than before, so that the stages up to the
# detailed route still build release 1.9's layout.
CLOCK_SIZING := 1
