Run balance-1: release 1.4's top with both levels' clock trees drawn together, releases 1.4 and 2.0 signed off
================================================================================================================

The run is in one development build, at commit 4e1354c: release 1.4's top
laid out again with the new tree and routing steps, release 2.0 with run
rate-1's layout, which this commit's files rebuild byte for byte. Both
releases have the RTL and bench of commit 3423963 (the full-rate inputs with
``IN_EN`` low and their two rate tests).

Release 1.4's flat skew
-----------------------

The own ``clock-tree`` check gives the flat ``pclk`` skew of both levels as
the latest late arrival less the earliest early one over all 4,911 sinks, with
the sign-off's 5 % derates. In run rate-1 it was 0.837 ns at the slow corner,
against the requirements' 0.6 ns. Read sink by sink (late arrivals, slow
corner):

=====================================  ==================  ==================
Sinks                                  Run rate-1          Run balance-1
=====================================  ==================  ==================
Partition registers (4,144)            2.227 to 2.428 ns   2.229 to 2.429 ns
Partition SRAMs (7)                    2.235 to 2.302 ns   2.236 to 2.303 ns
Top registers (754)                    2.350 to 2.570 ns   2.300 to 2.480 ns
Top registers, mean                    2.468 ns            2.389 ns
Top SRAMs (6)                          1.935 to 2.299 ns   2.177 to 2.243 ns
Earliest early arrival                 1.733 ns (dg0)      1.939 ns (pwm0)
Latest late arrival                    2.570 ns            2.480 ns
Flat skew                              0.837 ns            0.541 ns
=====================================  ==================  ==================

The earliest sink was table dg0's clock, 0.42 ns ahead of its read-data
registers: the macro clock margin's rounds had moved its leaf a whole tree
level up. The latest were the 87 registers behind the configuration
crossing's clock gate, three buffer levels below a gate that hangs on a leaf
net. The top's registers sat 0.13 ns after the partition's on average.

Three steps were added to release 1.4's top (commit 6ffc63c):

- Release 2.0's macro delay step, with the tables held 0.09 to 0.16 ns ahead
  of their registers at the tree. Table dg0 now leads by 0.15 ns.
- A flat clock step after it (``flow/low_power/flat_clock.tcl``). It puts a
  buffer at the partition's clock pin (PARTITION_CLOCK_DELAY, 0.10 ns at the
  slow estimate) and moves a clock gate whose registers come more than
  0.02 ns after the top's mean one level up the tree, as long as they stay
  after the earliest SRAM clock. It then sizes up the leaves of top registers
  more than 0.02 ns after the mean. In this run it moved the gates of the
  BIST read data (64 registers) and of the tables' read data (16), and sized
  up 33 leaves in three rounds.
- A routing step (``flow/low_power/slow_capacitance.tcl``) that judges each
  driver against its Liberty capacitance limit with the wires at 1.12 times
  the nominal extraction, as the sign-off reads the slow corner.

The buffer at the partition's pin moved the pin 0.045 ns later in the flat
timing. Its sharper edge sped the partition's own tree by about as much, so
the partition's registers kept their mean (2.344 ns against 2.343). The
skew came down at the top: dg0 back near its registers, and the top's
registers 0.08 ns earlier on average. The configuration crossing's registers
are still the latest sinks, 0.09 ns after the top's mean. The placement
estimates read that gated branch less late (0.03 ns after the mean in trial
e1, under the 0.02 ns margin in this run), so neither the gate move nor the
leaf sizing took it.

Trials
------

The steps were judged on a copy of the build by ``signoff run --only timing``
of the top on the partition's earlier folder, then the flat ``clock-tree`` and
``flat-timing`` checks (``func`` and ``capture``):

=====  =====================================================  ==========  ==============  ==============
Trial  Change                                                 Flat skew   Flat setup      Top electrical
=====  =====================================================  ==========  ==============  ==============
e1     delay step; pin buffer at its driver; leaf sizing      0.646 ns    +0.055 ns       pass
       over 0.06 ns
