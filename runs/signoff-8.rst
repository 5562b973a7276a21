Run signoff-8: releases 1.0, 1.1 and 1.2 signed off in one run
===============================================================

What was run
------------

``make signoff RUN=signoff-8 NUM_CORES=8 SYNTH_THREADS=8 SIGNOFF_THREADS=12`` in a clean checkout of commit
36c7e90 with an empty build folder, 104 minutes. The run checked that the tree was clean, wrote only under
``build/``, and took the releases in turn: release 1.0 (both levels from RTL to GDS, the sign-off command on
each, the own checks, hand-off 1.0), release 1.1 (the ECO on release 1.0's signed-off top, its sign-off, own
checks and hand-off 1.1, then release 1.0's layout files checked unchanged), and release 1.2 (both levels of
the grade from release 1.1's RTL, both final netlists proved equal to that RTL, the sign-off of both grade
configurations, own checks and hand-off 1.2). ``make publish RUN=signoff-8`` then copied the reports into
``runs/`` (``flat_timing*.rpt``, ``sdc_check*.txt``, ``liberty_revision*.txt``,
``lsc_top_views_compare*.txt``, ``lsc_top_pins_1.2.rst``) and release 1.1's pin table into ``doc/``.

Verdicts
--------

==================  =====================================  ===========================================
Configuration       Verdict                                Setup / hold, worst mode and corner (ns)
==================  =====================================  ===========================================
``lsc_sw``          SIGNOFF PASS, 29 passed                +0.875 / +0.061 (release 1.0)
``lsc_top``         SIGNOFF PASS, 31 passed                +0.954 / +0.078 (release 1.0)
``lsc_top_eco``     SIGNOFF PASS, 32 passed                +0.954 / +0.077 (release 1.1)
``lsc_sw_g115``     SIGNOFF PASS, 30 passed                +0.341 / +0.076 (release 1.2, 8.695 ns)
``lsc_top_g115``    SIGNOFF PASS, 31 passed                +0.450 / +0.061 (release 1.2, 8.695 ns)
==================  =====================================  ===========================================

Each configuration passed its ``record`` check against ``runs/signoff.csv``, so the figures of releases 1.0
and 1.1 are those of runs signoff-5 and signoff-7, and those of the grade are within 2 % of the working
build's. The published flat timing, hand-off SDC, view and Liberty revision reports of releases 1.0 and 1.1
came out byte for byte as committed from signoff-7, and release 1.1's pin table differs only in its first
line, which names the run.

Release 1.2 in figures
----------------------

- Goal ``period_ns`` at most 8.695: 8.695 at both levels.
- Flat timing of both levels, sign-off parasitics: setup +0.280 ns in ``func``, ``standby`` and ``capture``
  at slow, +1.571 ns in ``shift``; +2.144 ns at fast. Hold +0.197 ns at slow and +0.043 ns at fast, in every
  mode (``runs/flat_timing_1.2.rpt``).
- ``pclk`` flat: insertion 1.535 to 2.040 ns slow, 0.695 to 0.952 ns fast; skew 0.505 and 0.258 ns; worst
  clock slew 0.262 ns (slow, ``clkbuf_leaf_1_hclk/A``), none over 0.5 ns; the same in every mode.
- Each SRAM's clock against its read-data registers (late derate on both): -0.024 to -0.158 ns at slow,
  -0.008 to -0.068 ns at fast, no macro later than its registers (table in run record g115-layout-1).
- Utilization 52.95 % (53 % +- 0.5). TopMetal2 spacing: 0 breaking the rule.
- Static drop: top VDD 0.179 %, VDD_SW 0.203 %, VSS 0.283 %; partition VDD_SW 0.036 %, VSS 0.030 %.
- Scan shift through all 20 chains at 40 ns (12 of 343, then 145, 145, 145, 145, 143 and 90, 90, 88),
  and the run with chain 5 one flop too long fails as it must. Isolation with 32-line frames after power-up
  passes (16 frames matched), and powering off before the clamps close fails as it must. Control outputs
  are known after reset, and the run without ``ahb_hresetn`` fails as it must.
- Hand-off SDCs within 0.008 ns of the sign-off in every mode and corner (``runs/sdc_check_1.2.txt``); top
  views against flat timing within 0.016 ns, 126 arcs in ``func`` and 132 in ``shift``
  (``runs/lsc_top_views_compare_1.2.txt``); pins: all 510 signal pins and 3 supplies equal the released
  table (``runs/lsc_top_pins_1.2.rst``); ``build/handoff/1.2/MANIFEST.rst`` 55 files, PASS.
- Cell Liberty revision, top in ``func``: 0.1.3 (sign-off) +0.450 / +0.299 ns slow, +2.118 / +0.061 ns
  fast; 0.1.4 (kit) +0.432 / +0.285 and +2.101 / +0.043 ns (``runs/liberty_revision_1.2.txt``).
- Coverage: partition 99.70 % lines, 99.43 % branches; top 99.57 / 98.65 %. Mutants: partition 28 of 30
  and 20 of 20 control (survivors 4 and 30); top 28 of 30 and 19 of 20 (survivors 15, 20 and control 112),
  as for release 1.1 on the same locked bench.

Workload power at both periods
------------------------------

The grade's sign-off runs the workload at 8.695 ns. For the power at 9.708 ns, the power and drop checks
alone were run on the same layouts with release 1.1's constraints and design files at 9.708 ns (working
configurations under ``build/``, not committed). A top run of those checks alone leaves the partition's power
out, so the block's figure there is the sum of the two levels.

===============  ==============  ==============  ==============  ==================
Period           ``lsc_sw``      Top's own       Block           Worst drop
===============  ==============  ==============  ==============  ==================
8.695 ns         56.21 mW        18.80 mW        75.01 mW        0.283 % (top VSS)
9.708 ns         50.36 mW        16.88 mW        67.24 mW        partition 0.033 %
===============  ==============  ==============  ==============  ==================

The block's power rises by 1.116 times, close to the clock ratio of 1.117.

What went wrong
---------------

Nothing failed in the run. After it, a make of the grade's pictures from the main checkout into the run's
build folder found the published pin table (whose first line now names signoff-8) newer in content than the
grade's floorplan stamp and rebuilt the partition from its floorplan; the new partition DEF has the same
hash as the one the sign-off read, and the hand-off folder had been written before.
