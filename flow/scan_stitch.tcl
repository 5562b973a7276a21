# Scan chain stitching by location

source flow/$::env(DESIGN_NAME)/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Group scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$inst getName] is clocked by '$root', which has no chain"
    }
    dict lappend by_clock $root $inst
}

# Order each clock's flops along a serpentine of 40 um strips, then cut the order into its chains
set strip [expr {40 * $dbu}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock flops} $by_clock {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set ports [dict get $scan_chains $clock]
    set length [expr {int(ceil([llength $ordered] / double([llength $ports])))}]
    if {$length > 400} {
        error "scan: $clock has [llength $ordered] flops, over 400 in each of [llength $ports] chains"
    }
    set start 0
    foreach port $ports {
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $chain {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
            }
            set previous [$q getNet]
            puts $chain_file "$port $clock [$inst getName]"
        }

        # Drive the scan output through a buffer of its own, in place of the tie
        set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        set drivers [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        foreach old $drivers {
            set tie_net NULL
            if {[$old findITerm A] ne "NULL"} {
                set tie_net [[$old findITerm A] getNet]
            }
            odb::dbInst_destroy $old
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        if {[llength $chain]} {
            lassign [[lindex $chain end] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "scan: chain $port on $clock, [llength $chain] flops"
    }
}
close $chain_file