e2     pin buffer beside the pin; leaf sizing over 0.02 ns    0.613 ns    +0.108 ns       pass
e3     and the gate move                                      0.541 ns    +0.108 ns       316 fF at a
                                                                                          300 fF limit
e4     and the slow capacitance step (kept)                   0.541 ns    +0.108 ns       pass
=====  =====================================================  ==========  ==============  ==============

In trial e3 a partition reset mux of the top (``_1898_``, sg13g2_mux2_1)
drove 316 fF in the sign-off's slow extraction against its 300 fF limit, and
had passed the routing stage's nominal check. The new routing step read
318 fF for it and sized it up. The development build was then laid out again
by ``make low-power``, which gave trial e4's DEFs, netlists and parasitics at
both levels byte for byte; release 1.4's partition is the same as run
rate-1's, byte for byte.

``make 1k-layout`` on the copy with this commit's files gave run rate-1's
release 2.0 DEFs, netlists and parasitics at both levels byte for byte.

Sign-off
--------

``signoff run`` with ``--record``, one at a time, each after ``make
final-equiv`` of its release (both netlists proved equal to the RTL):

====================  ==============  ==========  ===============  ========  =======
Configuration         Verdict         Passed      Setup / hold     Power     Minutes
====================  ==============  ==========  ===============  ========  =======
lsc_sw_low_power      SIGNOFF PASS    30          +0.289 / +0.093  48.00 mW  37
lsc_top_low_power     SIGNOFF PASS    31          +0.278 / +0.090  66.83 mW  18
lsc_sw_1k             SIGNOFF PASS    29          +0.112 / +0.037  59.28 mW  42
lsc_top_1k            SIGNOFF PASS    30          +0.266 / +0.075  79.37 mW  21
====================  ==============  ==========  ===============  ========  =======

Setup and hold are the worst slacks in ns over every mode at the slow and fast
corners; power is the sign-off's workload power at the typical corner.

Mutants:

- ``lsc_sw_low_power``: 28 of 30 (all) and 19 of 20 (control). Survivors 24
  and 32 of the whole design, 91 of the control logic.
- ``lsc_top_low_power``: 29 of 30 and 16 of 20. Survivor 22 of the whole
  design; 90, 93, 97 and 99 of the control logic. Survivor 98 of run rate-1
  (``held_marker`` stuck at 1) is caught by the rate test.
- ``lsc_sw_1k``: 29 of 30 and 19 of 20. Survivor 26 of the whole design
  (``lsc_dither``, ``valid_l`` stuck at 1 in the logic of
  ``pwm_line_start``), 91 of the control logic.
- ``lsc_top_1k``: 30 of 30 and 16 of 20. Survivors 90, 93, 97 and 99 of the
  control logic.

The mutant proofs were run again on this RTL with the survivors' new numbers
(``make mutant-proofs-1.4`` and ``mutant-proofs-2.0``, logs in ``tools/``).
Every claim that is run gave its expected verdict, each with a control seen to
fail: the dither's line marker (24, 26), the bank take flag (32), the video
input's height load (control 91, which run rate-1 had left unproved on this
RTL), the coefficient bank's read flag (top 22), the BIST read flag (top 97)
and the line buffer's split gate (top 99) are equivalent where each claim's
record says. Survivors 90 and 93 of the tops stay open claims, not run.

Own checks
----------

``make release-checks`` of each release in the same build, with
``HANDOFF_RUN=balance-1`` and ``HANDOFF_COMMIT=4e1354c``.

Release 1.4 (exit 2, one part failed):

- ``clock-tree``: flat ``pclk`` insertion 1.939 to 2.480 ns and skew
  0.541 ns at the slow corner, 0.790 to 1.058 ns and 0.267 ns at the fast
  one, in every mode; clock slew at most 0.326 and 0.189 ns; all 12 SRAMs
  ahead of their read-data registers, by 0.056 to 0.149 ns at the slow corner
  and 0.020 to 0.073 ns at the fast one. PASS.
- ``flat-timing``: setup +0.108 ns (slow; ``func``, ``standby`` and
  ``capture``), hold +0.058 ns (fast). PASS (``runs/flat_timing_1.4.rpt``).
