# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(LINE_MACRO).lef
read_lef $::env(SRAM_DIR)/lef/$::env(MAP_MACRO).lef
read_def $::env(DEF)

# Show cells, macros, pins and signal wires; leave out the supply straps and rails, which hide the cells,
# the fill cells and the instance names
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/Metal1" "Layers/TopMetal1" "Misc/Instances/Names"
    "Instances/Physical/Fill cell"} {
  lappend hidden -display_option [list $control false]
}

# Write a picture of the given width
save_image {*}$hidden -width $::env(WIDTH) $::env(PICTURE)
puts "picture: $::env(PICTURE)"
