# Functional ECO on the routed top

set ::env(ODB_FILE) $::env(START_ODB)
source flow/load.tcl
source flow/$::env(DESIGN_NAME)/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
read_spef -corner slow $::env(START_SPEF_SLOW)
read_spef -corner fast $::env(START_SPEF_FAST)

# Record the start layout, timed with its sign-off parasitics
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    dict set start_nets [$net getName] [lsort $pins]
}
puts "eco: start layout of [dict size $start_cells] cells and [dict size $start_nets] nets"

# Take on the new netlist: cells that still serve stay, the changed cones come in unplaced. Global
# routing follows every change from here, with the flow's layers and capacities.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed_cells {}
dict for {name master} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells "$name ($master)"
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed: [join $removed_cells {, }]"

# Inputs of new cells on an input port's own net go behind the port's input buffer where the port has
# one, as those of the start cells do, so that no long wire hangs on the port net
proc behind_input_buffer {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                if {[string match input* [$inst getName]]} {
                    return [[$inst findITerm X] getNet]
                }
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}
set moved_inputs 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] == 0} {
            continue
        }
        set buffered [behind_input_buffer $net]
        if {$buffered eq ""} {
            puts "eco: [$iterm getName] stays on port net [$net getName], which the start cells also use unbuffered"
            continue
        }
        $iterm disconnect
        $iterm connect $buffered
        incr moved_inputs
        puts "eco: [$iterm getName] moved from port net [$net getName] to [$buffered getName]"
    }
}
puts "eco: $moved_inputs inputs of new cells moved behind input buffers"

# Clock root of a clock net, through buffers and inverters; a clock gate or any other cell gives ""
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Sinks of a leaf net, and whether any is not a flop
proc leaf_sinks {net} {
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    return [list $flops $others]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of the free-running tree of each clock: nets from a clock buffer that clock only start flops and
# trace back to the clock port through buffers alone, so never a gated clock or a macro's leaf
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set root [clock_source $net]
    if {$root eq ""} {
        continue
    }
    lassign [leaf_sinks $net] flops others
    if {$flops == 0 || $others > 0} {
        continue
    }
    dict set leaves [$net getName] [list $root $flops]
}
puts "eco: [dict size $leaves] free-running leaves of flops"

# Flops that the new flops sit beside, by clock: the status toggles in pclk, the status synchronizer in
# hclk. Liberty's fanout limit of 8 binds the leaves. A new scan flop needs a start flop on its leaf to
# be stitched beside, so it may take a leaf of the same tree within reach; the stages of a new
# synchronizer stay together on the anchor's leaf or on one added beside it.
set anchors [dict create pclk {src_err_toggle* coef_err_toggle*} hclk {u_ahb.u_status_sync.stored*}]
set leaf_limit 8
set leaf_reach [expr {100 * $dbu}]

