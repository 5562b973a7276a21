Run repair-1: releases 1.4 and 2.0 with five port repairs, laid out again and signed off
========================================================================================

What was run
------------

One development build from committed files, whose layout stages ran again where their inputs' content
had changed. Release 1.3.1's routed layout, which release 1.4's frozen check reads, came from ``make
spares`` and ``make metal-eco`` at commit 395bf34 on release 1.2's layout in another build of the same
machine; its sign-off was not run there, only ``signoff run --only power`` on both levels.

- ``make low-power`` and ``make 1k-layout`` at commit 8782a92, the last commit that changes a layout
  input (release 2.0's layout files were made at 2d2a7ed and came out byte for byte the same when
  rebuilt at 0950762 in a third build).
- ``make final-equiv`` for both releases: all four final netlists EQUIVALENT to the repaired RTL.
- ``signoff run --record``, one at a time: ``lsc_sw_1k`` (RTL and bench of 2d2a7ed, 44 minutes),
  ``lsc_sw_low_power`` (the same RTL and bench, at 0b4eb6d, 39 minutes), ``lsc_top_low_power`` and
  ``lsc_top_1k`` (at 0afb98e, 18 and 20 minutes). A first run of ``lsc_top_1k`` at 0b4eb6d failed only
  its gate-level check (below); the tops' bench differs from the partitions' in that one check, which
  only the top's netlist reaches.
- ``make GRADE=1k RELEASE=2.0 release-checks`` and ``make GRADE=low_power RELEASE=1.4 release-checks``
  with ``HANDOFF_RUN=repair-1`` at 0afb98e. Release 2.0's read the folder of the first ``lsc_top_1k``
  run, whose layout, netlists and extraction are the final ones.

CI (``.ci/run``) passed in a clean clone with an empty HOME at 0afb98e in 34.5 minutes; the benches of
releases 1.4 and 2.0 now take 50 to 54 s of runs, over the sign-off's 40 s aim, which slows its mutant
check.

This is not a release run: ``make signoff`` from a clean checkout and ``signoff run --release`` have not
run on the repaired releases.

The repairs
-----------

Each cause was in the RTL that releases 1.3.1, 1.4 and 2.0 share (``eco/low_power/rtl.patch`` and
``eco/1k/rtl.patch`` now carry the repairs). Each repair has a test in the benches of both releases
(``eco/low_power/bench.patch``, ``eco/1k/bench.patch``) that fails on the RTL before it and on release
1.3.1's:

======================  ============================================  ===============================================
Test                    Failure on the RTL before the repair          Repair
======================  ============================================  ===============================================
``live_to_blank``       "the live line sent 44 of its 85 pixels       ``lsc_output`` and ``lsc_timing``: a live line
                        before the first blank line, 87 cycles        ends at the next pipeline line or after a
                        after its start"                              blank-line period with no pixel
``table_read_reset``    "OKAY with 0x00000000" (61 of 101 phases)     ``lsc_tables``: read data without reset, loaded
                                                                      only with a read's data
``coef_in_en_low``      "801 of the 1600 words of coefficient         ``lsc_coef_in``: with ``IN_EN`` low only the
                        frames 0 and 1 taken"                         lines that received ``CAL_EN`` frames need
``video_in_en_low``     "pwr_sw_idle high on edge 6310, 9 video       ``lsc_video_in``: a taken frame start keeps
                        words, 2 frame starts"                        the input out of Disabled
``prst_table_pins``     "isolated 1 ... changed 3.000 ns after a      ``lsc_top``: isolation, the partition reset and
                        pclk edge" (probe bench)                      its clock enable from the both-edges copy
======================  ============================================  ===============================================

Three more changes followed from the runs, each seen to fail first:

- Gating the readies with ``prst_sync_n``, so that they still fall at once with ``prst_n``, made a path
  from the ``prst_n`` port to both outputs in scan mode: the quick timing run missed output setup in
  shift by 15.751 ns. A register cleared by ``prst_sync_n`` now drives the gate.
- The spare step of release 1.4 stopped: the partition's LEF differed from the base layout's in the
  antenna figures of pin ``coef_data[51]`` (ANTENNAMAXAREACAR 540.42 to 543.67 on Metal5), whose net a
  base wire ran across spare set 44's box. The boxes now carry Metal2 and Metal3 obstructions until
  routing ends.
- The top of release 1.4 failed capacitance in every mode: ``load_slew1117``, a ``sg13g2_buf_1`` driving
  870 um of ``ahb_hwdata[3]``, read 341.2 fF against 300. The routed downsizing judged it on estimates,
  and its extraction did not reach the timer without ``-for_timing``. A step after it now sizes up each
  driver over its limit on the extraction; it took ``load_slew1117`` to ``sg13g2_buf_2``.

The first ``lsc_top_1k`` run failed its gate-level check on ``prst_table_pins``: ``scan_out`` went from
6c000 to 68000 as ``prst_n`` fell, on bits 19:12, which the top's own chains drive and which ``prst_n``
clears at once. The check now holds ``scan_out[11:0]``, the partition's chains through the clamps.

Verdicts
--------

=======================  ===========================  ==================  ================================
Configuration            Verdict                      Setup / hold (ns)   Before the repairs (run)
=======================  ===========================  ==================  ================================
``lsc_sw_low_power``     SIGNOFF PASS, 30 passed      +0.289 / +0.083     +0.346 / +0.060 (signoff-12)
``lsc_top_low_power``    SIGNOFF PASS, 31 passed      +0.162 / +0.076     +0.506 / +0.087 (signoff-12)
``lsc_sw_1k``            SIGNOFF PASS, 29 passed      +0.172 / +0.060     +0.208 / +0.070 (closure-1)
``lsc_top_1k``           SIGNOFF PASS, 30 passed      +0.391 / +0.090     +0.440 / +0.087 (closure-1)
=======================  ===========================  ==================  ================================

