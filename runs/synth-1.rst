First synthesis
===============

The RTL of both levels was synthesized for the first time at the slow corner, with the functional
constraints, registers kept under their RTL names and the partition as a black box at the top. The
partition was also synthesized with ``H_TAPS`` = 4, to size the horizontal filter.

===================  ===============  ==========  ==============  =============  ====================
Level                ``H_TAPS``       Cells       Registers       Area (um2)     Worst slack (ns)
===================  ===============  ==========  ==============  =============  ====================
``lsc_sw``           2                19,444      3,389           1,193,848      -0.871
``lsc_sw``           4                24,591      3,730           1,253,069      -1.004
``lsc_top``          (either)         3,236       1,014           547,206        0.845
===================  ===============  ==========  ==============  =============  ====================

Areas include the SRAMs (0.871 mm2 in the partition, 0.478 mm2 of tables in the top). Slacks are
synthesis's own, with ideal clocks and no repair. The plan's estimates were 24,000 cells in the partition
and 8,000 in the top, against locked ceilings of 48,000 and 16,000. Four taps add 5,147 cells and
0.059 mm2 of cell area to the partition, and the placed utilization over the top's core rises from 49.4%
to 50.6% (run place-2), both under the 53% target.

The top's synthesis warns that the flop with a reset value of 1 in ``u_iso_sync`` is built from a
reset flop and gates (a choice before its clear), since no flop with an asynchronous set may be mapped
without giving up same polarity. The top also instantiates ``lsc_sw`` with a parameter override, which
layout tools cannot read on a hardened block; synthesis writes the instance without it.
