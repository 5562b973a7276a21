# lsc_top hand-off views

set view $::env(VIEW_FILE)

# LEF abstract of the routed top
if {[file extension $view] eq ".lef"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set design [$block getName]
    set die [$block getDieArea]

    # Block each signal layer over the whole die, in this session only. Both levels route on all of
    # them from edge to edge, so the gaps between their wires are of no use to the chip.
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set signal_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
            lappend signal_layers [$layer getName]
        }
    }

    # Write the grid layers above them as drawn, so that the straps are obstructions and the taps pins
    write_abstract_lef -bloat_factor 0 $view
    puts "top_views: $view written"

    # Read the abstract back as a cell
    read_lef -library $view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "top_views: $view holds no cell $design"
    }
    set faults {}
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend faults "size [$master getWidth] by [$master getHeight] differs from the die"
    }

    # Hold each pin to the port of the layout
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        lappend faults "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
    }
    set supplies {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend faults "no pin $name"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend faults "pin $name is [$mterm getIoType], port [$bterm getIoType]"
        }
        if {[llength [$mterm getMPins]] != [llength [$bterm getBPins]]} {
            lappend faults "pin $name has [llength [$mterm getMPins]] shapes for [llength [$bterm getBPins]]"
        }
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$mterm getSigType] ne [$bterm getSigType]} {
            lappend faults "supply pin $name is [$mterm getSigType]"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal2"} {
                    lappend faults "supply pin $name has a shape on $layer"
                }
            }
        }
        lappend supplies "$name [$mterm getSigType] [llength [$mterm getMPins]]"
    }

    # Sum the obstructed area of each layer
    set covered {}
    foreach box [$master getObstructions] {
        dict incr covered [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
    }
    set die_area [expr {double([$die dx]) * [$die dy]}]
    foreach layer $signal_layers {
        if {![dict exists $covered $layer] || [dict get $covered $layer] < $die_area} {
            lappend faults "$layer is not blocked over the whole die"
        }
    }
    if {[llength $faults]} {
        error "top_views: $view read back with faults:\n[join $faults \n]"
    }
    puts "top_views: $view read back, [llength [$master getMTerms]] pins as in the layout, supplies [join $supplies {, }]"
    puts "top_views: [join $signal_layers {, }] blocked over the whole die"
    dict for {layer area} $covered {
        if {$layer ni $signal_layers} {
            puts [format "top_views: %s obstructed over %.0f %% of the die" $layer [expr {100.0 * $area / $die_area}]]
        }
    }
    exit
}

# The chip drives every pin of the block and counts its own driver, so a driver in the SDC must not
# enter the view's arcs
proc set_driving_cell {args} {}

# Timing view of one corner from the flat design of both levels
source scripts/flat_load.tcl
set design [[ord::get_db_block] getName]
set library ${design}_$corner
if {$mode ne "func"} {
    set library ${design}_${mode}_$corner
}
write_timing_model -library_name $library -cell_name $design $view
puts "top_views: $view written from the flat design in $mode mode at $corner"
