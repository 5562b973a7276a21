Both levels to GDS, flat clock and timing
=========================================

Both levels were built to GDS from the same RTL, the top on the partition's routed views (LEF abstract
and Liberty of each corner, each written in a session of its own and without the drivers of the slow
library). The top's tree balanced the partition's clock pin against its own registers with the
insertion delay that the partition's view gives (0.78 to 0.94 ns from pin to registers at the slow
corner).

Measured flat over both netlists with the flow's extraction, at the slow corner in the functional mode:

::

  clock_tree: func slow pclk over 4862 sinks: insertion 1.424 to 1.819 ns (limit 3.0), skew 0.396 ns (limit 0.60) PASS
  clock_tree: func slow clock slew at most 0.256 ns over 6964 pins (clkbuf_leaf_4_pclk/A), no clock-path limit in the SDC
  flat_timing: func slow setup 0.819 ns (tns 0.000), hold -0.027 ns FAIL

The hold miss is the scan input straight into the partition's first flop of chain 10, which neither level
buffers:

::

  Startpoint: scan_in[10] (input port clocked by pclk)
  Endpoint: u_sw/u_video_in.wr_data[2]$_DFFE_PN0P_
     0.003    1.499 v scan_in[10] (in)
     0.000    1.499 v u_sw/u_video_in.wr_data[2]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
    -0.200    1.526   library hold time
    -0.027   slack (VIOLATED)

The top's view of the partition puts the hold check at the pin with the view's clock latency, while flat
the capturing register sits 0.18 ns later than the register that the port delay counts from. The
partition's sign-off of the same layout (run signoff-1) also failed its port buffer check on 126 ports.
Both are mended by a buffer at every switching port of both levels (``buffer_ports`` after the scan
chains are stitched, run layout-4).

Global routing of the top left 1,903 gcell edges over their adjusted capacity, all with free tracks (no
overflow); the partition 7. Detailed routing ended with no violation and no antenna violation at either
level.

=======================  ==========  ==========  ==========
Level, corner            WNS (ns)    TNS (ns)    Hold (ns)
=======================  ==========  ==========  ==========
``lsc_sw`` slow          1.095       0.000       0.189
``lsc_sw`` fast          2.558       0.000       0.073
``lsc_top`` slow         0.819       0.000       0.228
``lsc_top`` fast         3.001       0.000       0.078
flat, func, slow         0.819       0.000       -0.027
=======================  ==========  ==========  ==========

Level figures are the flow's own, with the extraction rules' nominal values. Flat figures at the fast
corner and in the other modes were not taken on this layout.
