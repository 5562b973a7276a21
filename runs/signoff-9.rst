Run signoff-9: releases 1.0 to 1.3 signed off in one run
========================================================

What was run
------------

``make signoff RUN=signoff-9 NUM_CORES=8 SIGNOFF_THREADS=12`` in a clean checkout of commit feb52b8 with an
empty build folder, 153 minutes. The run checked that the tree was clean, wrote only under
``build/``, and took the releases in turn: release 1.0 (both levels from RTL to GDS, sign-off, own checks,
hand-off 1.0), release 1.1 (the ECO on release 1.0's signed-off top, with release 1.0's layout checked
unchanged after it), release 1.2 (both levels of the grade from release 1.1's RTL, both final netlists
proved equal to it, sign-off, own checks, hand-off 1.2), and release 1.3 (``make spares`` on release 1.2's
signed-off layouts, both final netlists proved equal to release 1.1's RTL, sign-off of both spare
configurations, release 1.2's own checks and the spare checks, hand-off 1.3, then release 1.2's layout
checked unchanged). ``make publish RUN=signoff-9`` copied the reports into ``runs/``. The bench of every
release is the one with the new mutant tests (run record mutants-13), so the coverage and mutant figures of
every release are new; everything else of releases 1.0 to 1.2 came out as in run signoff-8.

Verdicts
--------

====================  =====================================  ===========================================
Configuration         Verdict                                Setup / hold, worst mode and corner (ns)
====================  =====================================  ===========================================
``lsc_sw``            SIGNOFF PASS, 29 passed                +0.875 / +0.061 (release 1.0)
``lsc_top``           SIGNOFF PASS, 31 passed                +0.954 / +0.078 (release 1.0)
``lsc_top_eco``       SIGNOFF PASS, 32 passed                +0.954 / +0.077 (release 1.1)
``lsc_sw_g115``       SIGNOFF PASS, 30 passed                +0.341 / +0.076 (release 1.2, 8.695 ns)
``lsc_top_g115``      SIGNOFF PASS, 31 passed                +0.450 / +0.061 (release 1.2, 8.695 ns)
``lsc_sw_spares``     SIGNOFF PASS, 31 passed                +0.341 / +0.076 (release 1.3, 8.695 ns)
``lsc_top_spares``    SIGNOFF PASS, 32 passed                +0.450 / +0.061 (release 1.3, 8.695 ns)
====================  =====================================  ===========================================

Each configuration passed its ``record`` check against ``runs/signoff.csv``. Both levels of release 1.2
and of release 1.3 came out with the same DEF as in run signoff-8 and run spares-1 (hashes of the
component and net sections equal).

The published flat timing, hand-off SDC, view and Liberty revision reports of releases 1.0, 1.1 and 1.2
came out byte for byte as committed from signoff-8; the pin tables differ only in their first line, which
names the run.

Release 1.3 in figures
----------------------

- Goal ``period_ns`` at most 8.695: 8.695 at both levels. Frozen against release 1.2's routed layouts:
  0 cells moved, resized or removed at either level, clock tree, logic, ports, pins, pin order and outline
  unchanged with ``spare_*`` as the only exception; cells added 720 and 423 (goals 740 and 440), nets
  rerouted 246 and 138 (goals 400 and 300). The partition's LEF equals release 1.2's byte for byte.
- Both final netlists EQUIVALENT to release 1.1's RTL (``final-equiv``), the partition and SRAMs at their
  pins.
- Sign-off, worst mode and corner: partition +0.341 ns setup (func and capture slow, shift +12.228 ns),
  +0.076 ns hold (fast); top (partition view) +0.450 ns setup (func, standby, capture slow; shift +2.348
  ns; fast +2.118 ns, shift fast +6.299 ns), +0.061 ns hold (fast; +0.299 ns at slow).
- Flat timing of both levels, sign-off parasitics: setup +0.278 ns in ``func``, ``standby`` and
  ``capture`` at slow, +1.569 ns in ``shift``; +2.141 ns at fast (shift +6.004 ns). Hold +0.198 ns at slow
  and +0.043 ns at fast, every mode (``runs/flat_timing_1.3.rpt``). Release 1.2: +0.280, +1.571, +2.144,
  +0.197 and +0.043 ns.
- ``pclk`` flat: insertion 1.535 to 2.040 ns slow, 0.695 to 0.952 ns fast; skew 0.505 and 0.258 ns; worst
  clock slew 0.262 ns slow (``clkbuf_leaf_1_hclk/A``) and 0.164 ns fast, none over 0.5 ns; every mode. The
  12 SRAM clock differences are release 1.2's: -0.024 to -0.158 ns slow, -0.008 to -0.068 ns fast. All 112
  lines of the clock check passed.
