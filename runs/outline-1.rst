Outline of 2520 x 1575 um: partition height and lookup channel
=================================================================

The specification's outline is a 1.6:1 die sized at 53 % for the frozen design's 1.973 mm2 of cells and
macros. Run signoff-4 had used the first-cut 2560 x 1600 um die, at 51.30 %. The smaller die is 25 um
lower and 40 um narrower. Kept at 2120 x 1120 um, the partition would leave 30.2 um between the top of the
MX tables (336.46 um tall) and its south edge, where the top needs its two 10.08 um keep-outs, the lookup
pin registers and clamps, and the channel that joins the partition's lookup pins to the tables' pins.

Three ways out were weighed. Turning the tables is not open: the plan keeps every macro at R0 or MX, and a
turned row of six tables (336.46 um each) would not fit under the partition with its pins facing it. A
wider, lower partition would narrow the east leg (339.5 um at 2120 um wide), which holds the output stage
and the clock trunk to the partition. That leaves the partition's height, or the channel as it is.

Both were taken to global routing of the top at commit 44dd1c1 (the flow scripts of this run):

* Run outline-1b kept the partition at 2120 x 1120 um (its routed views from signoff-4) and placed the
  tables 30.20 um below it. Global routing stopped:

  ::

    [WARNING GRT-1285] 672 nets must cross the edge of the area from (410.4, 352.8) to (1864.8, 403.2) um,
    but at these settings the router counts 337 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

* Run outline-1a lowered the partition to 2120 x 1092 um (286 rows of core), which gives back the
  56.66 um channel of signoff-4, and the top's global routing passed with free tracks at every gcell edge
  that exceeded its adjusted capacity. The partition then holds its cells and macros at 76.6 % of its own
  core when placed, against 74.5 % before, and its placed setup slack is 1.089 ns (1.190 ns before).

========================  ==================  ==================
Top at global routing     outline-1b          outline-1a
========================  ==================  ==================
Partition                 2120 x 1120 um      2120 x 1092 um
Partition views from      routed, signoff-4   placed, 44dd1c1
Tables to partition       30.20 um            56.66 um
Placed setup (slow)       0.582 ns            1.073 ns
Global route              failed, 672 nets    passed
                          for 337 tracks
========================  ==================  ==================

The partition's height was therefore cut to 1092 um. The table row now centres under the partition's
lookup pins, found from its view, and the north pins split midway between its video and coefficient pins,
so both follow the outline and the partition's own pin placement.

Run signoff-5 (``make signoff`` from a clean build folder at commit 764ff2e) then signed off both levels
on the new outline. Its figures against run signoff-4:

===============================  =======================  =======================
Figure                           signoff-4 (7ffd797)      signoff-5 (764ff2e)
===============================  =======================  =======================
Die                              2560 x 1600 um           2520 x 1575 um
Aspect                           1.60                     1.60
Utilization, both levels         51.30 %                  53.11 %
Partition outline                2120 x 1120 um           2120 x 1092 um
Partition setup / hold           +1.115 / +0.062 ns       +0.875 / +0.061 ns
Top setup / hold (views)         +1.114 / +0.070 ns       +0.954 / +0.078 ns
Flat setup, slow                 +0.919 ns                +0.841 ns
Flat hold, fast                  +0.050 ns                +0.043 ns
pclk insertion, slow             1.662 to 2.134 ns        1.588 to 2.009 ns
pclk insertion, fast             0.736 to 0.956 ns        0.695 to 0.953 ns
pclk skew, slow / fast           0.472 / 0.220 ns         0.421 / 0.259 ns
IR, top VDD / VDD_SW / VSS       0.336 / 0.178 / 0.219 %  0.134 / 0.183 / 0.242 %
IR, partition VDD_SW / VSS       0.029 / 0.024 %          0.059 / 0.033 %
DRC, LVS, antenna, router        clean                    clean
Placed cells, partition / top    31,210 / 5,477           31,642 / 5,521
===============================  =======================  =======================

The flat figures of signoff-5 come from the router's timer, which joins the partition's side of every
boundary net; those of signoff-4 came from OpenROAD's, which leaves that side out. The worst flat hold
end moved from a line buffer's address pin to a coefficient bank's BIST data pin
(``u_sw/u_coef_in.u_ram0.u_macro/A_BIST_DIN[19]``, +0.043 ns at the fast corner in every mode).

The utilization script was seen to fail on the old outline, as it must:

::

  utilization: 51.30% of the top's core of 3.845 mm2 (target 53% within 0.5 points) FAIL

The first trial of the new outline (a build at 44dd1c1, not recorded as a run) passed every sign-off
check but the netlist simulations of the top, which failed from one random start in three. That led to
the change of the partition's clock gate recorded as review row S5 (commit 87d650a) and described in
run signoff-5.
