Own sign-off checks, first runs
===============================

``make signoff`` runs five checks of the project's own after the sign-off command, on the final layouts
of both levels. Each was first run on an input that must fail, to see that it can.

=====================  ====================================================  ==========================================
Check                  Input that must fail                                  Result
=====================  ====================================================  ==========================================
``clock_tree.tcl``     the top's netlist from placement, before the tree     insertion 1.000 to 3.683 ns, skew 2.684 ns,
                                                                             FAIL
``clock_tree.tcl``     a clock-path slew limit of 0.2 ns                     16 pins over, FAIL
``flat_timing.tcl``    the layouts of run layout-3, before port buffers      hold -0.027 ns (``scan_in[10]``), FAIL
``utilization.py``     the partition's DEF given for the top's as well       72.2 %, FAIL
``topmetal2.py``       two 10 um lines 4 um apart over 100 um                1 pair breaking the rule, FAIL
``ir_reports.py``      a sign-off folder whose ir check could not run        no voltage maps, FAIL
=====================  ====================================================  ==========================================

The clock-tree check reads the top's SDC for a ``set_max_transition`` on clock paths; the SDC sets none,
so slews are reported without a limit, and the 0.2 ns limit above was given to the script for the test.
The utilization check counts cells and macros of both levels without fill over the core of the top's
outline script; the TopMetal2 check merges the final GDS (which holds both levels) and keeps pairs of
facing edges under 5 um apart over more than 50 um where one side belongs to a part wider than 5 um.

On the layouts of run layout-4 (the partition and the top built from the same RTL):

::

  utilization: 51.35% of the top's core of 3.845 mm2 (limit 53%) PASS
  topmetal2: build/layout/lsc_top/6_final.gds (lsc_top): 69 TopMetal2 shapes, 69 wide parts, 0 close runs, 0 breaking the rule
