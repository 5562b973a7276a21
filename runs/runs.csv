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
