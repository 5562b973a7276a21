# lsc_top outline

# Die 2560 x 1600 um, core 30 um inside it, edges on the 0.48 um site and 3.78 um row grid
initialize_floorplan -die_area {0 0 2560 1600} -core_area {30.24 30.24 2529.60 1568.70} -site $::env(PLACE_SITE)
