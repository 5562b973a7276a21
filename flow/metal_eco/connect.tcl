# Metal change: check the mapping and reconnect

set ::env(ODB_FILE) $::env(START_ODB)
source flow/load.tcl
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# The level's mapping; the mapping probe gives a wrong copy in METAL_ECO_MAPPING
if {[info exists ::env(METAL_ECO_MAPPING)]} {
    source $::env(METAL_ECO_MAPPING)
} else {
    source flow/metal_eco/$design.tcl
}

# Find every instance, pin and net of the mapping, and stop at the first that is not as mapped
proc mapped_iterm {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: instance $inst_name is missing"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}
foreach driver $drivers {
    lassign $driver net_name inst_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_eco: net $net_name is missing"
    }
    set iterm [mapped_iterm $block $inst_name $pin_name]
    if {[$iterm getNet] ne $net} {
        error "metal_eco: $inst_name/$pin_name does not drive $net_name"
    }
}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: new net $name exists already"
    }
}
foreach edit $edits {
    lassign $edit inst_name pin_name from_name to_name
    set iterm [mapped_iterm $block $inst_name $pin_name]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$found ne $from_name} {
        error "metal_eco: $inst_name/$pin_name is on '$found', the mapping names '$from_name'"
    }
    if {$to_name ni $new_nets && [$block findNet $to_name] eq "NULL"} {
        error "metal_eco: net $to_name is missing"
    }
}
puts "metal_eco: $design, [llength $edits] pins, [llength $drivers] drivers and [llength $new_nets] new nets as mapped"

# Make the new nets and move the pins
foreach name $new_nets {
    odb::dbNet_create $block $name
}
set changed {}
foreach edit $edits {
    lassign $edit inst_name pin_name from_name to_name
    set iterm [mapped_iterm $block $inst_name $pin_name]
    $iterm disconnect
    $iterm connect [$block findNet $to_name]
    puts "metal_eco: $inst_name/$pin_name from '$from_name' to '$to_name'"
    foreach name [list $from_name $to_name] {
        if {$name ne "" && $name ni $changed} {
            lappend changed $name
        }
    }
}

# Take the wire off every changed net, so that the router draws each anew
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "metal_eco: $name, [llength [$net getITerms]] pins, wire removed"
}
set file [open $::env(RESULTS_DIR)/changed_nets.txt w]
puts $file [join $changed \n]
close $file

# Save
write_db $::env(RESULTS_DIR)/5_1_connect.odb
puts "metal_eco: $design reconnected, [llength $changed] nets to route"
