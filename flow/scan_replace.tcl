# Scan flop replacement

source flow/$::env(DESIGN_NAME)/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every plain flop but the synchronizers by the scan flop of its size. The SCD pins hang on
# scan_en until the chains are stitched after global placement.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q_only size]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$size] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced, $kept synchronizer flops kept plain"
