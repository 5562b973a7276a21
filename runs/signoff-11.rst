Run signoff-11: releases 1.0 to 1.3.1 signed off in one run
============================================================

What was run
------------

``make signoff RUN=signoff-11 NUM_CORES=8 SIGNOFF_THREADS=12`` in a clean checkout of commit 62a929c with
an empty build folder, 158 minutes, on a machine new to the project. The run checked that the tree was
clean, wrote only under ``build/``, and took the releases in turn: release 1.0 (both levels from RTL to
GDS, sign-off, own checks, hand-off 1.0), release 1.1 (the ECO on release 1.0's signed-off top), release
1.2 (both levels of the grade from release 1.1's RTL), release 1.3 (the spare ECO on release 1.2's
signed-off layouts) and release 1.3.1 (``make metal-eco`` on release 1.3's signed-off layouts, both final
netlists proved equal to release 1.3.1's patched RTL, sign-off of both configurations of the metal
change, release 1.3's own checks with the mask list, the spare report and the census of spares used,
hand-off 1.3.1, then release 1.3's layout checked unchanged). ``make publish RUN=signoff-11`` copied the
reports into ``runs/``.

Run signoff-10 (``make signoff RUN=signoff-10`` at commit b6ffd09, the last commit of release 1.3, on the
same machine) signed off releases 1.0 and 1.1 again (SIGNOFF PASS for ``lsc_sw``, ``lsc_top`` and
``lsc_top_eco``; its flat timing report of release 1.0 equal byte for byte to the published one) and was
stopped in release 1.2's sign-off to free the cores for this run, which repeats it.

Verdicts
--------

======================  =====================================  ===========================================
Configuration           Verdict                                Setup / hold, worst mode and corner (ns)
======================  =====================================  ===========================================
``lsc_sw``              SIGNOFF PASS, 29 passed                +0.875 / +0.061 (release 1.0)
``lsc_top``             SIGNOFF PASS, 31 passed                +0.954 / +0.078 (release 1.0)
``lsc_top_eco``         SIGNOFF PASS, 32 passed                +0.954 / +0.077 (release 1.1)
``lsc_sw_g115``         SIGNOFF PASS, 30 passed                +0.341 / +0.076 (release 1.2, 8.695 ns)
``lsc_top_g115``        SIGNOFF PASS, 31 passed                +0.450 / +0.061 (release 1.2, 8.695 ns)
``lsc_sw_spares``       SIGNOFF PASS, 31 passed                +0.341 / +0.076 (release 1.3, 8.695 ns)
``lsc_top_spares``      SIGNOFF PASS, 32 passed                +0.450 / +0.061 (release 1.3, 8.695 ns)
``lsc_sw_metal_eco``    SIGNOFF PASS, 31 passed                +0.341 / +0.076 (release 1.3.1, 8.695 ns)
``lsc_top_metal_eco``   SIGNOFF PASS, 32 passed                +0.450 / +0.061 (release 1.3.1, 8.695 ns)
======================  =====================================  ===========================================

Each configuration passed its ``record`` check against ``runs/signoff.csv``, and every own check of every
release passed. The DEFs of releases 1.2, 1.3 and 1.3.1 are byte for byte those of the build of run
metal-eco-1 (made at commit b6ffd09 and 135ec8f on the same machine). The published flat timing, hand-off
SDC, view and Liberty revision reports of releases 1.0 to 1.3 came out byte for byte as committed from run signoff-9;
the pin tables differ only in their first line, which names the run.

Release 1.3.1 in figures
------------------------

- Goal ``period_ns`` at most 8.695: 8.695 at both levels. Frozen against release 1.3's routed DEFs: 0
  cells added, removed, resized or moved at either level; base layers (every cell and fill cell in its
  place), clock tree, ports, pins, pin order and outline unchanged; Metal4, Via3 and every layer above
  unchanged; nets rerouted 4 (partition) and 7 (top), against goals of 4 and 7 written from the mapping.
  The partition's LEF equals release 1.3's byte for byte.
- Mask list (``runs/masks_1.3.1.txt``): Via1, Metal2, Via2 and Metal3 differ at both levels (the top's
  list flattens the partition too); Metal1, every base layer and Via3 and above are the same. The probe
  passes release 1.3 against itself and fails on a copy with one Activ shape moved by 0.5 um, on Activ
  alone, and on a missing file.
- Both final netlists EQUIVALENT to release 1.3.1's patched RTL (``final-equiv``); the sign-off's equiv
  and rtl checks pass at both levels.
- Sign-off, every mode and corner: partition +0.341 ns setup (func and capture slow; shift +12.228 ns),
  +0.076 ns hold (fast; +0.233 ns slow); top (partition view) +0.450 ns setup (func, standby, capture slow;
  shift +2.348 ns; fast +2.118 ns, shift fast +6.299 ns), +0.061 ns hold (fast; +0.299 ns slow). Release
  1.3's to the picosecond.
- Flat timing of both levels, sign-off parasitics (``runs/flat_timing_1.3.1.rpt``): setup +0.278 ns in
  ``func``, ``standby`` and ``capture`` at slow, +1.569 ns in ``shift``; +2.141 ns at fast (shift +6.004
  ns). Hold +0.198 ns at slow and +0.043 ns at fast, every mode.
- ``pclk`` flat: insertion 1.535 to 2.040 ns slow, 0.695 to 0.952 ns fast; skew 0.505 and 0.258 ns; worst
  clock slew 0.262 ns slow (``clkbuf_leaf_1_hclk/A``) and 0.164 ns fast, none over 0.5 ns; every mode. The
  12 SRAM clock differences are release 1.3's: -0.024 to -0.158 ns slow, -0.008 to -0.068 ns fast.
- Utilization 53.37 %. TopMetal2 spacing: 0 breaking the rule. Static drop: top VDD 0.179 %, VDD_SW
  0.203 %, VSS 0.283 %; partition VDD_SW 0.036 %, VSS 0.030 %. Workload power at 8.695 ns (typical):
  partition 56.21 mW, block 75.01 mW.
- Scan: chains as release 1.3, shift through all 20 passes, chain 5 expected one longer fails; census 79
  unused spare flops counted apart, 0 off the chains, and the probe with a spare flop on a real clock
  fails. Census of spares used (``metal-eco-census``): gates 0 of 576 used in the partition and 2 of 324
  in the top (``spare_19_a21oi``, ``spare_19_inv_1``), flops 0 of 48 and 0 of 31; release 1.3's netlists
  against the same list fail. Floorplan check of both final layouts: 0 scan flops on none, each probe
  fails on its flop alone.
- Isolation with 32-line frames passes, powering off before the clamps close fails. Control outputs are
  known after reset, and ``ID`` reads 0x4C530003 there.
- Spare report (``runs/spare_report_1.3.1.txt``): ``spare_19_a21oi`` (A1 ``_0434_``, A2 ``_0565_``, B1
  ``_0594_``, Y ``eco_hrdata0_n``) and ``spare_19_inv_1`` (A ``eco_hrdata0_n``, Y ``eco_hrdata0``) used;
  ``spare_41_lo`` holds the three ``error_pending`` D pins. Reach of the sets left untouched: partition
  121.7 um (48 sets), top 232.3 um (33 sets and parts, without ``spare_19``; the farthest cells are clamp
  gates at the east end of the table row), channel 101.2 um, strip above the partition 176.1 um. Its
  probes (release 1.3 with release 1.3.1's list, and a wrong list on release 1.3.1) fail as they must.
- Hand-off SDCs within 0.008 ns of the sign-off in every mode and corner (``runs/sdc_check_1.3.1.txt``);
  top views against flat timing within 0.015 ns, 126 arcs in ``func`` and 132 in ``shift``
  (``runs/lsc_top_views_compare_1.3.1.txt``); pins: all 510 signal pins and 3 supplies equal the released
  table (``runs/lsc_top_pins_1.3.1.rst``); ``build/handoff/1.3.1/MANIFEST.rst`` 57 files, PASS.

Bench, coverage and mutants of every release
--------------------------------------------

Every bench run of every configuration passed.

======================  =====================  ======================  ================================
Configuration           Lines / branches (%)   Mutants caught          Survivors
======================  =====================  ======================  ================================
``lsc_sw``              99.70 / 99.14          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top``             99.57 / 98.63          30 of 30, 19 of 20      control 111 (proved equivalent)
``lsc_top_eco``         99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
``lsc_sw_g115``         99.70 / 99.43          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top_g115``        99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
``lsc_sw_spares``       99.70 / 99.43          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top_spares``      99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
``lsc_sw_metal_eco``    99.70 / 99.42          28 of 30, 20 of 20      4, 30 (proved equivalent)
``lsc_top_metal_eco``   99.57 / 99.42          30 of 30, 19 of 20      control 112 (proved equivalent)
======================  =====================  ======================  ================================

The sign-off's mutant check does not read the project's proofs, so it still lists the proved mutants as
survivors (``tools/mutant_proofs.log``, where mutant 30 is proved on release 1.3.1's sources too).

Other sign-off runs of release 1.3.1
------------------------------------

- record-14: ``signoff run --record`` on both release 1.3.1 configurations on the build of run
  metal-eco-1, at commit bf27550, which wrote their rows of ``runs/signoff.csv``. SIGNOFF PASS for both
  (30 and 31 passed; the record check had nothing to compare yet).
- release-5: ``signoff run --release`` on ``signoff/lsc_sw_metal_eco.toml`` and
  ``signoff/lsc_top_metal_eco.toml`` on the build of this run, at commit 62a929c. SIGNOFF PASS for both (31 and 32 passed, 10.1 and
  7.2 minutes, the partition's beside the end of this run), with the top's ``levels`` check on the
  partition's ``--release`` run.

What was not checked
--------------------

The DRC of every level leaves out metal density, and the top's takes the partition as checked by its own
sign-off and the SRAMs as the kit's black boxes. The netlist simulations are zero-delay and model VDD_SW
by a wrapper. The sign-off runs release 1.3.1's bench, which sees the coefficient events only through
``STATUS``; the count of pulses at the partition's port is made by ``make metal-eco-bench-on-1.3`` (its
committed output, ``runs/metal_eco_bench_on_1.3.txt``), which this run did not repeat.
