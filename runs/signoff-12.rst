Run signoff-12: releases 1.0 to 1.4 signed off in one run
==========================================================

What was run
------------

``make signoff RUN=signoff-12 NUM_CORES=8 SIGNOFF_THREADS=12`` in a clean checkout of commit 41403f2 with
an empty build folder, 176 minutes. The run checked that the tree was clean, wrote only under ``build/``,
and took the releases in turn: releases 1.0 to 1.3.1 as in run signoff-11, then release 1.4. For release
1.4 it built both levels from release 1.4's RTL (``make low-power``, release 1.3's spare step included),
proved both final netlists equal to that RTL (``final-equiv``), signed off ``lsc_sw_low_power`` and
``lsc_top_low_power`` with release 1.3.1's routed layout of the same run as the frozen start, ran release
1.3.1's own checks, release 1.4's power reports and the port comparison with their probes, wrote hand-off
1.4, and checked release 1.3.1's layout unchanged. ``make publish RUN=signoff-12`` copied the reports
into ``runs/``.

The port comparison's report (``runs/port_compare_1.4.txt``) was rendered again from the run's own
results by ``scripts/port_compare.py`` at commit c8517bd, which only rewords its two notes. Its table is
the run's.

Release run release-6: ``signoff run --release`` on ``signoff/lsc_sw_low_power.toml`` and then on
``signoff/lsc_top_low_power.toml`` (with the partition's ``--release`` folder as ``signoff_out``), on the
build of this run at commit 41403f2, after the run had ended: SIGNOFF PASS for both (31 and 32 passed,
7.2 and 6.5 minutes), with the top's ``levels`` check on the partition's ``--release`` run. The
partition's release run notes that the kit's extra DRC rules were not run, since the sign-off leaves them
out of a release of over 10,000 cells.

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
``lsc_sw_low_power``    SIGNOFF PASS, 31 passed                +0.346 / +0.060 (release 1.4, 8.695 ns)
``lsc_top_low_power``   SIGNOFF PASS, 32 passed                +0.506 / +0.087 (release 1.4, 8.695 ns)
======================  =====================================  ===========================================

``make signoff`` ended with exit 0, and every own check of every release passed. The DEFs of releases 1.0
to 1.3.1 are byte for byte those of run signoff-11, and their sign-off figures are the same. Their
published reports came out byte for byte as committed, except the first line of each pin table (the run's
name) and the GDS hashes in the mask list of release 1.3.1 (a GDS file carries the time it was written;
every shape count is the same). Release 1.3.1's power breakdown differs from run checks-2's only in the line that names its run. Release 1.4's DEFs are byte for byte those of the development build made
at the same commit before the run.

Release 1.4 in figures
----------------------

- Workload power (typical corner, the bench's workload run, 8.695 ns): partition 47.589 mW, top's own
  18.672 mW, block 66.261 mW against the goal of 67.5 mW (release 1.3.1: 75.009 mW, 11.7 % less). By
  group, block: clock 5.370, registers 17.339, combinational 7.476, macros 36.076 mW
  (``runs/power_breakdown_1.4.txt``). The SRAM accesses counted and priced at the Liberty's state energies
  come to 47.508 mW in both releases (``runs/macro_access_1.4.txt``).
- Standby power of the VDD domain: 1.738 mW (release 1.3.1: 2.121 mW) (``runs/standby_1.4.txt``).
- Frozen against release 1.3.1's routed DEFs: ports, pins, pin order and outline equal at both levels.
  Both final netlists EQUIVALENT to release 1.4's RTL.
- Sign-off, every mode and corner: partition +0.346 ns setup (func and capture slow; shift +11.996 ns),
  +0.060 ns hold (fast; +0.235 ns slow); top with the partition's view +0.506 ns setup (func, standby,
  capture slow; shift +4.257 ns; fast +2.056 ns, shift fast +6.930 ns), +0.087 ns hold (fast; +0.280 ns
  slow).
- Flat timing of both levels, sign-off parasitics (``runs/flat_timing_1.4.rpt``): setup +0.187 ns in
  ``func``, ``standby`` and ``capture`` at slow, +3.486 ns in ``shift``; +2.090 ns at fast (``standby``
  +2.103, ``shift`` +6.626 ns). Hold +0.216 ns at slow and +0.042 ns at fast, every mode.
- ``pclk`` flat: insertion 1.835 to 2.408 ns slow, 0.753 to 1.027 ns fast; skew 0.573 and 0.274 ns;
  worst clock slew 0.362 ns slow and 0.192 ns fast (``u_sw/clkbuf_leaf_0_pclk/A``), none over 0.5 ns;
  every mode.
- SRAM clock minus its earliest read-data register, all 12 ahead at both corners:

  ====================  ==========  ==========
  Macro                 Slow (ns)   Fast (ns)
  ====================  ==========  ==========
  Line buffer 0         -0.068      -0.053
  Line buffer 1         -0.158      -0.068
  Line buffer 2         -0.170      -0.080
  Coefficient bank 0    -0.097      -0.048
  Coefficient bank 1    -0.072      -0.049
  Error macro           -0.077      -0.022
  Degamma 0             -0.129      -0.052
  Degamma 1             -0.120      -0.032
  Degamma 2             -0.144      -0.038
  PWM 0                 -0.187      -0.057
  PWM 1                 -0.168      -0.048
  PWM 2                 -0.109      -0.037
  ====================  ==========  ==========

  On the development build at 7ea1e42 table ``dg2`` was 5 ps late at the fast corner (run checks-2). The
  step after routing judged the order on late arrivals alone, which with both corners loaded are the slow
  corner's. It now also judges the fast corner's early arrivals, at a margin of 0.045 ns at the top, and may
  give early read-data registers a second leaf buffer (commit 41403f2). ``dg2``'s registers got one more
  buffer, and the top's flow timing moved from +0.397 to +0.378 ns setup after routing.
- Utilization 53.11 %. TopMetal2 spacing: 0 breaking the rule. Static drop 0.264 % (top) and 0.043 %
  (partition).
- Scan: shift through all 20 chains passes, and a chain with the wrong length fails. Census: 5,123 flops
  stitched, 80 unused spare flops counted apart, 0 off the chains; its probe fails. Isolation with 32-line
  frames passes, power-off before the clamps close fails. Control outputs known after reset, ``ID``
  0x4C530003; the probe without reset fails.
- Hand-off SDCs against the sign-off within 0.069 ns, in the setup of ``func`` and ``capture`` at the
  slow corner (run record-15: 0.017 ns), against 2 % of the period (``runs/sdc_check_1.4.txt``). The
  hand-off SDC's worst path there is the ``scan_out[6]`` output (0.437 ns), whose budget it counts from
  the clock arrival of ``u_cfg_cdc.stage_set[63]`` (2.018 ns). Which path the sign-off found worst was
  not read. Top views against flat timing within 0.053 ns (``shift``,
  ``scan_out[11]``) and 0.048 ns (``func``, ``coef_ready``), 126 and 132 arcs, none outside the larger
  of 5 % and 50 ps (``runs/lsc_top_views_compare_1.4.txt``). Pins: all 510 signal pins and 3 supplies
  equal the released table. ``build/handoff/1.4/MANIFEST.rst`` 56 files, PASS.
- Spares (``runs/spare_report_1.4.txt``): 48 sets in the partition, 20 sets and 14 parts at the top, as
  release 1.3. Reach to the nearest set 121.5 um (partition) and 200.0 um (top; channel 104.3 um, strip
  above the partition 177.8 um).
- Port comparison with release 1.3.1's RTL: 12 of 12 bench runs equal at both levels on every cycle; the
  copy with ``vid_ready`` one cycle late fails, first at ``vid_ready``, while the bench passes it.

Bench, coverage and mutants
---------------------------

Every bench run of every configuration passed. Releases 1.0 to 1.3.1 have the figures of run signoff-11.

======================  =====================  ======================  ======================================
Configuration           Lines / branches (%)   Mutants caught          Survivors
======================  =====================  ======================  ======================================
``lsc_sw_low_power``    99.73 / 99.48          29 of 30, 18 of 20      24 (proved equivalent at the top's
                                                                       ports); control 90 (open), 91
                                                                       (proved equivalent)
``lsc_top_low_power``   99.60 / 99.28          29 of 30, 16 of 20      22 (open); control 90, 92, 97 (open),
                                                                       96 (seen at ``bist_dout``)
======================  =====================  ======================  ======================================

The sign-off judged a further two mutants of each level equivalent, and set aside three (partition) and one
(top) by its rule, without proof, and drew others. The proofs are ``make mutant-proofs-1.4``
(``tools/mutant_proofs_1.4.log``), each with a control that is seen to fail:

- Partition 24 (``valid_l`` stuck at 1 in the dither's line start): the dither with its line start masked by
  ``pwm_valid`` equals the mutant, and the output stage masks it so, so no port of the top shows it. The
  partition's own ``pwm_line_start`` shows it in cycles without ``pwm_valid``, as with mutant 4 of the
  earlier releases.
- Partition 91 (frame-start match of the video input): equal at every port of the video input.
- Top 96 (``bist_en`` stuck at 1 in the BIST read flag): not equivalent. It differs at ``bist_dout`` at
  the partition and at the top, also with isolation off, in a BIST sequence in which ``bist_men`` and
  ``bist_ren`` stay high while ``bist_en`` is low. The locked bench has no such sequence, so this is a
  weakness of the bench whose test waits until the lock is lifted.
- Open, not settled (no answer within 900 s, or runs stopped unfinished): partition 90 and top 90 and 92 (the resampler's ``cur_load`` and
  ``line_start`` conditions; on the resampler alone with free inputs they differ after 550 to 1,104 cycles,
  which the partition's inputs may not reach), top 97 (the line buffer's second-row gate), top 22 (a
  coefficient bank's read flag; it differs inside the coefficient input only before the bank's first read,
  and whether a port of the top can show it was not checked).

What was not checked
--------------------

The DRC of every level leaves out metal density, and the top's takes the partition as checked by its own
sign-off and the SRAMs as the kit's black boxes. The netlist simulations are zero-delay and model VDD_SW
by a wrapper. The five open mutant claims above are not proved, and the bench has no test for mutant 96.
The sign-off's power figure of each level comes from a zero-delay run, so glitch power is left out.
