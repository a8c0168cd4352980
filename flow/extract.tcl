# Extraction of a routed DEF

# Read the technology, the cells, the memories and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(LINE_MACRO).lef
read_lef $::env(SRAM_DIR)/lef/$::env(MAP_MACRO).lef
read_def $::env(DEF)

# Extract with the kit's rules at their nominal model
# The via resistances are the technology LEF's, one value for each cut layer.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
