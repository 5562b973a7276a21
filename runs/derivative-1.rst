Run derivative-1: first full pass of release 2.0, the 1,024-LED derivative
==========================================================================

What was run
------------

``make signoff-2.0 NUM_CORES=8 SIGNOFF_THREADS=10`` in a clean checkout of commit 5e76d79 with an empty
build folder, 28 minutes. It made the derivative's sources (``make 1k-sources``: release 1.4's RTL with
``eco/1k/rtl.patch``, its bench, model and case generator with ``eco/1k/bench.patch`` and
``eco/1k/netsim.patch``, the cases generated in the copy), built both levels to GDS in ``build/1k``
(``GRADE=1k``), proved both final netlists equal to the derivative's RTL, ran the sign-off command on
``lsc_sw_1k`` and then ``lsc_top_1k`` in every mode, and then flat timing, the clock tree check,
utilization and the gate-level checks.

The run's sign-off failed only the record check at both levels, since ``runs/signoff.csv`` held no row
for the new configurations, and the top's ``levels`` check with it, since that reads the partition's
verdict. Its gate-level checks failed, since ``tools/netsim.mk`` at that commit simulated release 1.4's
partition macros. Commits f3c74a1 and 12ae5ca gave the gate-level checks the derivative's macros and
frames and changed nothing that the layout reads. At 12ae5ca, on the same build, the sign-off command ran
again on both configurations with ``--record`` (SIGNOFF PASS for both, 29 and 30 passed, 17 and 9 minutes), and the gate-level checks ran with the
derivative's settings (``make netsim`` with the variables of the ``RELEASE=2.0`` block, 17 minutes). The
verdicts and figures below are those of these runs; the timing, clock and utilization figures are the
same in both.

Verdicts
--------

