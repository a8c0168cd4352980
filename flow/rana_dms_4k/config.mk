# Layout settings of rana_dms_4k

# Memories and the core's instance path
# The top holds the engine as u_core, and synthesis keeps that level's name as a prefix of every cell.
export LINE_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
export MAP_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export CORE_PATH = u_core.
