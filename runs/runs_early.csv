# Runs before signoff-4, kept for the record. Their commit column names the last commit before the run, but each was built from a working tree with later edits, so none can be rebuilt from that commit. Each run's record (runs/RUN.rst) describes it.
run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,2026-12-25,0e60c48,lsc_sw synthesis H_TAPS=2,-0.871,-31.485,,,,1193848,19444
synth-1,2026-12-25,0e60c48,lsc_top synthesis,0.845,0.000,,,,547206,3236
synth-1,2026-12-25,0e60c48,lsc_sw synthesis H_TAPS=4,-1.004,-36.540,,,,1253069,24591
place-1,2026-12-25,0e60c48,lsc_sw placement,-1.077,-9.035,,,,1269642,22407
place-1,2026-12-25,0e60c48,lsc_top placement,-0.734,-1.820,,,,2955152,5749
place-2,2026-12-25,0e60c48,lsc_sw placement,-0.036,-0.036,-0.634,,,1269286,22471
place-2,2026-12-25,0e60c48,lsc_top placement,0.373,0.000,-0.462,,,2974775,5803
place-2,2026-12-25,0e60c48,lsc_sw placement H_TAPS=4,-0.367,-0.367,-0.601,,,1335334,27903
place-2,2026-12-25,0e60c48,lsc_top placement H_TAPS=4,-0.078,-0.137,-0.422,,,2955544,5763
layout-1,2026-12-25,015acbf,lsc_sw final slow (tree skew limit 0.25 ns),0.104,0.000,0.194,0,0,1368313,28202
layout-1,2026-12-25,015acbf,lsc_sw final fast,2.436,0.000,0.074,0,0,1368313,28202
layout-2,2026-12-25,015acbf,lsc_sw final slow (tree skew limit 0.15 ns),1.159,0.000,0.174,0,0,1389904,29021
layout-2,2026-12-25,015acbf,lsc_sw final fast,2.519,0.000,0.063,0,0,1389904,29021
layout-3,2026-12-25,015acbf,lsc_sw final slow,1.095,0.000,0.189,0,0,1388768,28893
layout-3,2026-12-25,015acbf,lsc_sw final fast,2.558,0.000,0.073,0,0,1388768,28893
layout-3,2026-12-25,015acbf,lsc_top final slow,0.819,0.000,0.228,0,0,2955999,3953
layout-3,2026-12-25,015acbf,lsc_top final fast,3.001,0.000,0.078,0,0,2955999,3953
layout-4,2026-12-25,015acbf,lsc_sw final slow (port buffers),1.006,0.000,0.155,0,0,1388333,29438
layout-4,2026-12-25,015acbf,lsc_sw final fast,2.404,0.000,0.076,0,0,1388333,29438
layout-4,2026-12-25,015acbf,lsc_top final slow (port buffers),0.881,0.000,0.229,0,0,2960419,4559
layout-4,2026-12-25,015acbf,lsc_top final fast,2.829,0.000,0.080,0,0,2960419,4559
layout-4,2026-12-25,015acbf,flat func slow,1.006,0.000,0.155,,,,
layout-4,2026-12-25,015acbf,flat func fast,2.935,0.000,0.075,,,,
layout-5,2026-12-25,015acbf,lsc_top final slow (north channel rows for diodes),1.132,0.000,0.270,0,0,2958158,4454
layout-5,2026-12-25,015acbf,lsc_top final fast,2.900,0.000,0.085,0,0,2958158,4454
signoff-2,2026-12-25,015acbf,lsc_sw sign-off (FAIL: structure mutants record),1.115,0.000,0.062,0,0,1388333,31210
signoff-2,2026-12-25,015acbf,lsc_top sign-off (FAIL: structure antenna levels record),0.383,0.000,0.078,0,0,2960419,5651
signoff-3,2026-12-25,015acbf,lsc_sw sign-off (FAIL: bench coverage mutants gatesim structure),1.115,0.000,0.062,0,0,1388333,31210
signoff-3,2026-12-25,015acbf,lsc_top sign-off (OPEN: levels),1.016,0.000,0.068,0,0,2958158,5477
signoff-3,2026-12-25,015acbf,flat func slow (sign-off parasitics),0.870,0.000,0.155,,,,
signoff-3,2026-12-25,015acbf,flat func fast (sign-off parasitics),2.921,0.000,0.025,,,,
layout-6,2026-12-25,015acbf,lsc_top final slow (top tree skew limit 0.08 ns),1.108,0.000,0.196,0,0,2958570,
layout-6,2026-12-25,015acbf,lsc_top final fast,2.871,0.000,0.066,0,0,2958570,
layout-6,2026-12-25,015acbf,flat func slow (flow extraction),1.006,0.000,0.155,,,,
layout-6,2026-12-25,015acbf,flat func fast (flow extraction),3.025,0.000,0.059,,,,
