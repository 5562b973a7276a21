# lsc_top outline of the derivative

# Die 2726.4 x 1704.0 um (1.6:1), where cells, spare sets and macros fill 53.2 % of the core. The core lies
# 30.24 um inside the die, its far edges brought down onto the 0.48 um site and 3.78 um row grid. A die
# 1707 um tall adds a 435th row, whose ground rail in the strip north of the partition meets no TopMetal2
# strap and dropped 1.39 %.
set die_width 2726.4
set die_height 1704.0
set inset 30.24
set site_width 0.48
set row_height 3.78
set core_urx [expr {$inset + floor(($die_width - 2 * $inset) / $site_width + 1e-6) * $site_width}]
set core_ury [expr {$inset + floor(($die_height - 2 * $inset) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $inset $inset $core_urx $core_ury] \
    -site $::env(PLACE_SITE)
