# SRAM clocks held near their read-data registers (release 1.4's top, release 2.0)
#
# Sourced by the clock tree stage after the macro clock steps, where the level's settings name it. Moving a
# macro's leaf buffer up the tree gains a whole level, 0.2 to 0.4 ns, and a macro that far ahead of its
# registers is the earliest sink of the flat tree, which sets the skew. A macro clock more than
# MACRO_CLOCK_LEAD_MAX ahead of its earliest read-data register gets a buffer of its own in front of its
# clock pins, the largest that keeps it at least MACRO_CLOCK_LEAD_MIN ahead, and up to two more where the
# first is not enough. Where a macro's clock pins lie on two nets, each net is judged and delayed alone.

set lead_max $::env(MACRO_CLOCK_LEAD_MAX)
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set delay_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lead of a macro: its latest clock pin less its earliest read-data register, at the slow estimate
proc macro_lead {macro} {
    set late -1e9
    foreach pin [macro_clocks::clock_pins $macro] {
        set late [expr {max($late, [macro_clocks::arrival $pin])}]
    }
    set early 1e9
    foreach pin [macro_clocks::register_clock_pins $macro] {
        set early [expr {min($early, [macro_clocks::arrival $pin])}]
    }
    return [expr {$late - $early}]
}

# The macro's clock pins grouped by the net that drives them
proc clock_pin_groups {macro} {
    set groups [dict create]
    foreach pin [macro_clocks::clock_pins $macro] {
        set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        dict lappend groups [$net getName] $pin
    }
    return $groups
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late macros. The earlier steps can leave a macro behind its registers where the tree's shape defeats them,
# as a leaf that serves two macros does. Such a macro's leaf buffer is sized up until the macro leads by the
# margin, and where that is not enough, its clock net gets a leaf of its own, a sg13g2_buf_8
# beside its clock pins, on the nearest net up its own branch of the tree, through buffers only, that has
# room under the fanout limit of 8 and with which the macro leads by the margin. Only its own branch carries
# the macro's clock, gated or not, as the RTL has it. The delay step below then takes back any lead beyond
# MACRO_CLOCK_LEAD_MAX.
set reach [expr {400 * $dbu}]
set own_leaves 0
foreach macro [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $macro ref_name]]} {
        continue
    }
    set lead [macro_lead $macro]
    if {$lead <= 0} {
        continue
    }
    set name [get_full_name $macro]
    set inst [$block findInst $name]
    set group 0
    dict for {net_name pins} [clock_pin_groups $macro] {
        if {[macro_lead $macro] <= -$lead_min} {
            break
        }

        # Size the leaf back up first: the earlier step's trim can shrink a leaf that serves two macros
        set leaf_driver [macro_clocks::driver [$block findNet $net_name]]
        set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        while {$leaf_driver ne "NULL" && [macro_lead $macro] > -$lead_min} {
            set index [lsearch -exact $sizes [[$leaf_driver getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                break
            }
            $leaf_driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            estimate_parasitics -placement
            puts [format "macro_clock_delay: %s leaf %s sized up to %s, %+.3f ns against its registers" $name \
                [$leaf_driver getName] [[$leaf_driver getMaster] getName] [macro_lead $macro]]
        }
        if {[macro_lead $macro] <= 0} {
            break
        }
        set pin_box [[$block findITerm [get_full_name [lindex $pins 0]]] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set original [$block findNet $net_name]

        # Try each net up the branch, nearest first, and keep the first that leaves the margin
        set net $original
        set kept NULL
        while {$kept eq "NULL"} {
            set driver [macro_clocks::driver $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            set net [[macro_clocks::input_iterm $driver] getNet]
            set upper [macro_clocks::driver $net]
            if {$upper eq "NULL" || [macro_clocks::loads $net] >= $macro_clocks::fanout_limit} {
                continue
            }
            lassign [$upper getLocation] driver_x driver_y
            if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach} {
                continue
            }
            set buffer_name [string map {. _ [ _ ] _} $name]_clock_leaf$group
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
            set leaf [odb::dbNet_create $block ${buffer_name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            foreach pin $pins {
                set iterm [$block findITerm [get_full_name $pin]]
                $iterm disconnect
                $iterm connect $leaf
            }
            $buffer setLocation $pin_x [expr {$pin_y < [[$inst getBBox] yMin] + 1000 ? $pin_y - 4 * $dbu : $pin_y + 2 * $dbu}]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            if {[macro_lead $macro] <= -$lead_min} {
                set kept $net
                break
            }

            # Not enough: put the pins back and go one net further up
            foreach pin $pins {
                set iterm [$block findITerm [get_full_name $pin]]
                $iterm disconnect
                $iterm connect $original
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
            estimate_parasitics -placement
        }
        if {$kept eq "NULL"} {
            error "macro_clock_delay: no net up the branch of $net_name leaves $name $lead_min ns ahead"
        }
        incr own_leaves
        puts [format "macro_clock_delay: %s from %+.3f to %+.3f ns against its registers, %s on a leaf of its own from %s" \
            $name $lead [macro_lead $macro] $net_name [$kept getName]]
        incr group
    }
}
puts "macro_clock_delay: $own_leaves late macros given a leaf of their own"

set added 0
foreach macro [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $macro ref_name]]} {
        continue
    }
    set name [get_full_name $macro]
    set early 1e9
    foreach pin [macro_clocks::register_clock_pins $macro] {
        set early [expr {min($early, [macro_clocks::arrival $pin])}]
    }
    set group 0
    dict for {net_name pins} [clock_pin_groups $macro] {
        for {set stage 0} {$stage < 3} {incr stage} {
            set lead [expr {[tcl::mathfunc::max {*}[lmap pin $pins {macro_clocks::arrival $pin}]] - $early}]
            if {$lead >= -$lead_max} {
                break
            }

            # Insert the fastest buffer, then take slower ones while the pins stay far enough ahead
            set buffer_name [string map {. _ [ _ ] _} $name]_clock_delay$group$stage
            insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins $pins -buffer_name $buffer_name \
                -net_name ${buffer_name}_net
            # The command may append a number to the name it is given
            set buffer NULL
            foreach inst [$block getInsts] {
                if {[string match ${buffer_name}* [$inst getName]]} {
                    set buffer $inst
                }
            }
            if {$buffer eq "NULL"} {
                error "macro_clock_delay: no buffer $buffer_name was inserted for $name"
            }
            set buffer_name [$buffer getName]
            estimate_parasitics -placement
            set now [expr {[tcl::mathfunc::max {*}[lmap pin $pins {macro_clocks::arrival $pin}]] - $early}]
            if {$now > -$lead_min} {
                remove_buffers $buffer_name
                estimate_parasitics -placement
                break
            }
            foreach size [lrange $delay_sizes 1 end] {
                set previous [[$buffer getMaster] getName]
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set now [expr {[tcl::mathfunc::max {*}[lmap pin $pins {macro_clocks::arrival $pin}]] - $early}]
                if {$now > -$lead_min} {
                    $buffer swapMaster [[ord::get_db] findMaster $previous]
                    estimate_parasitics -placement
                    break
                }
            }
            incr added
            set now [expr {[tcl::mathfunc::max {*}[lmap pin $pins {macro_clocks::arrival $pin}]] - $early}]
            puts [format "macro_clock_delay: %s (%d pins on %s) from %.3f to %.3f ns ahead behind %s" $name \
                [llength $pins] $net_name [expr {-$lead}] [expr {-$now}] [[$buffer getMaster] getName]]
        }
        incr group
    }
}
puts "macro_clock_delay: $added buffers ahead of macro clock pins"

# Report each macro's lead as left
foreach macro [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $macro ref_name]]} {
        set groups [clock_pin_groups $macro]
        puts [format "macro_clock_delay: final %s %+.3f ns against its registers, clock pins on %s" [get_full_name $macro] \
            [macro_lead $macro] [dict keys $groups]]
    }
}
