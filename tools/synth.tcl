# Synthesis of one level

lassign $argv top out_dir
if {$top eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR"
}
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Keep synthesis off scan flops, test latches and clock gates; scan comes after the floorplan.
set_dont_use {sg13g2_sdfrbp* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# Read RTL
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
    set blackboxes $::env(BLACKBOXES)
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $top {*}$::env(RTL_FILES)

# Keep every register of the RTL under its own name, so sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# Keep the clock gate cells, also those whose enable is constant
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gate cells kept"

# Read constraints
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Build
synthesize -stages $out_dir/stages
report_results
write_netlist -noattr $out_dir/1_synth.v

# Write black boxes without parameters: layout tools read no parameters on a cell, and a hardened block
# has one set of values anyway
if {[llength $blackboxes]} {
    set file [open $out_dir/1_synth.v]
    set text [read $file]
    close $file
    foreach box $blackboxes {
        regsub -all "\\m$box #\\(\[^;\]*?\\) " $text "$box " text
    }
    set file [open $out_dir/1_synth.v w]
    puts -nonewline $file $text
    close $file
}
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# Report
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
puts "synth: done"
