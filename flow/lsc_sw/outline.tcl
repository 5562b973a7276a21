# lsc_sw outline

# Die 2120 x 1092 um; core edges on the 0.48 um site and 3.78 um row grid
initialize_floorplan -die_area {0 0 2120 1092} -core_area {4.80 7.56 2114.88 1088.64} -site $::env(PLACE_SITE)
