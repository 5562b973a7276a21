Run trial-g115-1: release 1.1 timed at the 115 MHz grade
========================================================

What was run
------------

Release 1.1's routed layouts as run signoff-7 signed them off (partition ``lsc_sw`` and the ECO top
``lsc_top_eco``, sign-off netlists and SPEF of both levels, build folder ``build/s7``), timed flat in the
router's timer with the grade's constraints (``constraints/lsc_top_g115_MODE.sdc``: ``pclk`` at 8.695 ns
in ``func``, ``standby`` and ``capture``, 5% OCV, 0.3 ns setup uncertainty; crossings and asynchronous
inputs bounded by 8.695 ns; BIST, scan and test inputs at release 1.1's delays in ns), in all four modes at
the slow and the fast corner::

    make g115-trial BUILD_DIR=build/s7 RELEASE=1.1
    python3 scripts/trial_classes.py build/s7/g115_trial runs/g115_trial_1.1.txt

at commit ff74bc4 with the grade's constraints and the trial scripts (``scripts/trial_timing.tcl``,
``scripts/trial_classes.py``) added and not yet committed; they were committed unchanged with this record.
Nothing of the layouts was changed: this is the starting point of the grade, before any RTL change.

The full tables are in ``runs/g115_trial_1.1.txt``: every named path class of the plan in every mode and
corner (worst setup slack, ends, failing ends), every failing end grouped by mode, corner, unit and class,
and an excerpt of each class's worst path at ``func`` and slow.

Result
------

At the slow corner 18 ends fail setup in ``func``, ``standby`` and ``capture`` alike (the same 18 ends;
capture at speed adds none), worst -0.172 ns. Nothing fails at the fast corner (setup +1.939 ns, hold
+0.043 ns, unchanged from release 1.1 since hold does not depend on the period), and nothing fails in
``shift`` (+1.701 ns, at 40 ns).

==================================  =====  ========  ==================================================
class                               ends   worst ns  cause read from the worst path
==================================  =====  ========  ==================================================
resampler product (``m_prod``)      8      -0.172    36 steps from ``e_weight`` through the 15 x 10 bit
                                                     multiplier; launch clock 0.228 ns later than
                                                     capture; 0.495 ns setup of a scan flop behind an
                                                     ``xnor2_1`` with a slow edge
SRAM read, line buffer 0            7      -0.166    ``A_DOUT`` 7.750 ns at its load, then three
                                                     ``max_cap`` buffers (0.42 ns) to a data register
                                                     placed about 200 um off the macro; macro clock
                                                     0.184 ns later than its data register's
SRAM read, degamma table 0          1      -0.095    7.600 ns, one ``buf_16`` to the register; macro
                                                     clock 0.314 ns later than its data register's
dither along-line loop              1      -0.049    35 steps from ``side_delay`` to ``over_carry_p``;
                                                     launch 0.234 ns later than capture
calibration product                 1      -0.040    36 steps from ``color_in`` to ``product_high``;
                                                     launch 0.301 ns later than capture
==================================  =====  ========  ==================================================

Classes that pass at 8.695 ns, worst slack at ``func`` slow: the other 10 SRAM reads +0.005 to +0.551 ns
(degamma table 1 +0.005, line buffer 1 +0.033, degamma table 2 +0.107); the resampler's sum +0.686; after
the calibration product +2.026; lookup cycle 1 (partition address register to the top's pin register)
+2.416; cycle 2 (pin register to macro) +6.595; cycle 3 is the top's SRAM reads above; cycle 4 (top data
register to the partition) +5.409 and to the serializer ports +3.281; BIST return at the ports +2.448, at
the partition's register +2.671; ``vid_ready`` +0.267, ``coef_ready`` +0.180; video inputs +0.265,
coefficient inputs +0.209; crossings pclk to hclk +6.543, hclk to pclk +5.813; asynchronous inputs +7.114.

What the trial says about the grade
-----------------------------------

- On every SRAM's worst read the launch clock at the macro arrives 0.146 to 0.321 ns after the capture clock
  at the data register, derates included (late on the launch, early on the capture, less the common
  path's credit). Tapping the macro clock no later than the register's, as the plan asks, and a data register
  beside its macro's output pins (no ``max_cap`` chain) give each read about 0.3 to 0.7 ns. That is work
  for the floorplan and the tree, not the RTL: a stage cannot be added to the lookup, and the read data is
  registered beside the macro already.
- The three logic classes that fail are all launched later than they are captured (0.23 to 0.30 ns of the
  tree's skew), and all end on ``sg13g2_sdfrbpq_1`` with 0.35 to 0.50 ns of setup behind slow edges.
  Synthesis and repair aimed at 8.695 ns instead of 9.708 ns have not been tried on them yet.
- The port paths (``vid_ready``, ``coef_ready``, video and coefficient inputs) keep +0.18 to +0.27 ns at
  the grade, since their budgets are in ns and count from the mean clock arrival (review row G5).
- Capture at speed fails exactly where ``func`` does; ``shift`` and the fast corner are far from failing.

The decision that follows is in the grade's closure records: first the floorplan and tree changes for the
SRAM reads and a fresh implementation at the grade's period, then RTL changes where placed timing still
shows a logic class short.

Clock arrivals at one derate
----------------------------

Added after the trial, once the flat clock check of the grade reports each macro against its data registers
at the late derate on both sides (``scripts/clock_tree.tcl`` with ``MACRO_CLOCKS=12``), read on the same
layout (signoff-7's build), ``func`` at slow: the six tables are clocked 0.077 to 0.120 ns later than their
earliest data register, so the check fails them, and the partition's six macros 0.017 to 0.039 ns earlier.
The 0.15 to 0.32 ns above are mostly the derates on about 1.8 ns of insertion.