Workload power at the typical corner: release 1.4's block 66.569 mW against the goal of 67.5 (partition
47.771), was 66.261; release 2.0's block 79.187 mW (partition 59.147), was 78.951. After synthesis the
partitions have 23,949 cells (release 1.4, was 23,839) and 24,091 (release 2.0, was 24,004), with the
12 flops of the coefficient line count, and the tops 2,676 and 2,719 (were 2,670 and 2,682), with a
12-bit idle counter and the readies' gate flop.

Own checks
----------

==========================================  ====================  ====================  =========================
Check                                       Release 1.4           Release 2.0           Limit
==========================================  ====================  ====================  =========================
Flat setup, slow, func / standby / shift /  -0.070 / +0.093 /     +0.139 / +0.144 /     slack >= 0
capture                                     +2.114 / -0.070 FAIL  +2.171 / +0.139
Flat hold, fast, every mode                 +0.053                +0.048                slack >= 0
pclk insertion, flat, slow / fast           1.67 to 2.37, 0.71    1.86 to 2.45, 0.74    3.0 ns
                                            to 1.03 ns            to 1.04 ns
pclk skew, flat, slow / fast                0.699 FAIL / 0.318    0.591 / 0.303         0.6 ns (aim 0.5)
Clock slew, slow / fast                     0.440 / 0.188 ns      0.334 / 0.180 ns      0.5 ns
SRAM clock less its data registers          -0.027 to -0.240      -0.024 to -0.189      no later, all 12
                                            slow, -0.008 to       slow, -0.096 to
                                            -0.119 fast           +0.014 fast FAIL
Utilization over the top's core             53.22 %               53.36 %               53 % +- 0.5
Static drop, top / partition                0.273 / 0.043 %       0.287 / 0.105 %       0.8 %
Hand-off SDC against the sign-off           within 0.111 ns       within 0.088 ns       2 % of period
Top's Liberty views against flat timing     0.023 ns, 132 arcs    0.017 ns, 132 arcs    5 % or 50 ps
Port comparison                             11 of 12 equal, 1     7 equal, 5 stated     as stated
                                            stated (standby)
Scan, isolation, reset state                pass                  pass                  as release 1.3.1
==========================================  ====================  ====================  =========================

Three own checks failed:

- Release 1.4's flat setup in ``func`` and ``capture`` at the slow corner is -0.070 ns, to the
  ``coef_ready`` output. The path starts at ``u_iso_sync.stored``, whose clamp enable net, 0.455 pF over
  145 clamp gates, takes 0.832 ns to ``u_clamp.gen_bit[1].u_and``; the readies' new gate adds 0.127 ns.
  The top's own sign-off, on the partition's Liberty view, measures the output budget from another
  reference clock and passes it. A buffer of their own on the enable of the two ready clamps, or the
  readies' gate folded into their clamp enable, would remove it; neither was laid out.
- Release 1.4's flat skew is 0.699 ns at the slow corner (was 0.573): the earliest latency, 1.672 ns, is
  at the tables' SRAM clocks, 0.2 to 0.24 ns ahead of their read-data registers, and the latest, 2.371
  ns, at the tables' pin registers.
- Release 2.0's dither error macro clocks 0.014 ns after its earliest read-data register at the fast
  corner. The routed downsizing sizes SRAM clock leaves by their lead, but its timing before and after,
  and so those leads, read no extraction (the timer takes one only with ``-for_timing``), which also
  explains why the flow's leads differ from the flat figures.

The power breakdown of release 1.3.1 beside release 1.4's could not reconcile its sums in this build,
since release 1.3.1's top had only an ``--only power`` run, which leaves out the partition; its
published breakdown is run signoff-12's and stays.

Mutants
-------

==============================  =================  =================  =====================================
Configuration                   All                Control            Survivors
==============================  =================  =================  =====================================
``lsc_sw_low_power``            27 of 30           18 of 20           23, 26, 31; control 91, 98
``lsc_top_low_power``           29 of 30           16 of 20           22; control 90, 93, 97, 98
``lsc_sw_1k``                   28 of 30           18 of 20           25, 28; control 91, 99
``lsc_top_1k``                  30 of 30           16 of 20           control 90, 93, 97, 98
==============================  =================  =================  =====================================

Every configuration passes the sign-off's mutant check. Survivors the project had settled on the RTL
before the repairs come back under new numbers: the dither's line marker masked by its valid (partition 23
and 25, proved equivalent at the top's ports for earlier releases), the coefficient bank's take flag
without reset (31), the partition's BIST read flag without ``bist_en`` (top 97), the video input's frame
size load (control 91) and the coefficient bank's read flag (top 22). New with the repairs are the
constant ``DISABLED`` of the coefficient input's Receiving branch (partition 26 and 28), its
``lines_sum > 0`` turned into ``> 1`` (control 98 and 99), and the read-data load that also takes a
write's READ3 (top control 90). A line-buffer clock gate held open (top control 98) and the resampler's
line start held (93) are listed too. A better test or an equivalence proof for each new survivor, and
proofs of the old ones on the repaired RTL, are still open; the proof logs in ``tools/`` are of the RTL
before the repairs.
