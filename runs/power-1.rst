Run power-1: where release 1.3.1's workload power goes
=======================================================

Release 1.3.1 draws 75.01 mW in the sign-off's workload figure at 8.695 ns (run signoff-11, commit
62a929c, typical corner), 56.21 mW of it in the partition. This record splits that figure before any
change of release 1.4, from the sign-off's own folders of run signoff-11, and counts the SRAM accesses of
the same workload run. Nothing was built for it.

* ``make power-breakdown RELEASE_DIR=<signoff-11 folders> POWER_RELEASE=1.3.1`` wrote
  ``runs/power_breakdown_1.3.1.txt`` (``scripts/power_breakdown.py``, 3 s). Every sum reconciles with the
  sign-off's report to 0.001 mW. ``make power-breakdown-probe`` moves the partition's figure by 1 mW on a
  copy and fails, as it must (13 of 30 sums off).
* ``make macro-access`` wrote ``runs/macro_access_1.3.1.txt`` from the locked bench's workload run on
  release 1.3.1's RTL, with a counting module bound to the four SRAM models. The window is the
  sign-off's (the whole run, 386,124.301 ns, 44,403 pclk edges, 36,864 pixels), and each enable's share
  of the counted edges lies within 0.0001 of its duty in the sign-off's activity. ``make
  macro-access-probe`` fails on a log without one table and on a Liberty copy with an indexed table.

Groups
------

=====================  =========  =========  =========
mW                     partition  top's own  block
=====================  =========  =========  =========
clock                  5.268      1.220      6.488
register               21.203     2.838      24.040
combinational          6.871      1.541      8.412
macro                  22.871     13.198     36.068
internal               45.960     16.348     62.308
switching              10.244     2.446      12.689
leakage                0.009      0.003      0.011
total                  56.213     18.797     75.009
=====================  =========  =========  =========

The registers dominate the logic. Of the partition's 21.20 mW in 4,164 flip-flops, 16.69 mW is the
clock pin's own energy (0.0212 pJ a toggle, measured on 870 flops whose data pins never move, against
0.0206 pJ in the Liberty), paid on every edge whether the data changes or not. 1,326 of these flops never
change in the workload and still take 5.21 mW. The clock tree adds 5.23 mW in 578 buffers, 3.7 mW of it
in 484 leaf buffers of eight sinks each, which the fanout limit of 8 fixes. At the top the flip-flops'
clock pins take 1.99 of 2.84 mW.

Units and macros
----------------

Only the registers and macros keep their unit's name in the netlist. The ``attributed`` column shares
each other cell over the units that its fan-out reaches.

=================  ======  ==========  ====================================================
Partition unit     mW      attributed  largest register groups (flops, mW)
=================  ======  ==========  ====================================================
``u_coef_in``      14.01   15.83       ``entry_data`` 128 0.80, ``bank_din`` 128 0.74
``u_dither``       9.14    10.29       ``history_data`` 36 0.24, ``high_l`` 30 0.22
``u_resample``     7.72    11.24       ``m_prod`` 300 1.55, ``fifo_mem`` 336 1.48, ``e_win`` 168 1.25
``u_linebuf``      7.40    8.12        ``ram_din`` 96 0.47, ``rd_data_a``/``_b`` 30 0.23 each
``u_calib``        2.96    6.46        ``product_first``/``_second`` 66 0.46 each
``u_video_in``     2.36    3.50        ``entry_set`` 140 0.68 (never changes), ``entry_word`` 64 0.39
clock tree         5.23
repair buffers     1.54
=================  ======  ==========  ====================================================

The SRAMs come to 47.51 mW when their accesses are counted and priced at the Liberty's state energies,
against 36.07 mW in the sign-off's figure. Every port raises ``MEN`` with exactly one of ``WEN`` and
``REN``, so a read's true share of the edges equals ``REN``'s share, while the sign-off books a read at
P(MEN) x P(REN) x (1 - P(WEN)) as if the three were independent. Priced that way the counts give
35.08 mW, and the address, data and mask pins and the leakage make up the rest.

============================  ==========================  ==========  ============  ===========
Macros (count)                accesses per pixel          count (mW)  independent   sign-off
============================  ==========================  ==========  ============  ===========
line buffers, 3 x 1024x32     0.335 read, 0.333 write     10.26       5.48          5.65
coefficient banks, 2 x 512x64 0.5 read, 0.5 write         14.22       10.30         10.89
error macro, 2P 512x32        0.958 read, 1.0 write       7.34        6.19          6.33
tables, 6 x 1024x16           1.0 read (+ BIST load)      15.70       13.11         13.20
all 12                        497.6 pJ per pixel          47.51       35.08         36.07
============================  ==========================  ==========  ============  ===========

Every access serves an output, apart from the error write on a frame's last line and the table load
through the BIST port (0.52 mW), so the macros offer nothing, and gating their clock pins would only
lower the figure (see the design review, row P2).

Levers
------

The 7.5 mW that release 1.4 must find lie in the logic and clock (41 mW in the figure). Ranked by the
saving they promise in the sign-off's figure:

==  ===========================================================  ==============  ===================
#   lever                                                        breakdown line  expected (mW)
==  ===========================================================  ==============  ===================
1   clock gates on registers that hold: flops that never         register,       7 to 9
    change (5.2 mW), ``fifo_mem`` per entry (1.3), ``m_prod``    clock tree
    of zero-weight taps (1.1), coefficient input and read data
    (0.9), stages while empty (0.3), top tables and output (0.3),
    with their leaf buffers
2   operand holding: the four-tap filter at phase 0, the         combinational   1.5 to 2
    vertical tap b, calibration products without valid data
3   the tree: fewer and smaller buffers, gates at the middle of  clock           1 to 2
    their sinks
4   sizing down after routing, hold buffers only as needed       repair buffers  0.3 to 0.6
==  ===========================================================  ==============  ===================

These are estimates from the breakdown. What each change gave is in the record of release 1.4's
layouts.

What was not checked
--------------------

* The count leaves out the macros' address, data and mask pins and their leakage. It prices an edge by
  the state after the model's BIST multiplexer; reading both clock pins of the Liberty literally on every
  edge would give 56.8 mW instead.
* The window starts before reset, where 2 to 4 edges a port have unknown enables. They are priced at 0,
  at most 0.0045 mW.
* The clock pins' energy was measured on flops whose data never moves. The sign-off's own split of a
  flop's internal power into its pins is not printed, so the 16.69 mW rests on that measurement.
