# Tie nets of the spare sets

set ::env(ODB_FILE) $::env(RESULTS_DIR)/5_1_spares.odb
source flow/load.tcl
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# Signal layers and capacities of the flow's routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Tie every input of a set to its tie cell; outputs stay open
set sets {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> prefix]} {
        dict lappend sets $prefix $inst
    }
}
set ties 0
dict for {prefix insts} $sets {
    set low [$block findInst ${prefix}_tielo]
    set high [$block findInst ${prefix}_tiehi]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "spares: $prefix has no tie cells"
    }
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set net [expr {[regexp {nand|a21oi} $master] ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm connect $net
                incr ties
            }
        }
    }
}
puts "spares: $design, [dict size $sets] sets, $ties inputs tied"

# Global and detailed route of the new nets. The tie nets are a few microns long, so antennas are
# checked after the fill, when every net is in its final state.
global_route -end_incremental
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_ties_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "spares: $design, [check_antennas] antenna violations after detailed route"

# Save
write_db $::env(RESULTS_DIR)/5_2_ties.odb
puts "spares: $design tie nets routed"
