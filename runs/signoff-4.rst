Sign-off of both levels at commit 7ffd797
=========================================

``make signoff`` rebuilt both levels from a clean build folder at commit 7ffd797, ran the sign-off
command on the partition and then on the top, ran the project's own checks, and simulated the final
netlists. Against run signoff-3 three things had changed: the partition's bench runs had the longer
watchdogs that its 32-line reset and standby frames need (signoff-3 had built the bench while those
frames were being changed, so its standby, resets and reset-sweep runs stopped at the old watchdogs and
took bench, gatesim, coverage and mutants down with them); ``cfg_src_width[10]`` is listed under
``[[allow]]``, since the width less one fits ten bits; and the top's own tree held a tighter skew
(run layout-6).

::

  SIGNOFF PASS lsc_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  PASS  mutants      all 90 % (at least 85), 27 of 30; control 95 % (at least 70), 19 of 20
  PASS  coverage     lines 99.306 %, branches 98.563 %
  PASS  drc          ran 862 KLayout rules, 1198 s
  PASS  ir           drop/VDD_SW 0.028583 %, drop/VSS 0.024 % (at most 0.8)

  SIGNOFF PASS lsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS  mutants      all 93.333 %, 28 of 30; control 85 %, 17 of 20
  PASS  ir           drop/VDD 0.33558 %, drop/VDD_SW 0.17775 %, drop/VSS 0.21917 % (at most 0.8)
  PASS  lvs          top/lsc_top compared 63217 instances, 5568 nets and 513 ports

Own checks, flat over both levels with the sign-off's parasitics:

::

  clock_tree: func slow pclk over 4862 sinks: insertion 1.662 to 2.134 ns (limit 3.0), skew 0.472 ns (limit 0.60) PASS
  clock_tree: func fast pclk over 4862 sinks: insertion 0.736 to 0.956 ns (limit 3.0), skew 0.220 ns (limit 0.60) PASS
  flat_timing: func slow setup 0.919 ns (tns 0.000), hold 0.164 ns PASS
  flat_timing: func fast setup 3.029 ns (tns 0.000), hold 0.050 ns PASS
  flat_timing: standby slow setup 1.091 ns (tns 0.000), hold 0.204 ns PASS
  flat_timing: shift slow setup 2.452 ns (tns 0.000), hold 0.164 ns PASS
  utilization: 51.30% of the top's core of 3.845 mm2 (limit 53%) PASS
  topmetal2: 71 TopMetal2 shapes, 69 wide parts, 1 close runs, 0 breaking the rule PASS
  ir_reports: PASS
  SCAN PASS (20 chains; the run with chain 5 one flop longer gives SCAN FAIL, as it must)
  iso: 0 top flops or latches and 0 output bits seen unknown while isolated
  iso: frames compared with the model: 15 matched, bench errors 0
  ISO PASS (32-line frames after power-up; the run that switches VDD_SW off before the clamps close fails)
  XRESET PASS

=====================  =====================  ==========  ==========  ==========  ==========
Level or check         Mode, corner           Setup (ns)  Hold (ns)   Insertion   Skew (ns)
=====================  =====================  ==========  ==========  ==========  ==========
``lsc_sw``             worst of all           1.115       0.062
``lsc_top`` (views)    worst of all           1.114       0.070
flat                   func slow              0.919       0.164       2.134       0.472
flat                   func fast              3.029       0.050       0.956       0.220
=====================  =====================  ==========  ==========  ==========  ==========

Against signoff-3 the flat skew at the slow corner fell from 0.572 to 0.472 ns and the flat fast hold
rose from 0.025 to 0.050 ns. The worst flat hold end is now a line buffer's address pin
(``u_sw/u_linebuf.u_ram0.u_macro/A_ADDR[2]``). The flat clock slew is at most 0.258 ns at the slow corner;
the SDC sets no clock-path limit.
