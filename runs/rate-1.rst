Run rate-1: both inputs at full rate with IN_EN low, releases 1.4 and 2.0 laid out again
========================================================================================

Cause and repair
----------------

With ``IN_EN`` low both inputs of releases 1.4 and 2.0 kept one word in flight
(``room_next`` required an empty buffer), so that the registered ready fell
after the last word that the rules let them take. They took one word every
second cycle, and the output lines that finished after ``IN_EN`` was cleared
took about twice the line time.

Each input now tells one edge ahead whether the next word is still owed. The
video input counts the line ends that the frame in progress owes: every row
ends at the word with ``vid_line_end``, whether it is exact, long (dropped to
its line end) or short (padded). It keeps ``vid_ready`` high while more line
ends are owed than its buffer and the word taken on that edge hold. The
coefficient port walks the words in its buffer and the word taken on that edge
from its line position, counts the lines that they end (at the last position or
at ``coef_line_end``, after the dropped words of a long line at the next line
end), and keeps ``coef_ready`` high while more needed lines are owed. Near a
frame marker and in Waiting it takes one word at a time, as before. With
``IN_EN`` high both rules are as before.

Tests
-----

Two runs were added to the benches of both releases, in the sign-off's shared
run after ``bist``:

========================  =======  ===============================  ==============================
Test                      Limit    RTL of commit 283522f            This RTL
========================  =======  ===============================  ==============================
coef_in_en_low_rate 1.4   528      BENCH FAIL, longest 1,024        BENCH PASS, longest 524
video_in_en_low_rate 1.4  528      BENCH FAIL, longest 1,024        BENCH PASS, longest 515
coef_in_en_low_rate 2.0   1,040    BENCH FAIL, line 1 at 2,037      BENCH PASS, longest 1,036
video_in_en_low_rate 2.0  1,040    BENCH FAIL, line 1 at 1,910      BENCH PASS, longest 1,027
========================  =======  ===============================  ==============================

The figures are the intervals in ``pclk`` cycles between the starts of the
live lines that begin after ``IN_EN`` is cleared, from Verilator runs. With
``IN_EN`` left high the same frames give 524 cycles (release 1.4).

Release 1.3.1 takes the coefficient words of an open frame at full rate, so
``coef_in_en_low_rate`` meets its line times there and is left out of
``make bench-low-power-on-1.3.1``.

The port comparison with release 1.3.1 (``make low-power-compare``) first
failed the ``resets`` run at 181089.852 ns, where the video input takes a
pixel with ``IN_EN`` low on an edge where release 1.3.1 takes none. With
``IN_EN`` high both releases' inputs decide ``vid_ready`` by the same
expression, so the first difference can only come with ``IN_EN`` low. The run
is now compared up to that time step, and ``vid_ready`` is not compared while
``IN_EN`` is low and no pixel is offered: PORT COMPARE PASS, 10 of 12 runs
equal, 2 differ first where stated.

``signoff run --only lock,design,bench`` passed for ``lsc_top_low_power`` and
``lsc_top_1k`` with the new runs. ``signoff run --only lock,design,bench,mutants``
for ``lsc_sw_low_power`` passed its mutants, with survivors 24 and 32 of the
whole design (as before) and 91 of the control logic: ``lsc_video_in`` line
222, the frame-take match stuck at 1 in the logic of ``height_use``. With it
the input loads the height from the buffer's head on every edge in Waiting,
not only on the frame take. By reasoning the height is read only in Receiving,
after a frame take has loaded it, so the mutant may be equivalent; this was
not proved, and no test was added for it.

Layout
------

``make low-power`` and ``make 1k-layout`` laid out both levels of both releases
again from this RTL (about 7 minutes each, four threads). ``signoff run --only
timing`` at both levels, and the flat ``clock-tree`` and ``flat-timing`` checks
on those folders (``func`` and ``capture``):

==========================  ====================  ====================
Figure                      Release 1.4           Release 2.0
==========================  ====================  ====================
Partition setup / hold      +0.289 / +0.093 ns    +0.112 / +0.037 ns
Top setup / hold            +0.193 / +0.095 ns    +0.266 / +0.075 ns
Flat setup, slow            +0.108 ns             -0.151 ns (``scan_out[8]``)
Flat hold, fast             +0.021 ns             +0.020 ns
Flat skew, slow / fast      0.837 / 0.399 ns      0.738 / 0.275 ns
Error macro lead, fast      met                   -0.010 ns (met)
==========================  ====================  ====================

Run repair-2 gave 0.699 ns (release 1.4) and 0.591 ns (release 2.0) of flat
skew. The new logic in the partition laid both tops out again on new
partition views, and the spread moved with them, as it did in run repair-2's
trials. The skews and release 2.0's flat setup stand in ``signoff/pending``.

Release 2.0's ``make bench-1k-verilator`` passed all 19 runs but failed its
40 s bound on their total time (65.9 s, 25.1 s of it the ``resets`` run, the
two new runs 0.8 s) on a machine loaded with layout and sign-off runs; the
sign-off noted 46 s (``lsc_top_1k``) and 56 s (``lsc_sw_1k``) for the same
runs. It was not run again on an idle machine, so whether the bound is met
there is open.

Release 1.4's full sign-off
---------------------------

In the same development build, after ``make GRADE=low_power RELEASE=1.4
final-equiv``, ``signoff run`` with ``--record`` at both levels. The RTL was
this commit's, but the sign-off's bench was commit 267ec85's, without the two
new runs:

- ``lsc_sw_low_power``: SIGNOFF PASS, 30 passed (rebuilt, levels, faults and
  record not applicable), +0.289 / +0.093 ns, 41 minutes. Mutants: survivors
  24 and 32 of the whole design, and 91 of the control logic (above).
- ``lsc_top_low_power``: SIGNOFF PASS, 31 passed, +0.193 / +0.095 ns,
  66.776 mW, 16 minutes. Mutants: survivor 22 of the whole design, and 90,
  93, 97, 98 and 99 of the control logic. Survivor 98 is ``held_marker``
  stuck at 1 in ``lsc_coef_in``, which makes the port take one word at a time
  with ``IN_EN`` low. ``signoff run --only lock,design,bench,mutants`` of
  ``lsc_top_low_power`` with this commit's bench kills it: survivors 22, 90,
  93, 97 and 99 remain.

The run's sign-off record row was not committed, since its bench is not this
commit's.

What was not run
----------------

Release 2.0's full sign-off of its new layout, ``release-checks`` of both
releases, the release run and ``signoff run --release``. The figures of run repair-2 in the
README belong to the RTL of commit 283522f.
