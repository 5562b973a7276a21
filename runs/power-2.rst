Run power-2: release 1.4's changes and the layouts that judged them
===================================================================

Release 1.4 implements release 1.3.1's RTL again with clock gates on registers that hold and operands held
where a zero weight cancels them. Each change was judged on a complete layout of both levels, since the
whole flow takes under two minutes for both levels here, with the sign-off's own power check (``signoff
run ... --only power``) on the routed result. The placed figure (``make placed-power``) is given for the
first and the last layout. The sign-off books a flip-flop's clock pin at twice the energy that the router's
power analysis gives it (run power-1), so only the routed figures are compared with the target.

Layouts
-------

All figures are the sign-off's workload power at the typical corner and 8.695 ns, partition and top's own,
on layouts without spare sets (which draw nothing).

==========================================================  ==========  =========  =======
Layout (RTL; flow)                                          partition   top's own  block
==========================================================  ==========  =========  =======
release 1.3.1 as signed off (run signoff-11)                56.213      18.797     75.009
1.3.1's RTL, release 1.4's flow with gates moved            56.289      18.715     75.004
1.3.1's RTL, gates left where placement put them            56.261
1.3.1's RTL, tree without non-default rules                 56.217
1.3.1's RTL, tree of buffers up to ``buf_4``                56.522
1.3.1's RTL, cells sized down after routing                 56.173
first merge of the RTL changes                              48.287      18.432     66.719
changes made exact at both levels' ports                    47.587      18.437     66.024
second row held while both selects name one buffer          47.277      18.715     65.992
release 1.4 as signed off in runs record-15 (commit 7ea1e42) 47.589      18.657     66.246
==========================================================  ==========  =========  =======

The tree settings moved the partition by under 0.3 mW either way. With the fanout limit of 8 on clock
nets, 4,116 flops need at least 515 leaf buffers, and those take 3.7 of the tree's 5.3 mW, so the tree
saves power only where gates stop its leaves. Moving each gate to the middle of its sinks changed the
figure by 0.03 mW, within the run-to-run spread, and it stays because it shortens the gated branches that
the tree must balance. Sizing down after routing saved 0.11 mW and stays. The top's own figure moves by
up to 0.3 mW between layouts of the same RTL, with the number of ``buf_8`` and ``buf_16`` cells that its
tree uses to balance its flops against the partition's latency.

RTL changes
-----------

Each row gives the line of the breakdown of release 1.3.1 (run power-1) that called for it, the share of
workload cycles in which the new gate is closed, measured in the workload run, and the saving that the
clock pins' energy led to expect (flops x 3.7 uW x closed share, less the gate).

==============================================  ===================================  ========  ===========
Change                                          breakdown line (flops, mW)           closed    expected
==============================================  ===================================  ========  ===========
Column FIFO, one gate per entry, one-hot        ``u_resample.fifo_mem`` 336, 1.48    89.6 %    1.31 mW
write select
Side taps and their products held at phase 0    ``e_win``/``e_weight`` 156, 1.09;    100 %     2.21 mW
                                                ``m_prod`` 225 of 300, 1.12
Lowest window tap held on lines with a step     ``u_resample.win`` 42 of 168, 0.27   100 %     0.27 mW
of 1 or more
Output side, line settings, stages while empty  ``u_resample`` 510 flops, 3.01       16 to     0.75 mW
                                                                                     99 %
Input buffer entries, snapshot, pad pixel       ``u_video_in.entry_set`` 140, 0.68;  56 to     0.91 mW
                                                ``entry_word`` 64, 0.39; snapshot    100 %
Coefficient entries, sizes, bank write data     ``u_coef_in.entry_data`` 128, 0.80;  57 to     0.69 mW
                                                ``bank_din`` 128, 0.74               100 %
Read data of the coefficient banks and line     ``u_ram*.rdata`` 224, 1.50           59 to     0.50 mW
buffers on the edge after a read                                                     72 %
Line buffer write data and address per buffer   ``ram_din`` 96, 0.47; ``ram_addr``   30 to     0.29 mW
                                                30, 0.14                             72 %
Second row held while both selects name one     ``u_linebuf.rd_data_b`` 30, 0.23     99.99 %   0.23 mW
buffer, a clamped row pair weighed (16, 0)
Dither: side band, last x, error write, both    ``u_dither`` read data 64, 0.44;     16 to     0.34 mW
read-data registers                             write and history 93, 0.54           100 %
Partition side band fields, BIST source delay   ``side_delay`` 60, 0.32              16 to     0.05 mW
                                                                                     100 %
