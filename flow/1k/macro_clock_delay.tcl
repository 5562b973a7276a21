# SRAM clocks held near their read-data registers (release 2.0)
#
# Sourced by the clock tree stage after the macro clock steps, where the level's settings name it. Moving a
# macro's leaf buffer up the tree gains a whole level, 0.2 to 0.4 ns, and a macro that far ahead of its
# registers is the earliest sink of the flat tree, which sets the skew. A macro clock more than
# MACRO_CLOCK_LEAD_MAX ahead of its earliest read-data register gets a buffer of its own in front of its
# clock pins, the largest that keeps it at least MACRO_CLOCK_LEAD_MIN ahead, and a second one where the
# first is not enough.

set lead_max $::env(MACRO_CLOCK_LEAD_MAX)
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set delay_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set block [ord::get_db_block]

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set added 0
foreach macro [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $macro ref_name]]} {
        continue
    }
    set name [get_full_name $macro]
    for {set stage 0} {$stage < 2} {incr stage} {
        set lead [macro_lead $macro]
        if {$lead >= -$lead_max} {
            break
        }

        # Insert the fastest buffer, then take slower ones while the macro stays far enough ahead
        set buffer_name [string map {. _ [ _ ] _} $name]_clock_delay$stage
        insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins [macro_clocks::clock_pins $macro] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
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
        if {[macro_lead $macro] > -$lead_min} {
            remove_buffers $buffer_name
            estimate_parasitics -placement
            break
        }
        foreach size [lrange $delay_sizes 1 end] {
            set previous [[$buffer getMaster] getName]
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            if {[macro_lead $macro] > -$lead_min} {
                $buffer swapMaster [[ord::get_db] findMaster $previous]
                estimate_parasitics -placement
                break
            }
        }
        incr added
        puts [format "macro_clock_delay: %s from %.3f to %.3f ns ahead behind %s" $name [expr {-$lead}] \
            [expr {-[macro_lead $macro]}] [[$buffer getMaster] getName]]
    }
}
puts "macro_clock_delay: $added buffers ahead of macro clock pins"