# Free each new flop's clock pin, noting its clock, and group the stages of each synchronizer
proc is_synchronizer {name} {
    foreach pattern $::scan_skip {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set new_flops {}
set flop_clock {}
set groups {}
foreach inst $new_cells {
    if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq "" || ![dict exists $anchors $clock]} {
        error "eco: new flop [$inst getName] is not clocked from a clock port through buffers"
    }
    [$inst findITerm CLK] disconnect
    lappend new_flops $inst
    dict set flop_clock [$inst getName] $clock
    set group [$inst getName]
    regexp {^(.*_sync)\.} $group -> group
    dict lappend groups $group $inst
}

proc flop_count {leaf} {
    return [lindex [leaf_sinks $leaf] 0]
}

# Clock each new flop from the anchor's leaf, else from the nearest leaf of the same free-running
# tree within reach, else from a leaf buffer added beside the anchor's on the same parent net; place
# the flop beside a start flop of its leaf, or beside the anchor on an added leaf
set placed_beside {}
set added_leaves {}
set group_order {}
dict for {group members} $groups {
    lappend group_order [list [is_synchronizer [[lindex $members 0] getName]] $group]
}
foreach entry [lsort -integer -index 0 $group_order] {
    set group [lindex $entry 1]
    set members [dict get $groups $group]
    set scan [expr {![lindex $entry 0]}]
    set inst [lindex $members 0]
    set clock [dict get $flop_clock [$inst getName]]
    set candidates {}
    set anchor_inst ""
    foreach pattern [dict get $anchors $clock] {
        foreach anchor [get_cells $pattern] {
            set candidate [$block findInst [get_full_name $anchor]]
            if {$anchor_inst eq ""} {
                set anchor_inst $candidate
            }
            lappend candidates [list 0 $candidate [[$candidate findITerm CLK] getNet]]
        }
    }
    lassign [center $anchor_inst] anchor_x anchor_y
    dict for {leaf_name info} $leaves {
        lassign $info root flops
        if {$root ne $clock} {
            continue
        }
        set leaf [$block findNet $leaf_name]
        set nearest ""
        set nearest_distance 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || ![dict exists $start_cells [[$iterm getInst] getName]]} {
                continue
            }
            lassign [center [$iterm getInst]] x y
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [$iterm getInst]
                set nearest_distance $distance
            }
        }
        if {$scan && $nearest ne "" && $nearest_distance <= $leaf_reach} {
            lappend candidates [list $nearest_distance $nearest $leaf]
        }
    }
    dict for {leaf_name beside} $added_leaves {
        lappend candidates [list 0 $beside [$block findNet $leaf_name]]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {[flop_count [lindex $candidate 2]] + [llength $members] <= $leaf_limit} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        set anchor_buffer ""
        foreach iterm [[[$anchor_inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set anchor_buffer [$iterm getInst]
            }
        }
        set parent [[$anchor_buffer findITerm A] getNet]
        set leaf_name "clknet_eco_leaf_[dict size $added_leaves]_$clock"
        set buffer [odb::dbInst_create $block [$anchor_buffer getMaster] "clkbuf_eco_leaf_[dict size $added_leaves]_$clock"]
        set leaf [odb::dbNet_create $block $leaf_name]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        lassign [$anchor_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set added_leaves $leaf_name $anchor_inst
        set parent_sinks [expr {[llength [$parent getITerms]] - 1}]
        if {$parent_sinks > $leaf_limit} {
            error "eco: [$parent getName] would drive $parent_sinks sinks with the added leaf [$leaf getName]"
        }
        puts "eco: leaf buffer [$buffer getName] added on [$parent getName] beside [$anchor_buffer getName], which then drives $parent_sinks sinks"
        set chosen [list 0 $anchor_inst $leaf]
    }
    lassign $chosen distance beside leaf
    lassign [$beside getLocation] x y
    foreach inst $members {
        [$inst findITerm CLK] connect $leaf
        $inst setLocation $x $y
        dict set placed_beside [$inst getName] [$beside getName]
        puts [format "eco: %s on %s beside %s, %.1f um from the anchor" [$inst getName] [$leaf getName] \
            [$beside getName] [expr {double($distance) / $dbu}]]
    }
}

# Scan flops for the new flops that are not synchronizer stages, with the scan pins on scan_en until
# they are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set new_scan_flops {}
foreach inst $new_flops {
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q_only size
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$size] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $scan_enable
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_scan_flops $inst
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_scan_flops] new scan flops"