- Utilization 53.39 %, TopMetal2, static drop (top 0.261 %, partition
  0.045 %), pin table, spare checks (reach 121.7 um in the partition,
  202.9 um in the top), gate-level scan, isolation and reset runs with their
  probes, the top's views against flat timing (132 arcs within 0.011 ns), the
  hand-off folder (56 files) and its SDCs (within 0.008 ns): PASS.
- Port comparison with release 1.3.1: PORT COMPARE PASS, 10 of 12 runs equal,
  2 differ first where stated (``runs/port_compare_1.4.txt``); its probe
  fails on the mutant at ``vid_ready``, as it must.
- Power: 66.83 mW for the block (48.00 partition), release 1.4's breakdown
  PASS; 47.51 mW in the SRAMs when counted by access; 1.75 mW for VDD in
  standby.
- Failed: the power breakdown of release 1.3.1 made beside release 1.4's
  (7 of 30 sums do not reconcile). It reads release 1.3.1's partition folder
  that the development build took from an older run; the published
  ``runs/power_breakdown_1.3.1.txt`` stays run signoff-12's.

Release 2.0 (exit 2; the first run stopped during its last gate-level probe,
with no error message, and was run again whole):

- ``clock-tree``: flat ``pclk`` insertion 1.951 to 2.688 ns and skew
  0.738 ns at the slow corner in every mode (FAIL, pending), 0.802 to
  1.077 ns and 0.275 ns at the fast one; clock slew at most 0.370 and
  0.217 ns; all 12 SRAMs ahead, by 0.041 to 0.240 ns at the slow corner and
  0.010 to 0.081 ns at the fast one.
- ``flat-timing``: setup -0.151 ns at ``scan_out[8]`` in ``func`` and
  ``capture`` (FAIL, pending), +0.091 ns in ``standby``; hold +0.020 ns.
- Utilization 53.55 % of the top's core (FAIL, pending; the target is 53 %
  +- 0.5). Cells take 0.531 mm2 in the partition and 0.121 mm2 in the top,
  with the spare sets.
- TopMetal2 and static drop (top 0.287 %, partition 0.093 %): PASS. The
  gate-level scan, isolation, reset and standby-isolation runs passed, and
  their probes failed as they must.
- The spare checks fail on the same utilization in their final floorplan
  check (53.6 % over 52.0 to 53.5 %), and so does that check's probe, which
  expects the 100 um channel finding alone. Spare reach 192.2 um in the
  partition and 246.7 um in the top.
- Pin table, the top's views against flat timing (126 arcs in ``func`` and
  132 in shift, within 0.017 ns), the hand-off folder (57 files) and its SDCs
  (within 0.104 ns, limit 0.174): PASS.
- Port comparison with release 1.4: PORT COMPARE PASS, 7 of 12 runs equal, 4
  differ first where stated, 1 equal where the reference's bench fails a
  stated check. Its probe failed: the probe's RTL patch
  (``scripts/port_compare_probe_1k.patch``) no longer applied to the video
  input with the full-rate logic (1 of 3 hunks). The patch was made again on
  this RTL, with the same change; ``make -f tools/port_compare.mk
  derivative-compare-probe`` then passed: the comparison fails on the mutant at
  ``vid_ready``, as it must.
- Power: breakdown PASS; 59.81 mW in the SRAMs counted by access against the
  sign-off's 47.36; 1.86 mW for VDD in standby.

What was not run
----------------

The release run (``make signoff`` over releases 1.0 to 2.0 from a clean
checkout, and ``signoff run --release``) has not run since the port repairs.
Release 2.0's layout was not changed in this run: its partition alone spans
0.68 ns of flat skew (table and line-buffer SRAMs 0.2 ns ahead of the bulk,
line-buffer read-data registers behind their own clock buffers 0.12 ns after
it), which no step at the top can mend, and its flat setup misses at
``scan_out[8]``, a scan output path inside the partition through four
sg13g2_buf_1 repeaters.
