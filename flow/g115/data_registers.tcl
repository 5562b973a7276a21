# Read-data registers beside their SRAMs (release 1.2)
#
# Sourced by the placement stage before global placement. Each SRAM's read data is registered with no
# logic between, and at the grade the read leaves 0.46 to 0.78 ns for the wire, the register's setup and
# any clock difference. So each register that a DOUT pin drives is placed in the first free row off the
# macro's pin edge, beside its pin, in pin order, and held there through global placement. Afterwards
# release_data_registers lets the legalizer and later repairs move them like any cell.

namespace eval data_registers {
    variable held {}
}

proc data_registers::place_for {macro} {
    variable held
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$macro getBBox]
    set macro_bottom [$box yMin]
    set macro_top [$box yMax]

    # The registers that the macro's read-data pins drive, with each pin's centre
    set pairs {}
    set pin_y {}
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend pairs [list $x [$load getInst]]
            }
        }
    }
    if {![llength $pairs]} {
        return 0
    }

    # The pin edge: the one nearer the pins
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    set below [expr {abs($mean_y - $macro_bottom) < abs($mean_y - $macro_top)}]

    # Rows off that edge that span the pins, nearest first
    set xs [lmap pair $pairs {lindex $pair 0}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} {
            continue
        }
        if {$below && [$row_box yMax] <= $macro_bottom} {
            lappend rows [list [expr {$macro_bottom - [$row_box yMax]}] $row]
        } elseif {!$below && [$row_box yMin] >= $macro_top} {
            lappend rows [list [expr {[$row_box yMin] - $macro_top}] $row]
        }
    }
    set rows [lmap pair [lsort -integer -index 0 $rows] {lindex $pair 1}]
    if {![llength $rows]} {
        error "data_registers: no row off the pin edge of [$macro getName]"
    }

    # Pack the registers in pin order along the nearest row, going on to the next where a row segment is full.
    # Rows of one y that a keep-out cut are segments of their own; each holds the cells that start in it.
    set pairs [lsort -integer -index 0 $pairs]
    set placed 0
    set row_index 0
    set segment_y ""
    set next_free {}
    foreach pair $pairs {
        lassign $pair x inst
        set width [[$inst getMaster] getWidth]
        set done 0
        while {!$done} {
            if {$row_index >= [llength $rows]} {
                error "data_registers: rows off [$macro getName] are full"
            }
            set row [lindex $rows $row_index]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set key [$row getName]
            set free [expr {[dict exists $next_free $key] ? [dict get $next_free $key] : [$row_box xMin]}]
            # Centred on the pin, kept inside the row, and never over the last register placed in it
            set last [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site) * $site}]
            set want [expr {min($x - $width / 2, $last)}]
            set want [expr {max($free, $want)}]
            set want [expr {[$row_box xMin] + (($want - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$want + $width <= [$row_box xMax]} {
                $inst setOrient [$row getOrient]
                $inst setLocation $want [$row_box yMin]
                $inst setPlacementStatus FIRM
                dict set next_free $key [expr {$want + $width}]
                lappend held $inst
                incr placed
                set done 1
            } else {
                incr row_index
            }
        }
    }
    return $placed
}

proc data_registers::place_all {} {
    set total 0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
            set count [place_for $inst]
            puts "data_registers: [$inst getName] $count read-data registers beside its pins"
            incr total $count
            incr macros
        }
    }
    puts "data_registers: $total registers beside $macros SRAMs"
}

# Let the legalizer and the repairs move them again
proc release_data_registers {} {
    foreach inst $data_registers::held {
        $inst setPlacementStatus PLACED
    }
    puts "data_registers: [llength $data_registers::held] registers released after global placement"
}

data_registers::place_all