# Buffer trees: a net and every net that buffers of the start layout copy it to
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc buffer_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set tree [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL" && [lsearch -exact $tree $next] < 0} {
                    lappend tree $next
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}
# Place the new gates by relaxation: each goes to the weighted centre of the pins that share its nets,
# start pins fixed and new cells where the last pass put them, with each net weighted by one over its
# other pins. Nets of more than 30 pins (resets, scan_mode) are left out, since they pull towards the
# middle of the die. A net of a buffer tree is left out as well, since the input moves to the tree's
# nearest net once the gate is placed.
set tree_size {}
set gates {}
foreach inst $new_cells {
    if {![dict exists $placed_beside [$inst getName]]} {
        lappend gates $inst
    }
}
set positions {}
foreach inst $new_cells {
    dict set positions [$inst getName] [center $inst]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $gates {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$others < 1 || $others > 30} {
                continue
            }
            if {![dict exists $tree_size [$net getName]]} {
                dict set tree_size [$net getName] [llength [buffer_tree $net]]
            }
            if {[dict get $tree_size [$net getName]] > 1} {
                continue
            }
            set share [expr {1.0 / $others}]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $positions [$other_inst getName]]} {
                    lassign [dict get $positions [$other_inst getName]] x y
                } else {
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [center $other_inst] x y
                    }
                }
                set sum_x [expr {$sum_x + $share * $x}]
                set sum_y [expr {$sum_y + $share * $y}]
                set weight [expr {$weight + $share}]
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $share * $x}]
                    set sum_y [expr {$sum_y + $share * $y}]
                    set weight [expr {$weight + $share}]
                }
            }
        }
        if {$weight > 0} {
            dict set positions [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}

# Keep each gate out of the partition and the macros: a place inside one goes to its nearest edge
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getBBox]
    }
}
set margin [expr {2 * $dbu}]
foreach inst $gates {
    lassign [dict get $positions [$inst getName]] x y
    foreach box $blocks {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set choices [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
            lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock nets over the slew limit at the slow corner: a buffer halfway along each, so that the tree
# keeps its cells and sinks and only those nets change
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set slew_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getSigType] ni {CLOCK SIGNAL}} {
        continue
    }
    set worst 0.0
    set worst_sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property -object_type pin $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_sink $iterm
        }
    }
    if {$worst <= $slew_limit} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [center $driver] driver_x driver_y
    lassign [center [$worst_sink getInst]] sink_x sink_y
    set buffer_name "clkslew_[$net getName]"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $buffer_name]
    set buffered [odb::dbNet_create $block "${buffer_name}_net"]
    $buffered setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
    $buffer setPlacementStatus PLACED
    lappend slew_buffers $buffer
    lappend new_cells $buffer
    puts [format "eco: %s slew %.3f ns at %s, over %.2f ns: %s added" [$net getName] $worst \
        [$worst_sink getName] $slew_limit $buffer_name]
}
puts "eco: [llength $slew_buffers] clock nets over the slew limit mended"

