# Standby power of the VDD domain

set out_dir $::env(OUT_DIR)

# Read the views and the top's final netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $::env(SW_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design lsc_top
puts "standby_power: top netlist linked, [llength [get_cells *]] instances"

# Read the top's typical parasitics
read_spef $::env(TOP_SPEF)

# Read the standby constraints, behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the dump of the window alone
read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) -nets $::env(VCD)
puts "standby_power: activity read from $::env(BEGIN_PS) to $::env(END_PS) ps"
report_activity_annotation > $out_dir/annotation.txt
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt

# Record the activity of the clocks, the serial outputs and the tables' enables
set record [open $out_dir/activity.txt w]
foreach port [get_ports {pclk hclk pwr_iso_en pwr_sw_rst_n ser_valid ser_data[*] ser_line_start}] {
    puts $record "port [get_full_name $port] [get_property $port activity]"
}
foreach pin [get_pins {u_tables.u_*.u_macro/A_CLK u_tables.u_*.u_macro/A_MEN u_tables.u_*.u_macro/A_REN u_tables.u_*.u_macro/A_WEN
        u_tables.u_*.u_macro/A_BIST_EN u_tables.u_*.u_macro/A_BIST_MEN}] {
    puts $record "pin [get_full_name $pin] [get_property $pin activity]"
}
close $record

# Report the groups, then the macros and the partition one by one
report_power -digits 6 > $out_dir/groups.txt
report_power -digits 6 -format json > $out_dir/groups.json
report_power -digits 6 -instances [get_cells {u_sw u_tables.u_*.u_macro}] > $out_dir/macros.txt

# Write every leaf instance's power, for sums by unit
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "standby_power: reports in $out_dir"
