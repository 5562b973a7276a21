Tighter tree at the top
=======================

Run signoff-3 met the flat pclk skew with only 28 ps to spare (0.572 ns against 0.6 ns at the slow
corner) and flat hold at the fast corner with 25 ps. The top's tree balances its own registers against
the partition's clock pin plus the latency of the partition's view, and used most of its 0.15 ns limit;
flat, that spread adds to the partition's own 0.26 ns.

The top's tree now has its own limit of 0.08 ns (``flow/lsc_top/config.mk``); the partition keeps
0.15 ns. The top was rebuilt on the partition of run signoff-3, unchanged, and both were measured flat
with the flow's extraction, against the same measurement of run signoff-3:

=======================  ====================  ==========  ====================  ==========
Build                    Insertion slow (ns)   Skew slow   Hold fast (ns)        Setup slow
=======================  ====================  ==========  ====================  ==========
signoff-3 (0.15 ns)      1.576 to 2.097        0.520       0.032                 1.006
layout-6 (0.08 ns)       1.547 to 1.990        0.442       0.059                 1.006
=======================  ====================  ==========  ====================  ==========

The top's own figures: setup 1.108 ns slow, hold 0.066 ns fast; routing ended with no violation and no
antenna violation. This layout has not been through the sign-off command yet; the next ``make signoff``
builds it.
