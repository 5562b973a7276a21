Placement without setup repair
==============================

Both levels were placed at the slow corner with scan flops, the partition clock gate, 5% derates and the
clock uncertainty, with ideal clocks and placement parasitics. Placement repaired only slew, capacitance and
fanout.

The partition missed by 1.08 ns, all on paths from its video input port:

::

  Startpoint: vid_valid (input port clocked by pclk)
  Endpoint: u_video_in.vid_ready$_DFF_PN0_
     4.854    4.854 ^ input external delay
    ...       10.127 v u_video_in.vid_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -1.077   slack (VIOLATED)

``vid_valid`` and ``vid_frame_start`` pass 28 levels of logic in ``lsc_video_in`` (the accept term, the
column count and its compare) before they reach ``vid_ready``, ``pad_pixel``, ``state`` and
``src_err_event``. The top showed the same path through the partition's timing view (-0.73 ns at
``u_sw/vid_valid``, whose setup time in the view is 5.5 ns). The register-to-register paths met with
0.23 ns to spare (the calibration products).

A first run had given the video inputs 60% of the cycle outside the partition, which missed by 1.16 ns.
The video inputs come straight from the top's ports, behind a 4.4 ns budget, so the partition's budget was
cut to 50% (4.4 ns and 0.45 ns for the top's port buffer and wire).

Fix: the placement stage now runs setup repair after the electrical repair (run place-2). The input
registers of ``lsc_video_in`` remain the RTL's fix for the remaining margin.

======================  =========  ===========
Level                   WNS (ns)   TNS (ns)
======================  =========  ===========
``lsc_sw``              -1.077     -9.035
``lsc_top``             -0.734     -1.820
======================  =========  ===========
