Port buffers at both levels
===========================

Every switching port of both levels now has a buffer of its own (``buffer_ports`` after the scan chains
are stitched), which the partition's sign-off asked for on 126 ports (run signoff-1) and which takes the
scan inputs off the partition's first flops.

Measured flat over both netlists with the flow's extraction, in the functional mode:

::

  clock_tree: func slow pclk over 4862 sinks: insertion 1.514 to 1.921 ns (limit 3.0), skew 0.407 ns (limit 0.60) PASS
  clock_tree: func fast pclk over 4862 sinks: insertion 0.690 to 0.869 ns (limit 3.0), skew 0.179 ns (limit 0.60) PASS
  flat_timing: func slow setup 1.006 ns (tns 0.000), hold 0.155 ns PASS
  flat_timing: func fast setup 2.935 ns (tns 0.000), hold 0.075 ns PASS

The earliest sinks are the partition's SRAM clock pins near its clock pin, the latest the top's BIST data
registers in the east leg. The slowest clock edge is 0.235 ns at the slow corner, at the partition's first
tree buffers; the SDC sets no limit on clock paths.

Global routing of the top left 3,617 gcell edges over their adjusted capacity (the port buffers and their
wires in the south strip), all with free tracks, so no overflow; detailed routing ended with no violation
and no antenna violation at either level. Utilization of both levels over the top's core is 51.4%.

=======================  ==========  ==========  ==========  ==========
Level, corner            WNS (ns)    TNS (ns)    Hold (ns)   Cells
=======================  ==========  ==========  ==========  ==========
``lsc_sw`` slow          1.006       0.000       0.155       29,438
``lsc_sw`` fast          2.404       0.000       0.076
``lsc_top`` slow         0.881       0.000       0.229       4,559
``lsc_top`` fast         2.829       0.000       0.080
flat, func, slow         1.006       0.000       0.155
flat, func, fast         2.935       0.000       0.075
=======================  ==========  ==========  ==========  ==========

Flat figures rest on the flow's nominal extraction; the sign-off build (run signoff-2) repeats them on
the sign-off's own parasitics in every mode.
