# lsc_sw scan chains

# Chains 0 to 11, all on pclk
set scan_chains {pclk {0 1 2 3 4 5 6 7 8 9 10 11}}

# lsc_sw has no synchronizer
set scan_skip {}
