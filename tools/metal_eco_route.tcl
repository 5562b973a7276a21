# Router hooks of the metal-only change

# Keep the given nets to a range of routing layers, such as Metal2-Metal3
proc limit_net_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# Count wiring faults (opens, dead ends, rings)
proc wiring_faults {} {
    return [check_wiring]
}

# Check the routed design against the rules without routing; returns 1 if the report holds a violation
proc rule_violations {report} {
    detailed_route -check_only -output_drc $report
    return [expr {[file size $report] > 0}]
}

# Repair antennas with metal bridges alone, leaving every wire loaded from the database as it is
proc repair_antennas_in_metal {route_args} {
    repair_antennas sg13g2_antennanp -jumper_only -spare_given -ratio_margin 10
    detailed_route {*}$route_args -bridge_antennas
}
