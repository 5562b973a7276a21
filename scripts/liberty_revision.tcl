# Top timing with one revision of the cell Liberty

set mode $::env(MODE)
set corner $::env(CORNER)

# Read the views of this corner, lsc_sw by its abstract and Liberty view
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $::env(SW_LEF)
set revision ""
foreach lib $::env(LIBS) {
    read_liberty $lib
    if {[string match *sg13g2_stdcell* [file tail $lib]]} {
        set stream [open $lib]
        regexp {revision : "\$Revision: ([\d.]+) \$"} [read $stream 4000] -> revision
        close $stream
    }
}
if {$revision eq ""} {
    error "liberty_revision: no cell Liberty with a revision among $::env(LIBS)"
}
read_liberty $::env(SW_LIB)

# Link the top's sign-off netlist and read its parasitics
read_verilog $::env(TOP_NETLIST)
link_design lsc_top
read_spef $::env(TOP_SPEF)

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_PREFIX)_$mode.sdc
set_propagated_clock [all_clocks]

# Worst setup and hold, and where they are
foreach side {max min} name {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    dict set worst $name [format "%.3f ns at %s" $slack $end]
}
puts [format "liberty_revision: %s %s, cell Liberty %s from %s: setup %s, hold %s" $mode $corner $revision \
    [file dirname [lindex $::env(LIBS) 0]] [dict get $worst setup] [dict get $worst hold]]
