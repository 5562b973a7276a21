# Picture of a placed level

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Draw cells and macros without wires
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 960 {*}$hidden $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
