# lsc_top shift mode, release 1.2 (115 MHz grade)

set mode shift
source constraints/lsc_top_g115.sdc
