# lsc_top pins at their released places (release 1.2)
#
# The grade is a drop-in for the released block, so every signal pin goes to the centre and layer that the
# released LEF's pin table gives (PIN_TABLE), with release 1.0's pin shapes, instead of being placed anew
# from the grade's own placement. A pin that the table lacks, or a table row for a missing port, stops the
# floorplan.

set table [open $::env(PIN_TABLE)]
set rows 0
set placed {}
foreach line [split [read $table] "\n"] {
    if {![regexp {^(\S+)\s+(input|output|inout)\s+(Metal\d)\s+(north|south|east|west)\s+([\d.]+)\s+([\d.]+)$} $line \
            -> name direction layer edge x y]} {
        continue
    }
    incr rows
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "released_pins: $name of the pin table is no port of the design"
    }

    # Pin shapes of release 1.0: the pclk entry is wider, edge pins point into the die
    if {$name eq "pclk"} {
        set size {0.4 2.0}
    } elseif {$edge in {north south}} {
        set size {0.2 0.72}
    } else {
        set size {0.72 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    dict set placed $name 1
}
close $table

foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed $name]} {
        error "released_pins: port $name is not in the pin table"
    }
}
puts "released_pins: $rows signal pins placed from $::env(PIN_TABLE)"
