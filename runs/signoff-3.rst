Sign-off with port buffers, north-channel diodes and the new testbench
======================================================================

``make signoff`` rebuilt both levels from a clean build folder (the partition as in run layout-4, the top
as in run layout-5; both came out with the same figures), wrote the hand-off folder, ran the sign-off
command on each level with ``--record``, and the own checks.

::

  SIGNOFF FAIL lsc_sw (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, structure
  SIGNOFF OPEN lsc_top (not signed off): 29 passed; open: levels

Every layout check of both levels passed: placement, macros, grid, antenna, routing (no router
violation), DRC (the kit's decks with the extra rules, 1,402 s for the partition and 585 s for the top),
LVS, parasitics, slack, clocks, electrical and IR. The top's antenna check, which failed on 9 nets in run
signoff-2, passed.

The partition's failures all come from testbench runs that outlast their watchdogs, on the RTL and on
both netlists alike, after the reset and standby runs were given 32-line frames:

::

  FAIL  bench        fail run/test=standby,h_taps=4: BENCH FAIL, after: [ 500000.0 ns] watchdog: test standby still running after 500 us
  FAIL  gatesim      16 of 24 items passed (resets, resets_sweep and standby on synth and final)
  ERROR mutants      with no mutant on, run test=resets,h_taps=4 of lsc_tb does not pass on the RTL as Yosys reads it
  FAIL  structure    fail unread_input: cfg_src_width[10]

These stand in the pending list with their causes; the top is open only because the partition's report
is not PASS.

Own checks, flat over both levels with the sign-off's parasitics:

=============  ==========  ==========  ==========  ====================  ==========  =============
Mode           Corner      Setup (ns)  Hold (ns)   Insertion (ns)        Skew (ns)   Clock slew
=============  ==========  ==========  ==========  ====================  ==========  =============
func           slow        0.870       0.155       1.679 to 2.251        0.572       0.255 ns
func           fast        2.921       0.025       0.711 to 0.935        0.224       0.144 ns
standby        slow        1.083       0.270       1.844 to 2.251        0.407       0.255 ns
standby        fast        3.397       0.057       0.748 to 0.935        0.186       0.144 ns
shift          slow        2.984       0.155       1.679 to 2.251        0.572       0.255 ns
shift          fast        7.082       0.025       0.711 to 0.935        0.224       0.144 ns
capture        slow        0.870       0.155       1.679 to 2.251        0.572       0.255 ns
capture        fast        2.921       0.025       0.711 to 0.935        0.224       0.144 ns
=============  ==========  ==========  ==========  ====================  ==========  =============

::

  utilization: 51.29% of the top's core of 3.845 mm2 (limit 53%) PASS
  topmetal2: PASS (no pair of TopMetal2 lines under 5 um apart over 50 um)
  ir_reports: lsc_sw ir pass, 0.029 % (0.34 mV); lsc_top ir pass, 0.336 % (4.0 mV), copied to the hand-off folder

Two margins are thin. The flat pclk skew at the slow corner is 0.572 ns against 0.6 ns, 0.136 ns more
than in run signoff-2: the top's table read registers now see 2.25 ns, while the partition's SRAM
clock pins next to its clock pin see 1.68 ns. Flat hold at the fast corner is 0.025 ns, against the
level runs' 0.062 and 0.068 ns, at the scan input of the top's BIST register ``bist_din_q[50]``; the
top's hold repair reads the partition through its view, whose latency differs from the flat tree's.
The worst ends of every mode and corner are in ``flat_timing.rpt``. A tighter skew limit for the top's tree (or an earlier partition
pin) and a larger hold margin at the top's partition pins are the next steps.

The simulations of the final netlists (scan shift, isolation, reset state) were not part of this run;
``make signoff`` now runs them after the own checks.