================  ===============================================  ===============================================
Configuration     Run derivative-1 (5e76d79)                       ``--record`` runs (12ae5ca, same build)
================  ===============================================  ===============================================
``lsc_sw_1k``     SIGNOFF FAIL: 29 passed; record failed (no row)  SIGNOFF PASS, 29 passed; +0.105 / +0.084 ns
``lsc_top_1k``    SIGNOFF FAIL: 29 passed; levels (the             SIGNOFF PASS, 30 passed; +0.389 / +0.075 ns
                  partition's FAIL) and record failed
================  ===============================================  ===============================================

Not applicable in the ``--record`` runs: frozen (the configuration freezes nothing), rebuilt, faults,
record, and at the partition levels. Setup and hold are the sign-off's worst over every mode and corner:
the partition's setup on the 1024x64 bank's read (``u_coef_in.u_ram1.rdata[47]``, func slow), the
top's on ``scan_in[2]`` into the partition (views). Both goals of the top held: ``bench_line_cycles``
1,036 (at most 1,040) and ``bench_line_cycles_512`` 524 (at most 528), with ``period_ns`` 8.695. Static
drop: top 0.287 % (VSS), 0.205 % (VDD_SW), 0.110 % (VDD); partition 0.064 % (VDD_SW), 0.050 % (VSS).
Workload power at the typical corner, reported with no target: 59.17 mW for the partition and 79.07 mW
for the block, in the workload run at 1,024 LEDs.

Synthesis and placement
-----------------------

- First synthesis: 24,010 cells with 4,167 flops in the partition (release 1.4: 23,845 with 4,132), and
  2,689 cells with 1,026 flops in the top. The sign-off's count of the synthesized netlists is 24,004 and
  2,682.
- Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, ideal clocks:
  +0.172 ns in the partition (the error macro's read into ``u_dither.u_ram.b_rdata``) and +0.408 ns in
  the top; the placement report's 20 worst paths are all that read. Every path met at placement, so no RTL
  change was made for timing. After routing, the partition's worst path in the flow's extraction is the
  1024x64 bank's read (+0.124 ns).
- The two-port 1024x32 read closes with its registers beside the pins and its clock ahead of them, so
  the fallback of two 512x32 macros was not taken. At the partition's routed timing its read has +0.16 ns
  with the clock 0.18 ns ahead (flow extraction); in the flat sign-off timing the error macro is 0.058 ns
  ahead at the slow corner.

Timing, flat across both levels (``runs/flat_timing_2.0.rpt``)
-----------------------------------------------------------------

======================  ==================  ==================  ==================  ==================
Mode                    Setup, slow (ns)    Hold, slow (ns)     Setup, fast (ns)    Hold, fast (ns)
======================  ==================  ==================  ==================  ==================
``func``                +0.043              +0.218              +2.146              +0.055
``standby``             +0.043              +0.218              +2.146              +0.055
``shift``               +1.466              +0.218              +5.813              +0.055
``capture``             +0.043              +0.218              +2.146              +0.055
======================  ==================  ==================  ==================  ==================

The worst setup end at the slow corner is ``u_sw/u_calib.product_first[0][20]``, the color matrix's
product (release 1.4: +0.187 ns on the same kind of path). Release 1.4's paths within about 0.3 ns of the
period were read again at the derivative's first placement, in the flow's own extraction: the bank and
error macro reads, the resampler's product ``m_prod`` (+0.29 ns) and the color matrix's products
(+0.29 ns) lead, as in release 1.4. The paths that the wider counters lengthen (the frame set-up adder
behind ``fr_reads`` and ``mult_acc``, the dither's bypass match, ``coef_ready``) are not among them.

Clock
-----

- ``pclk`` flat, every mode: insertion 1.712 to 2.273 ns slow and 0.699 to 1.054 ns fast; skew 0.562
  and 0.355 ns (limit 0.6, aim 0.5); worst clock slew 0.334 ns slow and 0.188 ns fast, none over 0.5 ns.
- SRAM clock minus its earliest read-data register, all 12 ahead at both corners:

  ====================  ==========  ==========
  Macro                 Slow (ns)   Fast (ns)
  ====================  ==========  ==========
  Line buffer 0         -0.044      -0.029
  Line buffer 1         -0.049      -0.016
  Line buffer 2         -0.072      -0.009
  Coefficient bank 0    -0.247      -0.129
  Coefficient bank 1    -0.125      -0.027
  Error macro           -0.058      -0.027
  Degamma 0             -0.158      -0.061
  Degamma 1             -0.157      -0.060
  Degamma 2             -0.221      -0.087
  PWM 0                 -0.229      -0.091
  PWM 1                 -0.228      -0.088
  PWM 2                 -0.219      -0.091
  ====================  ==========  ==========

- The first layout of the derivative had a flat skew of 0.654 ns at the slow corner in the flow's own
  extraction (0.671 ns in the sign-off's): the tree step had moved the error macro's clock a whole level
  up the tree, 0.29 ns ahead of its registers, and three tables 0.25 to 0.29 ns ahead. The clock step now
  holds each SRAM clock 0.12 to 0.18 ns ahead after the tree, with a buffer of its own in front of its
  clock pins where the tree put it further ahead (``flow/1k/macro_clock_delay.tcl``), and the top's tables
  at 0.12 ns or more after the tree, so that routing leaves them ahead without a leaf buffer on their
  registers. The flat skew came to 0.590 ns in the flow's extraction, and 0.562 ns in this run.

Floorplan and area
------------------

- Die 2726.4 x 1704 um (1.6:1), core 30.24 um inside it; partition 2300 x 1200 um at the northwest,
  line buffers and bank 0 along its north edge, bank 1 and the error macro along its south edge, tables
  along the die's south edge. Floorplan check on the placed levels: channel between tables and
  partition 75.56 um (at least release 1.4's 56.66 um), east leg 365.92 um, die ratio 1.60, 532 and 510
  signal pins on their interface's edges, keep-outs free, 20 chains of at most 348 flops.
- Utilization 52.85 % of the top's core of 4.373 mm2: cells 0.514 mm2 in the partition and 0.107 mm2 in
  the top, macros 1.213 and 0.478 mm2, fill left out. At 53 % these give a core of 4.362 mm2, so a die of
  2720.6 x 1700.4 um at 1.6:1 with the same inset.

Function
--------

- Bench, every run of both levels: ``FIGURE line_cycles 1036`` (limit 1,040) and ``FIGURE
  line_cycles_512 524`` (limit 528); the longest AHB table wait during video 1,035 ``pclk`` cycles
  (upscaling 1:2 at 1,024 LEDs), 21 at a step near 2; LED 1023 shows the line's last pixel at ``H_STEP``
  0x1FFF and 0x2000.
- Gate-level checks of both final netlists (partition 8781d598d73b, top ae9f61115162): scan census of
  5,161 flops, none off the chains, and its probe fails; shift through all 20 chains at 40 ns passes, and
  a chain expected one flop longer fails; isolation with four 32-line frames of 1,024 LEDs passes (1,042
  top flops known at isolation, 4,223 partition flops and 6 macros set unknown, 34 blank lines of 1,024
  LEDs every 1,026 cycles in standby, frames after power-up equal to the model), and power off before the
  clamps close fails; control outputs known after reset with ``ID`` 0x4C534B01, and the run without
  ``ahb_hresetn`` fails.

Coverage and mutants
--------------------

======================  =====================  ======================  ======================================
Configuration           Lines / branches (%)   Mutants caught          Survivors
======================  =====================  ======================  ======================================
``lsc_sw_1k``           99.73 / 99.48          29 of 30, 18 of 20      26 (the dither's line start without a
                                                                       valid pixel, release 1.4's 24);
                                                                       control 90 (the resampler's width
                                                                       load), 91 (the video input's frame
                                                                       height, release 1.4's 91)
``lsc_top_1k``          99.47 / 99.10          30 of 30, 16 of 20      control 90 and 92 (the resampler's
                                                                       line start), 96 (the BIST read flag
                                                                       without ``bist_en``), 97 (the line
                                                                       buffer's split gate)
======================  =====================  ======================  ======================================

These runs used the bench as it stood at 12ae5ca. The BIST run's new tests of every release's bench
(commit 3802da2) came later. With them, CI's mutant check at commit 096b619 caught 29 of 30 and 19 of
20 in the partition (survivors 26 and 91) and 30 of 30 and 17 of 20 at the top (survivors 92, 96 and
97): the frames of changing size catch partition 90 and top 90.

Not run
-------

The spare sets, the hand-off SDCs and their check, the top's views and their comparison, the pin table,
TopMetal2 spacing, the power breakdown and the standby power of the derivative, and ``signoff run
--release``, which follow in the next step. The isolation bench's own standby run (narrow frames, a
pending event, resets in mid-frame) was run once by hand on the derivative's netlists of an earlier build
and is not part of ``make netsim`` for release 2.0.
