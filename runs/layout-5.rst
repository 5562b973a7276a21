Diodes beside the partition's north pins
========================================

The top's sign-off of run layout-4 (run signoff-2) failed its antenna check on 9 nets, all into the
partition's coefficient and video pins on its north edge:

::

  FAIL  antenna      0 of 1 items passed
        fail nets: 9 nets break an antenna rule: net200 on Metal3 at u_sw/coef_data[10] (ratio 256.54, at most 200.00),
        net204 on Metal3 at u_sw/coef_data[14] (ratio 521.69, at most 200.00), net213 on Metal3 at u_sw/coef_data[22]
        (ratio 294.12, at most 200.00) and 6 more

The partition's abstract gives each pin its gate area (``ANTENNAGATEAREA 0.1807 LAYER Metal5``), so the
ratio counts the top's Metal2 and Metal3 wire in the north channel. The flow had removed every row of that
channel, so the diode of each north pin was legalized into the east leg, hundreds of microns away, and
joined its net only on Metal4 or above, where it protects nothing on Metal3. The router's own check
passed the same nets.

Fix: the channel keeps its rows above the partition's keep-out, and the diode of a north pin is placed
12 um above the partition's edge, in the channel's first row. OpenROAD's ``check_antennas`` on the new
top then found 0 net and 0 pin violations. The port buffers of the video and coefficient inputs now also
stand in the channel, next to their ports.

=================  ==========  ==========  ==========  ====================  ====================
Top corner         WNS (ns)    TNS (ns)    Hold (ns)   Antenna nets before   Antenna nets after
=================  ==========  ==========  ==========  ====================  ====================
slow               1.132       0.000       0.270       9                     0
fast               2.900       0.000       0.085
=================  ==========  ==========  ==========  ====================  ====================

Global routing left 2,452 gcell edges over their adjusted capacity, all with free tracks (no overflow);
detailed routing ended with no violation.
