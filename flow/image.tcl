# Picture of a level

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set stage 3_place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def

# Draw cells and macros, with the signal layers once routed but without the grid above them
set hidden {}
set layers {TopMetal1 TopMetal2}
if {$stage eq "3_place"} {
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 960 {*}$hidden $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
