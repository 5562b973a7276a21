# Load design

source flow/checks.tcl
set_thread_count $::env(NUM_CORES)

# Read views: the slow corner alone, or from the clock tree on each corner of CORNERS with its own files
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read constraints. Behind the tree the port delays count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
