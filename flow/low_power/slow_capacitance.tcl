# Capacitance at the sign-off's slow extraction (release 1.4's top)
#
# Sourced by the routing stage after the downsizing steps, where the level's settings name it. The sign-off
# reads the slow corner's wire capacitance as the nominal extraction's times SLOW_WIRE_CAP_SCALE (1.12 for
# the kit's rules), where the routing stage's own rounds judge the nominal extraction against the limits.
# In a trial of the flat clock step a partition reset mux of the top (sg13g2_mux2_1) read 316 fF there
# against its limit of 300 fF, and under the limit here. Each driver whose net would break its Liberty limit
# at that scale is sized up a step, and its nets routed again, in up to three rounds.

set block [ord::get_db_block]
set scale $::env(SLOW_WIRE_CAP_SCALE)

# Output pin limits of the slow standard-cell library, by cell and pin
set limits [dict create]
foreach lib $::env(LIB_FILES) {
    if {![string match *sg13g2_stdcell_slow* $lib]} {
        continue
    }
    set cell ""
    set pin ""
    set stream [open $lib]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    close $stream
}
if {![dict size $limits]} {
    error "slow_capacitance: no output limits read from the slow standard-cell library"
}

# Drivers whose nets break their limits at the scale
proc slow_capacitance_drivers {limits scale} {
    set drivers {}
    set worst 0.0
    set worst_net ""
    set worst_total 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set pins 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
                set port [expr {$pin eq "" ? "" : [get_property $pin liberty_port]}]
                if {$port ne ""} {
                    set pins [expr {$pins + [get_property $port capacitance]}]
                }
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
        if {![dict exists $limits $key]} {
            continue
        }
        # Wire capacitance of the extraction in pF: ground and coupling
        set wire [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) * 1e-3}]
        set total [expr {$wire * $scale + $pins}]
        if {$total / [dict get $limits $key] > $worst} {
            set worst [expr {$total / [dict get $limits $key]}]
            set worst_net [$net getName]
            set worst_total $total
        }
        if {$total > [dict get $limits $key]} {
            lappend drivers [list [$driver getInst] $total [dict get $limits $key]]
        }
    }
    puts [format "slow_capacitance: nearest its limit is net %s, %.0f fF at %.0f %% of it" $worst_net \
        [expr {$worst_total * 1e3}] [expr {100.0 * $worst}]]
    return $drivers
}

for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set drivers [slow_capacitance_drivers $limits $scale]
    if {![llength $drivers]} {
        puts "slow_capacitance: no driver over its limit with the wires at $scale times"
        break
    }
    if {$round == 4} {
        error "slow_capacitance: [llength $drivers] drivers still over their limits after three rounds"
    }
    global_route -start_incremental
    remove_fillers
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }
    set resized [dict create]
    foreach entry $drivers {
        lassign $entry inst total limit
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
            error "slow_capacitance: [$inst getName] ($master) has no size to step to"
        }
        set step 0
        foreach library [[ord::get_db] getLibs] {
            foreach lib_master [$library getMasters] {
                if {[regexp "^${family}(\[0-9\]+)\$" [$lib_master getName] -> candidate] && $candidate > $size &&
                    ($step == 0 || $candidate < $step)} {
                    set step $candidate
                }
            }
        }
        if {!$step} {
            error "slow_capacitance: [$inst getName] ($master) is over its limit at its largest size"
        }
        $inst swapMaster [[ord::get_db] findMaster ${family}$step]
        dict set resized [$inst getName] 1
        puts [format "slow_capacitance: %s sized from %s to %s%d, %.0f fF against %.0f fF" [$inst getName] $master \
            $family $step [expr {$total * 1e3}] [expr {$limit * 1e3}]]
    }
    detailed_placement
    check_placement
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            continue
        }
        if {[dict exists $resized $name] || [dict get $placed $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "slow_capacitance: round $round, [dict size $resized] drivers sized up, [dict size $nets] nets to route again"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_slow_capacitance_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    puts "slow_capacitance: [check_antennas] antenna violations after routing again"
    check_wiring
}
