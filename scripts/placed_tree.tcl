# Clock tree estimate of a placed level

set ::env(ODB_FILE) $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl
set design $::env(DESIGN_NAME)
set out $::env(POWER_LEVEL_DIR)
file mkdir $out/power $out/layout

# Build the tree as the clock tree stage does, without its hooks or repair
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group every instance as the sign-off's power figures do: registers, then any cell with a clock on an output
set groups [open $out/power/clocks.log w]
foreach inst [all_registers -cells] {
    puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $inst]]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $groups "GROUP clock [string map {\\ {}} [get_full_name [$pin instance]]]"
    }
}
close $groups

# Port drivers and loads for the power session, which must run without clocks
write_sdc -digits 9 $out/power/mode.sdc

# Save
write_db $out/tree.odb
write_verilog $out/layout/final.v
puts "placed-tree: $design saved"
