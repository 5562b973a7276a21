Sign-off of both levels on the 2520 x 1575 um outline
=====================================================

``make signoff RUN=signoff-5`` rebuilt both levels from a clean build folder at commit 764ff2e, ran the
sign-off command on the partition and then on the top (with ``--record``), ran the project's own checks
and the netlist simulations, and built the hand-off folder. It took 35 minutes on 8 threads.

::

  SIGNOFF PASS lsc_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  PASS  ir           drop/VDD_SW 0.059417 %, drop/VSS 0.032833 % (at most 0.8)
  PASS  coverage     lines 99.702 %, branches 99.138 %
  PASS  mutants      all 93.333 %, 28 of 30; control 100 %, 20 of 20

  SIGNOFF PASS lsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS  ir           drop/VDD 0.13433 %, drop/VDD_SW 0.18308 %, drop/VSS 0.24175 % (at most 0.8)
  PASS  coverage     lines 99.568 %, branches 98.633 %
  PASS  mutants      all 93.333 %, 28 of 30; control 90 %, 18 of 20
  PASS  goals        die_area_um2 3.969e+06 (at most 3969000)

Own checks, flat over both levels with the sign-off's parasitics in the router's timer:

::

  clock_tree: func slow pclk over 4862 sinks: insertion 1.588 to 2.009 ns (limit 3.0), skew 0.421 ns (limit 0.60) PASS
  clock_tree: func fast pclk over 4862 sinks: insertion 0.695 to 0.953 ns (limit 3.0), skew 0.259 ns (limit 0.60) PASS
  flat_timing: func slow setup 0.841 ns (tns 0.000), hold 0.148 ns PASS
  flat_timing: func fast setup 2.952 ns (tns 0.000), hold 0.043 ns PASS
  flat_timing: shift slow setup 2.748 ns (tns 0.000), hold 0.148 ns PASS
  utilization: 53.11% of the top's core of 3.719 mm2 (target 53% within 0.5 points) PASS
  topmetal2: 70 TopMetal2 shapes, 68 wide parts, 1 close runs, 0 breaking the rule PASS
  scan: all 20 chains shift with their stitched lengths (SCAN PASS; the wrong-length run gives SCAN FAIL)
  iso: frames compared with the model: 15 matched, bench errors 0 (ISO PASS; the early power-off run fails)
  XRESET PASS (the run without ahb_hresetn fails)
  liberty_compare: 126 arcs, largest difference 0.015 ns, 0 outside the larger of 5 % and 50 ps, PASS
  handoff_manifest: wrote build/release/handoff/MANIFEST.rst, 53 files PASS

Standby and capture give the func figures, and every mode and corner passed (``runs/flat_timing.rpt``).
The same clock tree serves all modes, so insertion and skew are equal in each. The clock slew reaches
0.596 ns at the slow corner at an ``hclk`` leaf buffer's input; the SDC sets no limit on clock paths,
and the sign-off's clock checks passed.

Netlist simulations from random starts
--------------------------------------

A first build on this outline (from commit 44dd1c1, not recorded as a run) passed every sign-off check
of both levels except the top's netlist simulations, which failed from random start 2 in nine of its twelve runs:

::

  FAIL: pixel: frame 0 (index 0) line 0 pixel 1: got f631a6054fc5 ls 0 ss 0, expected f6315ec54fc5 ls 0 ss 0

The same mismatch came from 2 of 34 random starts of the final netlist, 4 of 42 of the synthesized
netlist and 1 of 42 of the RTL, so the layout was not its cause. With the partition reset held low from
the first edge (its generating flop has no reset) and the clamps closed, the gated partition clock gave
the partition's registers no edge while their reset was low. A stale ``pwm_valid`` and
``pwm_frame_start`` then passed the clamps when they opened, advanced the frame index, and the first
frame dithered with the second frame's temporal offset. Silicon applies an asynchronous reset without an
edge, but the fault was real in every simulation that judges the outputs. The partition's clock gate now
also opens while the pixel reset is low (commit 87d650a, review row S5), and the ``stalls`` run passed
from 40 random starts on the RTL before this run.

Bench changes in this run
-------------------------

The errors run counts source and coefficient error events exactly against the model by reading and
clearing ``STATUS`` as it plays (the bench may not reach inside the design, so it can't count the
partition's event pulses directly). A wrong expected count was seen to fail the run. The video input's
two-entry buffer turned out to hold at most one word at any time, since ``vid_ready`` is raised only when
the fill after the edge is at most 1, and its two entries are used in turn. Its surviving mutant was a
bench gap instead: a register change while a frame start waits in the buffer. The ``upscale`` run now
plays ``start_wait``, which makes that change, and the mutant is caught.

Still open
----------

* The remaining survivors: partition 4 (a line-start flag only ever high with ``valid_l``) and 30 (an
  unreset bank-take pulse that acts only on a full bank); top 15 (a reset synchronizer stage, one edge
  earlier), 20 (the configuration crossing's clock gate stuck open, a power saving only) and control
  mutants 99 (``sw_idle`` terms the bench compares only in standby) and 111 (the table request decode,
  not analysed).
* A video word that is both a stray frame start and the end of a short or long line raises one
  ``src_err_event`` pulse, where the specification counts each error. The bench's cases keep such words
  apart, and the RTL is unchanged.

Release
-------

Run release-1 ran ``signoff run --release`` on the build of this run, at commit 41a0aff (this run's
recorded figures committed), each level into a folder of its own:

::

  SIGNOFF PASS lsc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS lsc_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       17 of 17 items passed

At a release of over 10,000 cells the command leaves out the kit's extra DRC rules, which the normal
run of signoff-5 had passed.