Top: table request state and pins, blank        ``u_tables.pin_addr`` 60, 0.42;      9 to      0.31 mW
counters, serial data, BIST read select         ``u_output.ser_data`` 48, 0.37       100 %
==============================================  ===================================  ========  ===========

The clock pins alone promised about 7.9 mW. The first merge, without the later changes of the resampler
and the line buffer, took 8.0 mW off the partition, since the leaf buffers behind the gates and the
multipliers that stopped toggling saved power too. Between the first merge and the exact version the rest
of the resampler's changes came in and the dither's stage gate went out (below), and the partition fell by
another 0.7 mW to 47.6 mW.

Exactness at the ports
----------------------

The first merge passed every run of the locked bench, yet the port comparison with release 1.3.1 failed
every run at 152 ns, at the partition's ``pwm_addr`` outputs: release 1.3.1 shows there, while
``pwm_valid`` is low, whatever its dither stages loaded in cycles without a pixel (X after reset), and the
gated stages held their last value. The stage gate in the dither, the marker bits of both side bands and
the read-data gate of the tables were taken back, and a gate was kept only where the held value is what
release 1.3.1 would load, or where no port can see it. The AHB side's transfer gate went too, because its
enable came from the bus inputs in the same cycle. After that every run of the comparison passed at both
levels (``make low-power-compare``).

Arrays whose entries sit behind gates of their own were at first read by the sign-off's RTL reader as
memories written on several clocks, which it could not map, so its RTL check and its mutant prover
stopped. Each such entry is now a register of its own in a generate block, under the same clock as
before, and the comparison passed again.

The last layout is release 1.4 as built by ``make low-power``, spare sets included, after the error
macro's read data went back to the ungated tree and the clock steps below were added (0.3 mW of the
difference to the row above).

At placement, the power of the placed design (``make placed-power``, the router's power analysis with placement
parasitics and an estimated tree, ``runs/placed_power_1.3.1.txt`` and ``runs/placed_power_1.4.txt``) went
from 69.27 mW with release 1.3.1's RTL to 61.41 mW with release 1.4's, 50.03 to 43.44 mW in the partition.
That analysis books the flip-flops' clock pins at half the sign-off's energy, so its absolute figures sit
below the sign-off's, and the saving it shows (7.9 mW) is close to the routed one (8.8 mW).

What failed on the way
----------------------

* The first layouts placed the partition's pins anew, and the frozen check found 477 pins moved against
  release 1.3.1. The partition now takes every pin from its released table (``doc/lsc_sw_pins.rst``),
  as the top always did.
* The sign-off's extraction gave a long net into two tables' ``A_BIST_DIN[7]`` 0.76 ns of slew at the
  slow corner, against 0.60, where the flow's own timer saw no violation. The sizing step now ends with
  electrical repair at a 25 % slew margin.
* After the pins moved to their released places, release 1.3's spare step found no free site for one
  set's flop within its 40 x 20 um window in the partition. The spare grid's boxes are now held free by
  placement blockages from placement to the end of routing.
* Gating the error macro's read-data registers left the macro's clock 16 ps (slow) and 37 ps (fast)
  later than its earliest data register in the flat timing of both levels. Those registers are back on
  the ungated tree, as in release 1.3.1, for 0.2 mW.
* Three tables came out 3 to 7 ps late at the fast corner. The tree's own macro step judges this on
  estimated wires with a margin of 0.03 ns, and the routed clocks moved 0.03 to 0.05 ns against it, more
  at the fast corner than at the slow one. Release 1.4 runs that step again at 0.06 ns at the top, and
  after routing checks each macro on the extracted wires: its leaf buffers are sized up and, where that
  falls short of 0.09 ns, its early read-data registers get a leaf buffer of their own. Moving the
  macros' leaf buffers up the tree overshot by 0.2 to 0.4 ns and pushed the flat skew to 0.771 ns, and a
  margin of 0.12 ns pushed it to 0.671 ns, so neither stayed. Table ``dg2`` was still 5 ps late at the
  fast corner. The step after routing judged only late arrivals, which with both corners loaded are the
  slow corner's, and wire delay, which both corners share, is a larger part of the fast arrivals. It now
  also judges the fast corner's early arrivals, at a margin of 0.045 ns at the top (the sign-off's
  extraction put ``dg2``'s clock 24 ps later against its registers than the flow's did), and may give the
  early registers a second leaf buffer. On the development build ``dg2`` then led by 0.144 ns slow and
  0.038 ns fast in the flat timing, with the skew at 0.573 ns (run signoff-12 gives the released
  figures).
* A ``sg13g2_buf_1`` as the read-data registers' own leaf buffer gave their clock pins 172 ps of slew at
  the typical corner, against the sign-off's 150 ps; ``sg13g2_buf_2`` passes.
