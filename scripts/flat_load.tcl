# Flat load of both levels

set mode $::env(MODE)
set corner $::env(CORNER)

# Read the views of this corner and both final netlists
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SW_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier lsc_top

# Read the parasitics of each level, the partition's under its instance
read_spef $::env(TOP_SPEF)
read_spef -path u_sw $::env(SW_SPEF)

# Read the top's constraints of this mode, behind the tree
set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_PREFIX)_$mode.sdc
set_propagated_clock [all_clocks]
puts "flat: $mode at $corner loaded"
