run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
signoff-4,2026-12-25,7ffd797,lsc_sw sign-off (PASS),1.115,0.000,0.062,0,0,1388333,31210
signoff-4,2026-12-25,7ffd797,lsc_top sign-off (PASS),1.114,0.000,0.070,0,0,2958570,5477
signoff-4,2026-12-25,7ffd797,flat func slow (sign-off parasitics),0.919,0.000,0.164,,,,
signoff-4,2026-12-25,7ffd797,flat func fast (sign-off parasitics),3.029,0.000,0.050,,,,
outline-1b,2026-12-25,44dd1c1,lsc_top global route (partition 2120 x 1120 from signoff-4; FAIL: 672 nets for 337 tracks; slacks after the tree),0.215,0.000,0.100,672,,,4570
outline-1a,2026-12-25,44dd1c1,lsc_top global route (partition 2120 x 1092; views of the placed partition),0.427,0.000,0.100,0,,,4484
signoff-5,2026-12-25,764ff2e,lsc_sw sign-off (PASS),0.875,0.000,0.061,0,0,1390817,31642
signoff-5,2026-12-25,764ff2e,lsc_top sign-off (PASS),0.954,0.000,0.078,0,0,2899428,5521
signoff-5,2026-12-25,764ff2e,flat func slow (sign-off parasitics),0.841,0.000,0.148,,,,
signoff-5,2026-12-25,764ff2e,flat func fast (sign-off parasitics),2.952,0.000,0.043,,,,
release-1,2026-12-25,41a0aff,lsc_sw signoff run --release on the signoff-5 build (PASS),0.875,0.000,0.061,0,0,1390817,31642
release-1,2026-12-25,41a0aff,lsc_top signoff run --release on the signoff-5 build (PASS),0.954,0.000,0.078,0,0,2899428,5521
signoff-7,2026-12-26,b68425b,lsc_sw sign-off (PASS; release 1.0 rebuilt),0.875,0.000,0.061,0,0,1390817,31642
signoff-7,2026-12-26,b68425b,lsc_top sign-off (PASS; release 1.0 rebuilt),0.954,0.000,0.078,0,0,2899428,5521
signoff-7,2026-12-26,b68425b,flat func slow release 1.0 (sign-off parasitics),0.841,0.000,0.148,,,,
signoff-7,2026-12-26,b68425b,flat func fast release 1.0 (sign-off parasitics),2.952,0.000,0.043,,,,
signoff-7,2026-12-26,b68425b,lsc_top_eco sign-off (PASS; release 1.1 ECO on release 1.0's routed top),0.954,0.000,0.077,0,0,2900311,5564
signoff-7,2026-12-26,b68425b,flat func slow release 1.1 (sign-off parasitics),0.841,0.000,0.145,,,,
signoff-7,2026-12-26,b68425b,flat func fast release 1.1 (sign-off parasitics),2.952,0.000,0.043,,,,
release-2,2026-12-26,f409663,lsc_top_eco signoff run --release on the signoff-7 build (PASS),0.954,0.000,0.077,0,0,2900311,5564
trial-g115-1,2026-12-26,ff74bc4,flat func slow release 1.1 at 8.695 ns (signoff-7 parasitics; 18 failing ends),-0.172,,0.043,,,,
signoff-8,2026-12-26,36c7e90,lsc_sw sign-off (PASS; release 1.0 rebuilt),0.875,0.000,0.061,0,0,1390817,31642
signoff-8,2026-12-26,36c7e90,lsc_top sign-off (PASS; release 1.0 rebuilt),0.954,0.000,0.078,0,0,2899428,5521
signoff-8,2026-12-26,36c7e90,lsc_top_eco sign-off (PASS; release 1.1 ECO rebuilt),0.954,0.000,0.077,0,0,2900311,5564
signoff-8,2026-12-26,36c7e90,lsc_sw_g115 sign-off (PASS; release 1.2 at 8.695 ns),0.341,0.000,0.076,0,0,1385426,31139
signoff-8,2026-12-26,36c7e90,lsc_top_g115 sign-off (PASS; release 1.2 at 8.695 ns),0.450,0.000,0.061,0,0,2898791,5416
signoff-8,2026-12-26,36c7e90,flat func slow release 1.2 (sign-off parasitics),0.280,0.000,0.197,,,,
signoff-8,2026-12-26,36c7e90,flat func fast release 1.2 (sign-off parasitics),2.144,0.000,0.043,,,,
release-3,2026-12-26,3a9f81c,lsc_sw_g115 signoff run --release on the signoff-8 build (PASS),0.341,0.000,0.076,0,0,1385426,31139
release-3,2026-12-26,3a9f81c,lsc_top_g115 signoff run --release on the signoff-8 build (PASS),0.450,0.000,0.061,0,0,2898791,5416
spares-1,2026-12-26,453d286,lsc_sw spare ECO on signoff-8's release 1.2 (48 sets; 720 cells added; final stage slow wns and fast hold),0.335,0.000,0.081,0,0,1395093,31859
spares-1,2026-12-26,453d286,lsc_top spare ECO on signoff-8's release 1.2 (20 sets and 14 parts; 423 cells added; final stage),0.452,0.000,0.087,0,0,2904593,5839
record-13,2026-12-26,3fcc1b8,lsc_sw_spares signoff run --record on the spares-1 build (PASS),0.341,0.000,0.076,0,0,1395093,31859
record-13,2026-12-26,3fcc1b8,lsc_top_spares signoff run --record on the spares-1 build (PASS),0.450,0.000,0.061,0,0,2904593,5839
signoff-9,2026-12-26,feb52b8,lsc_sw sign-off (PASS; release 1.0 rebuilt),0.875,0.000,0.061,0,0,1390820,31642
signoff-9,2026-12-26,feb52b8,lsc_top sign-off (PASS; release 1.0 rebuilt),0.954,0.000,0.078,0,0,2899439,5521
signoff-9,2026-12-26,feb52b8,lsc_top_eco sign-off (PASS; release 1.1 ECO rebuilt),0.954,0.000,0.077,0,0,2900312,5564
signoff-9,2026-12-26,feb52b8,lsc_sw_g115 sign-off (PASS; release 1.2 rebuilt),0.341,0.000,0.076,0,0,1385426,31139
signoff-9,2026-12-26,feb52b8,lsc_top_g115 sign-off (PASS; release 1.2 rebuilt),0.450,0.000,0.061,0,0,2898791,5416
signoff-9,2026-12-26,feb52b8,lsc_sw_spares sign-off (PASS; release 1.3 spares at 8.695 ns),0.341,0.000,0.076,0,0,1395093,31859
signoff-9,2026-12-26,feb52b8,lsc_top_spares sign-off (PASS; release 1.3 spares at 8.695 ns),0.450,0.000,0.061,0,0,2904594,5839
signoff-9,2026-12-26,feb52b8,flat func slow release 1.3 (sign-off parasitics),0.278,0.000,0.198,,,,
signoff-9,2026-12-26,feb52b8,flat func fast release 1.3 (sign-off parasitics),2.141,0.000,0.043,,,,
release-4,2026-12-26,feb52b8,lsc_sw_spares signoff run --release on the signoff-9 build (PASS),0.341,0.000,0.076,0,0,1395093,31859
release-4,2026-12-26,feb52b8,lsc_top_spares signoff run --release on the signoff-9 build (PASS),0.450,0.000,0.061,0,0,2904594,5839
metal-eco-1,2026-12-26,135ec8f,lsc_sw metal change on a release 1.3 build of b6ffd09 (4 nets rerouted; final stage slow wns and fast hold),0.335,0.000,0.081,0,0,1395093,31859
metal-eco-1,2026-12-26,135ec8f,lsc_top metal change on a release 1.3 build of b6ffd09 (7 nets rerouted; final stage),0.452,0.000,0.087,0,0,2904593,5839
record-14,2026-12-26,bf27550,lsc_sw_metal_eco signoff run --record on the metal-eco-1 build (PASS),0.341,0.000,0.076,0,0,1395093,31859
record-14,2026-12-26,bf27550,lsc_top_metal_eco signoff run --record on the metal-eco-1 build (PASS),0.450,0.000,0.061,0,0,2904593,5839
signoff-10,2026-12-26,b6ffd09,lsc_sw sign-off (PASS; release 1.0 on a new machine; run stopped in release 1.2),0.875,0.000,0.061,0,0,1390820,31642
signoff-10,2026-12-26,b6ffd09,lsc_top sign-off (PASS; release 1.0 on a new machine; run stopped in release 1.2),0.954,0.000,0.078,0,0,2899439,5521
signoff-10,2026-12-26,b6ffd09,lsc_top_eco sign-off (PASS; release 1.1 on a new machine; run stopped in release 1.2),0.954,0.000,0.077,0,0,2900312,5564
signoff-11,2026-12-26,62a929c,lsc_sw sign-off (PASS; release 1.0 rebuilt),0.875,0.000,0.061,0,0,1390820,31642
signoff-11,2026-12-26,62a929c,lsc_top sign-off (PASS; release 1.0 rebuilt),0.954,0.000,0.078,0,0,2899439,5521
signoff-11,2026-12-26,62a929c,lsc_top_eco sign-off (PASS; release 1.1 ECO rebuilt),0.954,0.000,0.077,0,0,2900312,5564
signoff-11,2026-12-26,62a929c,lsc_sw_g115 sign-off (PASS; release 1.2 rebuilt),0.341,0.000,0.076,0,0,1385426,31139
signoff-11,2026-12-26,62a929c,lsc_top_g115 sign-off (PASS; release 1.2 rebuilt),0.450,0.000,0.061,0,0,2898791,5416
signoff-11,2026-12-26,62a929c,lsc_sw_spares sign-off (PASS; release 1.3 rebuilt),0.341,0.000,0.076,0,0,1395093,31859
signoff-11,2026-12-26,62a929c,lsc_top_spares sign-off (PASS; release 1.3 rebuilt),0.450,0.000,0.061,0,0,2904594,5839
signoff-11,2026-12-26,62a929c,lsc_sw_metal_eco sign-off (PASS; release 1.3.1 metal change at 8.695 ns),0.341,0.000,0.076,0,0,1395093,31859
signoff-11,2026-12-26,62a929c,lsc_top_metal_eco sign-off (PASS; release 1.3.1 metal change at 8.695 ns),0.450,0.000,0.061,0,0,2904594,5839
signoff-11,2026-12-26,62a929c,flat func slow release 1.3.1 (sign-off parasitics),0.278,0.000,0.198,,,,
signoff-11,2026-12-26,62a929c,flat func fast release 1.3.1 (sign-off parasitics),2.141,0.000,0.043,,,,
release-5,2026-12-26,62a929c,lsc_sw_metal_eco signoff run --release on the signoff-11 build (PASS),0.341,0.000,0.076,0,0,1395093,31859
release-5,2026-12-26,62a929c,lsc_top_metal_eco signoff run --release on the signoff-11 build (PASS),0.450,0.000,0.061,0,0,2904594,5839
power-1,2026-12-26,62a929c,workload power breakdown of release 1.3.1 from the signoff-11 folders (75.01 mW block; 56.21 partition),,,,,,,
power-2,2026-12-26,7ea1e42,release 1.4 layouts judged by the sign-off's power check (block 66.25 mW; 75.00 with release 1.3.1's RTL),,,,,,,
record-15,2026-12-27,7ea1e42,lsc_sw_low_power signoff run --record on the development build (PASS; 47.59 mW),0.346,0.000,0.060,0,0,1383971,30142
record-15,2026-12-27,7ea1e42,lsc_top_low_power signoff run --record on the development build (PASS; block 66.25 mW),0.495,0.000,0.090,0,0,2905940,6003
checks-2,2026-12-27,7ea1e42,flat func slow release 1.4 (sign-off parasitics),0.187,0.000,0.216,,,,
checks-2,2026-12-27,7ea1e42,flat func fast release 1.4 (sign-off parasitics),2.084,0.000,0.042,,,,
signoff-12,2026-12-27,41403f2,lsc_sw sign-off (PASS; release 1.0 rebuilt),0.875,0.000,0.061,0,0,1390820,31642
signoff-12,2026-12-27,41403f2,lsc_top sign-off (PASS; release 1.0 rebuilt),0.954,0.000,0.078,0,0,2899439,5521
signoff-12,2026-12-27,41403f2,lsc_top_eco sign-off (PASS; release 1.1 ECO rebuilt),0.954,0.000,0.077,0,0,2900312,5564
signoff-12,2026-12-27,41403f2,lsc_sw_g115 sign-off (PASS; release 1.2 rebuilt),0.341,0.000,0.076,0,0,1385426,31139
signoff-12,2026-12-27,41403f2,lsc_top_g115 sign-off (PASS; release 1.2 rebuilt),0.450,0.000,0.061,0,0,2898791,5416
signoff-12,2026-12-27,41403f2,lsc_sw_spares sign-off (PASS; release 1.3 rebuilt),0.341,0.000,0.076,0,0,1395093,31859
signoff-12,2026-12-27,41403f2,lsc_top_spares sign-off (PASS; release 1.3 rebuilt),0.450,0.000,0.061,0,0,2904594,5839
signoff-12,2026-12-27,41403f2,lsc_sw_metal_eco sign-off (PASS; release 1.3.1 rebuilt),0.341,0.000,0.076,0,0,1395093,31859
signoff-12,2026-12-27,41403f2,lsc_top_metal_eco sign-off (PASS; release 1.3.1 rebuilt),0.450,0.000,0.061,0,0,2904594,5839
signoff-12,2026-12-27,41403f2,lsc_sw_low_power sign-off (PASS; release 1.4 at 8.695 ns; 47.59 mW),0.346,0.000,0.060,0,0,1383971,30142
signoff-12,2026-12-27,41403f2,lsc_top_low_power sign-off (PASS; release 1.4 at 8.695 ns; block 66.26 mW),0.506,0.000,0.087,0,0,2905976,6007
signoff-12,2026-12-27,41403f2,flat func slow release 1.4 (sign-off parasitics),0.187,0.000,0.216,,,,
signoff-12,2026-12-27,41403f2,flat func fast release 1.4 (sign-off parasitics),2.090,0.000,0.042,,,,
release-6,2026-12-27,41403f2,lsc_sw_low_power signoff run --release on the signoff-12 build (PASS),0.346,0.000,0.060,0,0,1383971,30142
release-6,2026-12-27,41403f2,lsc_top_low_power signoff run --release on the signoff-12 build (PASS; block 66.26 mW),0.506,0.000,0.087,0,0,2905976,6007
derivative-1,2026-12-27,5e76d79,lsc_sw_1k sign-off (FAIL: record had no row; release 2.0 first pass),0.105,0.000,0.084,0,0,1726801,30085
derivative-1,2026-12-27,5e76d79,lsc_top_1k sign-off (FAIL: levels and record; release 2.0 first pass),0.389,0.000,0.075,0,0,3344589,5589
derivative-1,2026-12-27,12ae5ca,lsc_sw_1k sign-off with --record on the derivative-1 build (PASS),0.105,0.000,0.084,0,0,1726801,30085
derivative-1,2026-12-27,12ae5ca,lsc_top_1k sign-off with --record on the derivative-1 build (PASS; block 79.07 mW),0.389,0.000,0.075,0,0,3344589,5589
derivative-1,2026-12-27,5e76d79,flat func slow release 2.0 (sign-off parasitics),0.043,0.000,0.218,,,,
derivative-1,2026-12-27,5e76d79,flat func fast release 2.0 (sign-off parasitics),2.146,0.000,0.055,,,,
closure-1,2026-12-27,9090594,lsc_sw_1k sign-off with --record (PASS; release 2.0 with spare sets),0.208,0.000,0.070,0,0,1738387,31333
closure-1,2026-12-27,9090594,lsc_top_1k sign-off with --record (PASS; block 78.95 mW; die 2726.4 x 1704.0 um),0.440,0.000,0.087,0,0,3355182,6599
closure-1,2026-12-27,9090594,flat func slow release 2.0 (sign-off parasitics),0.183,0.000,0.219,,,,
closure-1,2026-12-27,9090594,flat func fast release 2.0 (sign-off parasitics),2.066,0.000,0.055,,,,
release-7,2026-12-27,d4388f8,lsc_sw_1k signoff run --release on the closure-1 build (PASS; 30 passed),0.208,0.000,0.070,0,0,1738387,31333
release-7,2026-12-27,d4388f8,lsc_top_1k signoff run --release on the closure-1 build (PASS; 31 passed),0.440,0.000,0.087,0,0,3355182,6599
repair-1,2026-12-27,2d2a7ed,lsc_sw_1k sign-off with --record (PASS; five port repairs; laid out at 8782a92),0.172,0.000,0.060,0,0,,
repair-1,2026-12-27,0950762,lsc_top_1k sign-off with --record (FAIL: gatesim; the bench's scan_out check read the top's own chains),0.391,0.000,0.090,0,0,,
repair-1,2026-12-27,0b4eb6d,lsc_sw_low_power sign-off with --record (PASS; five port repairs),0.289,0.000,0.083,0,0,,
repair-1,2026-12-28,0afb98e,lsc_top_low_power sign-off with --record (PASS; block 66.57 mW against 67.5),0.162,0.000,0.076,0,0,,
repair-1,2026-12-28,0afb98e,lsc_top_1k sign-off with --record (PASS; block 79.19 mW),0.391,0.000,0.090,0,0,,
repair-1,2026-12-28,0afb98e,flat func slow release 1.4 (sign-off parasitics; FAIL at coef_ready),-0.070,-0.070,0.201,,,,
repair-1,2026-12-28,0afb98e,flat func fast release 1.4 (sign-off parasitics),1.705,0.000,0.053,,,,
repair-1,2026-12-28,0afb98e,flat func slow release 2.0 (sign-off parasitics),0.139,0.000,0.207,,,,
repair-1,2026-12-28,0afb98e,flat func fast release 2.0 (sign-off parasitics),1.960,0.000,0.048,,,,
repair-2,2026-12-28,283522f,lsc_sw_low_power sign-off (PASS; the DEF of run repair-1),0.289,0.000,0.083,0,0,,
repair-2,2026-12-28,283522f,lsc_top_low_power sign-off with --record (PASS; ready paths sized up after routing),0.233,0.000,0.076,0,0,,
repair-2,2026-12-28,283522f,flat func slow release 1.4 (sign-off parasitics; coef_ready +0.203; skew 0.699 FAIL),0.085,0.000,0.201,,,,
repair-2,2026-12-28,283522f,flat func fast release 1.4 (sign-off parasitics),1.736,0.000,0.053,,,,
repair-2,2026-12-28,7e410b0,trial a release 2.0 flat func slow (--only timing parasitics; uncommitted flow variant; skew 0.539; not kept),-0.125,-0.125,0.335,,,,
repair-2,2026-12-28,7e410b0,trial a release 1.4 flat func slow (--only timing parasitics; uncommitted flow variant; skew 0.996; clocks FAIL; not kept),-0.389,-2.594,0.179,,,,
repair-2,2026-12-28,7e410b0,trial b release 2.0 flat func slow (--only timing parasitics; uncommitted flow variant; skew 0.585; error macro +0.012 fast; not kept),-0.063,-0.101,0.339,,,,
repair-2,2026-12-28,7e410b0,trial b release 1.4 flat func slow (--only timing parasitics; uncommitted flow variant; skew 0.757; not kept),-0.248,-0.296,0.198,,,,
repair-2,2026-12-28,283522f,trial c release 2.0 flat func slow (--only timing parasitics; uncommitted step after routing; skew 0.642; not kept),-0.057,-0.057,0.212,,,,
repair-2,2026-12-28,283522f,trial d release 1.4 flat func slow (--only timing parasitics; uncommitted step after routing; skew 0.699; clocks FAIL; not kept),0.183,0.000,0.291,,,,
repair-2,2026-12-28,283522f,lsc_sw_1k sign-off with --record (PASS; the DEF of run repair-1),0.172,0.000,0.060,0,0,,
repair-2,2026-12-28,283522f,lsc_top_1k sign-off with --record (PASS; the DEF of run repair-1; block 79.19 mW),0.391,0.000,0.090,0,0,,
repair-2,2026-12-28,283522f,flat func slow release 2.0 (sign-off parasitics; error macro +0.014 fast FAIL),0.139,0.000,0.207,,,,
repair-2,2026-12-28,283522f,flat func fast release 2.0 (sign-off parasitics),1.960,0.000,0.048,,,,
balance-1,2026-12-28,4e1354c,lsc_sw_low_power sign-off with --record (PASS),0.289,0.000,0.093,0,0,,
balance-1,2026-12-28,4e1354c,lsc_top_low_power sign-off with --record (PASS; block 66.83 mW),0.278,0.000,0.090,0,0,,
balance-1,2026-12-28,4e1354c,flat func slow release 1.4 (sign-off parasitics; skew 0.541 PASS),0.108,0.000,0.202,,,,
balance-1,2026-12-28,4e1354c,flat func fast release 1.4 (sign-off parasitics),1.971,0.000,0.058,,,,
balance-1,2026-12-28,4e1354c,lsc_sw_1k sign-off with --record (PASS; the DEF of run rate-1),0.112,0.000,0.037,0,0,,
balance-1,2026-12-28,4e1354c,lsc_top_1k sign-off with --record (PASS; the DEF of run rate-1; block 79.37 mW),0.266,0.000,0.075,0,0,,
balance-1,2026-12-28,4e1354c,flat func slow release 2.0 (sign-off parasitics; skew 0.738 FAIL),-0.151,-0.151,0.199,,,,
balance-1,2026-12-28,4e1354c,flat func fast release 2.0 (sign-off parasitics),1.976,0.000,0.020,,,,
