Tighter partition tree, first top tree
======================================

With the tree's skew limit at 0.15 ns the partition's sinks at the slow corner lie within 0.27 ns
(1.031 to 1.300 ns, 4,123 sinks), against 0.386 ns in run layout-1. The RTL had gained the input port
registers of ``lsc_video_in`` and ``lsc_coef_in`` in between, so the slack rose to 1.16 ns and is not
comparable.

The top's clock tree stage then stopped after it read the constraints again behind the tree:

::

  unconstrained endpoints: ahb_hburst[0]
  ...
  unconstrained endpoints: ahb_hwdata[31]
  Error: cts.tcl, 35 check: 13 items unconstrained

The 13 ports are AHB inputs that the RTL does not read. Once their delay counts from a reference pin, the
timer lists them as unconstrained endpoints, though an input port ends no path. The flow's check now
passes over input ports in that list (``check_constrained``); every other kind of entry still stops the
flow.

=================  ==========  ==========  ==========  =================  ==========
Partition corner   WNS (ns)    TNS (ns)    Hold (ns)   Insertion (ns)     Skew (ns)
=================  ==========  ==========  ==========  =================  ==========
slow               1.159       0.000       0.174       1.031 to 1.300     0.269
fast               2.519       0.000       0.063       0.448 to 0.569     0.122
=================  ==========  ==========  ==========  =================  ==========