- Utilization 53.37 % (release 1.2: 52.95 %). TopMetal2 spacing: 0 breaking the rule.
- Static drop: top VDD 0.179 %, VDD_SW 0.203 %, VSS 0.283 %; partition VDD_SW 0.036 %, VSS 0.030 %.
  Workload power at 8.695 ns (typical): partition 56.21 mW, block 75.01 mW.
- Scan census: 4116 and 991 flops stitched, 48 and 31 unused spare flops with the clock tied low, 0 off
  the chains; with one spare flop moved onto ``clknet_leaf_307_pclk`` it fails, as it must. Scan shift
  through all 20 chains (12 of 343, then 145, 145, 145, 145, 143 and 90, 90, 88); chain 5 expected one
  longer fails. Isolation with 32-line frames passes (16 frames matched), and powering off before the
  clamps close fails. Control outputs known after reset.
- Floorplan check on both final layouts: 12 chains with 4116 flops and 48 unused spares, 8 chains with
  991 flops and 31 unused spares, 0 scan flops on none; each probe (a spare flop on a real clock) fails
  on that flop alone.
- Spare report (``runs/spare_report_1.3.txt``): partition 48 sets, 720 cells, 9667 um2, every cell within
  121.7 um of a set (straight, mean 65.2 um); top 20 sets and 14 parts, 423 cells, 5803 um2, every cell
  within 205.2 um (mean 75.1 um), channel 101.2 um, strip above the partition 176.1 um.
- Hand-off SDCs within 0.008 ns of the sign-off in every mode and corner (``runs/sdc_check_1.3.txt``); top
  views against flat timing within 0.016 ns, 126 arcs in ``func`` and 132 in ``shift``
  (``runs/lsc_top_views_compare_1.3.txt``); pins: all 510 signal pins and 3 supplies equal the released
  table (``runs/lsc_top_pins_1.3.rst``); ``build/handoff/1.3/MANIFEST.rst`` 56 files, PASS.
- Cell Liberty revision, top in ``func``: 0.1.3 (sign-off) +0.450 / +0.299 ns slow, +2.118 / +0.061 ns
  fast; 0.1.4 (kit) +0.432 / +0.285 and +2.101 / +0.043 ns (``runs/liberty_revision_1.3.txt``).

Bench, coverage and mutants of every release
--------------------------------------------

Every bench run of every configuration passed. The bench now has the tests of run record mutants-13.

====================  =====================  ======================  ================================
Configuration         Lines / branches (%)   Mutants caught          Survivors
====================  =====================  ======================  ================================
``lsc_sw``            99.70 / 99.14          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top``           99.57 / 98.63          30 of 30, 19 of 20      control 111 (proved equivalent)
``lsc_top_eco``       99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
``lsc_sw_g115``       99.70 / 99.43          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top_g115``      99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
``lsc_sw_spares``     99.70 / 99.43          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top_spares``    99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
====================  =====================  ======================  ================================

The sign-off's mutant check does not read the project's proofs, so it still lists the proved mutants as
survivors (``tools/mutant_proofs.log``).

Other sign-off runs of releases 1.2 and 1.3
-------------------------------------------

- release-3: ``signoff run --release`` on ``signoff/lsc_sw_g115.toml`` and ``signoff/lsc_top_g115.toml``,
  on the build of run signoff-8, at commit 3a9f81c. SIGNOFF PASS for both (30 and 31 passed; 10.6 and 9.1
  minutes).
- record-13: ``signoff run --record`` on ``signoff/lsc_sw_spares.toml`` and ``signoff/lsc_top_spares.toml``
  on the spare build of run spares-1, at commit 3fcc1b8, which wrote their rows of ``runs/signoff.csv``.
  SIGNOFF PASS for both. A first trial of the same build, before those rows existed, failed the record
  check of the partition, and the top's run, whose LVS then found no signed-off partition, was stopped.
- release-4: ``signoff run --release`` on ``signoff/lsc_sw_spares.toml`` and ``signoff/lsc_top_spares.toml``
  on the build of this run, at commit feb52b8. SIGNOFF PASS for both (31 and 32 passed), 18.3 minutes for the two.

What was not checked
--------------------

The DRC of every level leaves out metal density, and the top's takes the partition as checked by its own
sign-off and the SRAMs as the kit's black boxes. The netlist simulations are zero-delay and model VDD_SW
by a wrapper. The mutant proofs hold ``scan_en`` low.
