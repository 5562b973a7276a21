# Load design

source flow/checks.tcl
set_thread_count $::env(NUM_CORES)

# Read views
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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

# Read constraints
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
