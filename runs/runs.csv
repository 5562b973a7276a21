run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
signoff-4,2026-12-25,7ffd797,lsc_sw sign-off (PASS),1.115,0.000,0.062,0,0,1388333,31210
signoff-4,2026-12-25,7ffd797,lsc_top sign-off (PASS),1.114,0.000,0.070,0,0,2958570,5477
signoff-4,2026-12-25,7ffd797,flat func slow (sign-off parasitics),0.919,0.000,0.164,,,,
signoff-4,2026-12-25,7ffd797,flat func fast (sign-off parasitics),3.029,0.000,0.050,,,,