# Legalize the new cells alone: fill comes out, every start cell is locked, and fill goes back after
# routing
remove_fillers
set targets {}
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
set locked 0
proc lock_start_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            dict set ::start_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
            incr count
        }
    }
    return $count
}
proc unlock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $::start_status [$inst getName]]
        }
    }
}
set start_status {}
set locked [lock_start_cells]
detailed_placement
unlock_start_cells
check_placement
set worst_move 0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] target_x target_y
    lassign [$inst getLocation] x y
    set move [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    if {$move > $worst_move} {
        set worst_move $move
    }
    if {$move > 20} {
        puts [format "eco: %s legalized %.1f um from its place at (%.1f, %.1f)" [$inst getName] $move \
            [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
    }
}
puts [format "eco: %d new cells legalized with %d start cells locked, moved %.1f um at most" [llength $new_cells] \
    $locked $worst_move]

# Hook each new gate's inputs to the nearest net of the same buffer tree with room, since a start
# buffer can't be resized, and a new load far along a tree's first net overloads its driver
set rehooked 0
foreach inst $new_cells {
    if {[dict exists $placed_beside [$inst getName]] && [string match *CLK* [$inst getName]]} {
        continue
    }
    lassign [center $inst] inst_x inst_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set tree [buffer_tree $net]
        if {[llength $tree] < 2} {
            continue
        }
        set best ""
        foreach candidate $tree {
            set driver [net_driver $candidate]
            if {$driver eq "" || [llength [$candidate getBTerms]] > 0} {
                continue
            }
            set loads [expr {[llength [$candidate getITerms]] - 1}]
            if {$candidate ne $net && $loads >= $leaf_limit} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr rehooked
            puts [format "eco: %s moved from %s to %s, %.1f um from its driver" [$iterm getName] [$net getName] \
                [$best getName] [expr {double($best_distance) / $dbu}]]
        }
    }
}
puts "eco: $rehooked inputs of new cells moved within their buffer trees"

# Read the chains in shift order
set chains {}
set chain_of {}
set chain_file [open $::env(START_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
    if {![regexp {^(\d+) (\S+) (\S+)$} $line -> chain clock name]} {
        continue
    }
    dict lappend chains $chain $name
    dict set chain_of $name [list $chain $clock]
}
close $chain_file

# Stitch each new scan flop into a chain of its clock, behind the nearest chained start flop on its own
# leaf whose successor shares that leaf too, so that no new scan link crosses leaves
foreach inst $new_scan_flops {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [center $inst] inst_x inst_y
    set best ""
    set best_distance 0
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        set name [$other getName]
        if {[$iterm isOutputSignal] || ![dict exists $chain_of $name]} {
            continue
        }
        lassign [dict get $chain_of $name] chain clock
        set order [dict get $chains $chain]
        set position [lsearch -exact $order $name]
        if {$position == [llength $order] - 1} {
            continue
        }
        set successor [$block findInst [lindex $order [expr {$position + 1}]]]
        if {[[$successor findITerm CLK] getNet] ne $leaf} {
            continue
        }
        lassign [center $other] x y
        set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $other $successor $chain]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chained flop pair on [$leaf getName] for [$inst getName]"
    }
    lassign $best before after chain
    set link [[$after findITerm SCD] getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $link
    [$after findITerm SCD] disconnect
    set q_net [[$inst findITerm Q] getNet]
    [$after findITerm SCD] connect $q_net
    set order [dict get $chains $chain]
    set position [lsearch -exact $order [$before getName]]
    dict set chains $chain [linsert $order [expr {$position + 1}] [$inst getName]]
    lassign [dict get $chain_of [$before getName]] chain clock
    dict set chain_of [$inst getName] [list $chain $clock]
    puts "eco: [$inst getName] stitched into chain $chain between [$before getName] and [$after getName]"
}

# Write the chains and the layout
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain names} $chains {
    foreach name $names {
        puts $chain_file "$chain [lindex [dict get $chain_of $name] 1] $name"
    }
    puts "eco: chain $chain, [llength $names] flops"
}
close $chain_file
write_db $::env(RESULTS_DIR)/5_eco_place.odb
puts "eco: placed"

# Nets whose pins differ from the start layout's, new nets included
proc net_changed {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    set name [$net getName]
    return [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [lsort $pins]}]
}

# Repairs act on changed nets alone: every start cell and every unchanged start net is held. A start
# net that took new loads may get a buffer, so that its driver keeps Liberty's fanout and capacitance.
# The new nets are only estimated here, and sign-off's extraction read 5 % more slew on them in a
# trial, so slew and capacitance are repaired with a margin.
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![net_changed $net]} {
        set_dont_touch [get_nets [$net getName]]
        incr held_nets
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "eco: $held_nets unchanged start nets and every start cell held"
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 30 -cap_margin 30
foreach corner $corners {
    puts [format "eco: %s before hold repair, setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Hold repair on the changed nets, the unchanged ones being held above. The repair picks its own cells from
# the library, buffers as well as delay cells; in release 1.1 it inserted five sg13g2_buf_1.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
        puts "eco: repair added [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "eco: repairs added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the repair cells with the start cells locked
lock_start_cells
detailed_placement
unlock_start_cells
check_placement
foreach corner $corners {
    puts [format "eco: %s placed, setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Nets to route again: new nets, and start nets whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [net_changed $net]} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route again"

# Global and detailed route of the touched nets. A rerouted long net can break the antenna rule
# again, so repair and route again, up to three rounds, before the fill goes back.
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
set antennas [check_antennas]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    puts "eco: round $round of antenna repair, $antennas violations"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_args
    set antennas [check_antennas]
}
puts "eco: $antennas antenna violations after detailed route"

# Fill, and route what the fill touches
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route {*}$route_args
set antennas [check_antennas]
puts "eco: $antennas antenna violations after fill"
check_wiring

# Save
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
puts "eco: routed"
