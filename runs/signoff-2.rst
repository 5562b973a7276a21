Sign-off of both levels from a clean build
==========================================

``make signoff`` rebuilt both levels of run layout-4 from a clean build folder to GDS, wrote the hand-off
views, ran the sign-off command on the partition and then on the top, and ran the project's own checks.
The partition's design file now lists every RTL file that it uses, so its testbench, power and IR
checks ran (they had failed to build in run signoff-1).

::

  lsc_sw:  SIGNOFF FAIL (not signed off): 26 passed; failed: mutants, structure, record
  PASS  drc          3 of 3 items passed, 1523 s
  PASS  lvs          12 of 12 items passed
  PASS  slack        63 of 63 items passed
  FAIL  structure    fail unread_input: 1 unread inputs not listed: cfg_src_width[10]
  FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  ERROR record       runs/signoff.csv has no row for lsc_sw: run once with --record, and commit it

  lsc_top: SIGNOFF FAIL (not signed off): 27 passed; failed: structure, antenna, levels, record
  PASS  drc          3 of 3 items passed, 590 s
  PASS  lvs          11 of 11 items passed (lsc_sw a black box, passed in its own report)
  FAIL  structure    fail unread_input: 13 unread inputs: ahb_hburst[0], ..., ahb_hwdata[31]
  FAIL  antenna      fail nets: 9 nets break an antenna rule: net200 on Metal3 at u_sw/coef_data[10] (ratio 256.54) ...
  FAIL  levels       fail lsc_sw: build/layout/signoff/lsc_sw/report.json says FAIL

Own checks, flat over both levels with the sign-off's parasitics:

::

  clock_tree: func slow pclk over 4862 sinks: insertion 1.619 to 2.055 ns (limit 3.0), skew 0.436 ns (limit 0.60) PASS
  clock_tree: func fast pclk over 4862 sinks: insertion 0.714 to 0.913 ns (limit 3.0), skew 0.199 ns (limit 0.60) PASS
  flat_timing: func slow setup 0.919 ns (tns 0.000), hold 0.164 ns PASS
  flat_timing: func fast setup 2.941 ns (tns 0.000), hold 0.050 ns PASS
  utilization: 51.35% of the top's core of 3.845 mm2 (limit 53%) PASS
  topmetal2: build/layout/lsc_top/6_final.gds (lsc_top): 69 TopMetal2 shapes, 0 breaking the rule PASS
  ir_reports: lsc_sw ir pass, 0.029 %; lsc_top ir pass, 0.212 %; copied for the hand-off

Fixes for the next run (signoff-3):

* Antenna: the top keeps the rows of its north channel for the diodes of the partition's north pins
  (run layout-5).
* The AHB inputs that the interface document lists as accepted and not used are listed under
  ``[[allow]]`` with that reason.
* ``make signoff`` passes ``--record``, which writes the figures that the record check asks for.
* The standby SDC held ``u_iso_sync.q*/Q``, a name that the new synchronizer no longer has; it now holds
  the stored flop's output at 0 (the early check of the top had failed on it).

The partition's ``cfg_src_width[10]`` and its mutant score stand in the pending list, since the RTL and
the testbench own them.

=====================  =====================  ==========  ==========  ==========  ==========
Level or check         Mode, corner           Setup (ns)  Hold (ns)   Insertion   Skew (ns)
=====================  =====================  ==========  ==========  ==========  ==========
``lsc_sw``             worst of all           1.115       0.062
``lsc_top`` (views)    worst of all           0.383       0.078
flat                   func slow              0.919       0.164       2.055       0.436
flat                   func fast              2.941       0.050       0.913       0.199
flat                   standby slow           1.160       0.231       2.055       0.356
flat                   shift slow             0.818       0.164       2.055       0.436
flat                   capture fast           2.941       0.050       0.913       0.199
=====================  =====================  ==========  ==========  ==========  ==========

The clock slew is at most 0.286 ns at the slow corner and 0.186 ns at the fast one, at the first hclk
buffers; the SDC sets no clock-path limit, and sign-off's own clock check (typical, 150 ps) passed at both
levels (120 and 122 ps).
