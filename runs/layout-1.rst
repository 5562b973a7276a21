Partition to GDS, first tree
============================

The partition was taken from placement through the clock tree, routing and the final extraction to GDS for
the first time. The tree was built with leaf clusters of 8 sinks (Liberty's fanout limit) and a skew limit
of 0.25 ns; setup and hold were repaired at the slow and fast corners together, with a hold margin of
0.1 ns for the SRAM inputs.

Timing closed at both corners, but the tree alone used most of the skew budget that both levels share:

::

  clock: pclk at slow, 3943 sinks, insertion 0.822 to 1.208 ns, skew 0.386 ns
         (u_coef_in.u_ram1.u_macro/A_CLK to u_calib.sum[1][14]$_DFF_P_/CLK)

The earliest sink is the clock pin of coefficient bank 1 in the southwest corner, next to the clock pin
at mid-south; the latest are the calibration registers in the middle of the partition. The tree builder
reported that it kept 0.18 ns of the limit for legalization and routing, so the limit it works to is not
the spread that the timer sees. The limit was cut to 0.15 ns (run layout-2).

Global routing left 14 gcell edges over their adjusted capacity, all with free tracks, so no overflow.
Detailed routing ended with no violation and no antenna violation.

=================  ==========  ==========  ==========  =================  ==========
Corner             WNS (ns)    TNS (ns)    Hold (ns)   Insertion (ns)     Skew (ns)
=================  ==========  ==========  ==========  =================  ==========
slow               0.104       0.000       0.194       0.822 to 1.208     0.386
fast               2.436       0.000       0.074       0.354 to 0.532     0.177
=================  ==========  ==========  ==========  =================  ==========

Not checked here: sign-off, and the top, which was not built.
