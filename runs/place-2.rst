Placement with setup repair
===========================

Setup repair after the electrical repair at placement (``repair_timing -setup -skip_pin_swap``, placement
parasitics, ideal clocks) brought both levels within the target of -0.49 ns at the slow corner. It took
2.5 s on the partition, which it resized (2,085 cells) and rebuffered. The run through placement, the
floorplan check, the equivalence proof and the early sign-off of both levels took under two minutes.

=================  ==========  ==========  ==========  ==========  ============
Level              ``H_TAPS``  WNS (ns)    TNS (ns)    Hold (ns)   Cells
=================  ==========  ==========  ==========  ==========  ============
``lsc_sw``         2           -0.036      -0.036      -0.634      22,471
``lsc_top``        2           0.373       0.000       -0.462      5,803
``lsc_sw``         4           -0.367      -0.367      -0.601      27,903
``lsc_top``        4           -0.078      -0.137      -0.422      5,763
=================  ==========  ==========  ==========  ==========  ============

The worst paths are unchanged in kind. In the partition it is still ``vid_valid`` into
``u_video_in.vid_ready``; at the top it is ``vid_valid`` into ``u_sw`` (the same path through the
partition's view), then ``u_iso_sync.q`` through the clamps to ``vid_ready`` (0.43 ns to spare), which
drives 145 clamp gates along the partition's edges. Hold is read with ideal clocks and is for the clock
tree stage to repair.

Checks of the same run:

* floorplan and scan check: passed on both levels, utilization 49.4% of the top's core (50.6% with four
  taps), 12 chains of at most 283 flops in the partition and 8 in the top (145 and 89 flops at most),
  26 synchronizer flops off the chains;
* equivalence of the placed partition netlist with the RTL, scan held off: equivalent, in 21 s;
* early sign-off of both levels: PARTIAL, with sdc, constrained and exceptions passed in every mode.

Not checked here: routing, clock tree, hold at the fast corner, and the slack of the full sign-off.
