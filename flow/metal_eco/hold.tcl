# Hold and release of the released layout

# Hold every net but the changed ones, and every cell. The router may move a loaded wire to make way, so
# each held net also gets a special copy of its metal, which the router never moves; the vias need no copy,
# since the metal around them stays.
proc hold_layout {block changed} {
    set ::held_nets {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set copies 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getName] in $changed || [$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set copy [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set box [$shape getBox]
                odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                incr copies
            }
        }
        $net setSpecial
        lappend ::held_nets $net
    }
    set ::placement {}
    foreach inst [$block getInsts] {
        dict set ::placement [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
    puts "metal_eco: [llength $::held_nets] nets held by $copies copied shapes, [dict size $::placement] cells held"
}

# Take the copies off and give the cells back their release 1.3 state before the database is saved
proc release_layout {block} {
    foreach net $::held_nets {
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
    }
    dict for {name status} $::placement {
        [$block findInst $name] setPlacementStatus $status
    }
}
