# lsc_top scan chains

# Chains 12 to 16 on pclk, 17 to 19 on hclk
set scan_chains {pclk {12 13 14 15 16} hclk {17 18 19}}

# Synchronizer flops stay off the chains
set scan_skip {*_sync.*}
