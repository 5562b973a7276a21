# lsc_sw outline of the derivative

# Die 2300 x 1200 um; core edges on the 0.48 um site and 3.78 um row grid, 4.80 um in from the west and east
# edges and 7.56 um from the south and north ones, as release 1.4's
set die_width 2300.0
set die_height 1200.0
set site_width 0.48
set row_height 3.78
set core_llx 4.80
set core_lly 7.56
set core_urx [expr {$core_llx + floor(($die_width - 2 * $core_llx) / $site_width + 1e-6) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - 2 * $core_lly) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $::env(PLACE_SITE)
