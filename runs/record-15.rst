Runs record-15 and checks-2: release 1.4 signed off on its development build
=============================================================================

Release 1.4's layout was built by ``make low-power`` at commit 7ea1e42 in the development build, with
release 1.3.1's layout of the same build (byte for byte the DEFs and netlists of run signoff-11) as the
frozen check's start. Both configurations were then signed off with ``--record``, one after the other, and
every own check of release 1.3.1 and release 1.4's own reports ran on the same build:

* ``signoff run signoff/lsc_sw_low_power.toml -D build=build/low_power -D base=build/low_power/base
  -D start=build/metal_eco -j 12 --record``, and the same for ``lsc_top_low_power`` with the partition's
  report. The partition was signed off twice on the same layout, 30 minutes apart, with the same figures.
* ``make GRADE=low_power RELEASE=1.4 BUILD_DIR=build/low_power HANDOFF_RUN=checks-2 release-checks``.

This is not a release run: it started from a development build, not from a clean tree, and ``signoff run
--release`` was not run. ``make signoff`` from a clean tree, which signs off releases 1.0 to 1.4 in one
run, is still to come.

Sign-off
--------

=====================  ===========  ===============  ==============  ==============
Configuration          Verdict      Power (mW)       Setup (ns)      Hold (ns)
=====================  ===========  ===============  ==============  ==============
``lsc_sw_low_power``   SIGNOFF      47.589           +0.346          +0.060
                       PASS (30)
``lsc_top_low_power``  SIGNOFF      66.246 (block)   +0.495          +0.090
                       PASS (31)
=====================  ===========  ===============  ==============  ==============

The top's goal of 67.5 mW passed with 1.25 mW to spare, 11.7 % under release 1.3.1's 75.01 mW. The
frozen check found the ports, pins, pin order and outline of both levels equal to release 1.3.1's. Lines
from the top's report::

    PASS  frozen       4 of 4 items passed
    PASS  clocks       32 of 32 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS lsc_top_low_power: 31 passed; not applicable: rebuilt, faults, record

Mutants and coverage of release 1.4's RTL on the locked bench, as the sign-off judged them:

==========  ==============================  ==============================  =================
Level       All                             Control                         Lines / branches
==========  ==============================  ==============================  =================
partition   29 of 30 (1 proved equivalent)  18 of 20 (1 proved equivalent)  99.73 / 99.48 %
top         29 of 30                        16 of 20 (2 proved equivalent)  99.60 / 99.28 %
==========  ==============================  ==============================  =================

The survivors that the sign-off did not prove sit in the new gating: an enable stuck at 1 (the second-row
gate of the line buffer, the read flag of a coefficient bank, the BIST enable of the read source), a load
condition stuck at 1 inside a gated domain (``line_start`` and ``cur_load`` of the resampler, a frame-start
match of the video input), and ``valid_l`` in the dither's line-start output. Each makes a register take a
value it already holds, or one that no port reads before the next load. They are listed as open: none is
yet proved with the project's mutant proofs, and the locked bench cannot take a new test.

Own checks (run checks-2)
-------------------------

Every own check passed but one:

* Flat timing of both levels with the sign-off's parasitics, every mode (``runs/flat_timing_1.4.rpt``):
  setup +0.187 ns slow, +2.084 ns fast; hold +0.216 ns slow, +0.042 ns fast; shift +3.413 / +6.586 ns.
* Clock tree: ``pclk`` insertion 1.833 to 2.400 ns slow (0.752 to 1.027 fast), skew 0.567 / 0.274 ns,
  clock slew at most 0.362 ns. Eleven SRAM clocks lead their earliest read-data register at both
  corners, from -0.042 to -0.190 ns slow and -0.005 to -0.080 ns fast. **Table ``dg2`` fails at the fast
  corner**, its clock 5 ps later than its earliest read-data register::

      clock_tree: func fast macro u_tables.u_dg2.u_macro: clock 0.919 ns, earliest of 16 data registers
      0.915 ns, macro minus register +0.005 ns FAIL

* Utilization 53.11 %, TopMetal2 spacing clean, static drop 0.264 % (top) and 0.043 % (partition).
* Scan shift through all 20 chains passes, and a wrong chain length fails. The scan census counts the
  unused spare flops apart, and its probe fails. Isolation with 32-line frames passes, power-off-early
  fails as it must. Reset state passes with ``ID`` 0x4C530003.
* Hand-off SDCs within 0.017 ns of the sign-off (``runs/sdc_check_1.4.txt``), views against flat timing
  within 0.015 ns over 126 arcs in func and 0.020 ns over 132 in shift
  (``runs/lsc_top_views_compare_1.4.txt``), all 510 signal pins and 3
  supplies equal to the released table, hand-off folder ``build/handoff/1.4`` of 56 files, MANIFEST PASS.
* Spare report (``runs/spare_report_1.4.txt``): reach to the nearest set 121.4 um in the partition and
  201.9 um at the top (release 1.3: 121.7 and 205.2 um); spare checks pass and their probes fail.
* Port comparison with release 1.3.1: 12 of 12 runs equal at both levels (``runs/port_compare_1.4.txt``).
  The copy with ``vid_ready`` one cycle late fails 11 runs, each first at ``vid_ready``, while the bench
  passes it.
* Breakdowns of both releases, SRAM access counts and standby power of both releases, each with its probe
  (``runs/power_breakdown_*.txt``, ``runs/macro_access_*.txt``, ``runs/standby_*.txt``).

What was not run
----------------

* ``signoff run --release`` on either configuration.
* ``make signoff`` from a clean tree for releases 1.0 to 1.4.
* Proofs of the mutant survivors above.
