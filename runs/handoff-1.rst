Hand-off views and constraints of run signoff-5
===============================================

``make signoff RUN=signoff-5`` (commit 764ff2e) ends by writing the views of the whole top and the
hand-off folder. The manifest of that folder names run signoff-5 and commit 764ff2eb93b8. The run's own
manifest had named the commit with a ``-dirty`` suffix, because ``--record`` had already rewritten
``runs/signoff.csv`` when the folder was built, so the folder was written again from the same build with
the commit given (``make handoff HANDOFF_RUN=signoff-5 HANDOFF_COMMIT=764ff2eb93b8``), and ``make
signoff`` now takes the commit before the sign-off runs.

Timing views of lsc_top
-----------------------

The LEF abstract blocks Metal1 to Metal5 over the whole outline and gives the TopMetal1 and TopMetal2
straps as drawn, with the TopMetal2 taps as supply pins (VDD 5, VDD_SW 5, VSS 6). Each Liberty view was
written in a session of its own corner, from the flat design of both levels with the sign-off's
parasitics of that corner and without driving cells on any port, in the router's timer: OpenROAD's
``write_timing_model`` gave the maximum clock-to-output as the minimum too (``vid_ready`` 4.97 ns
against 3.51 ns flat on the earlier build), which would hide hold misses at the chip. The views were then
read in OpenROAD and compared with flat timing of the same ports (``runs/lsc_top_views_compare.txt``,
written by ``scripts/liberty_compare.tcl``; the ``vid_valid`` setup rows appear twice there):

::

  port              arc         clock corner  model ns   flat ns   diff ns
  vid_data[0]       setup       pclk  slow      0.685     0.680    +0.005
  vid_data[0]       hold        pclk  fast      0.258     0.257    +0.000
  coef_data[63]     setup       pclk  slow     -0.327    -0.334    +0.006
  vid_ready         output_max  pclk  slow      5.453     5.443    +0.010
  vid_ready         output_min  pclk  fast      1.362     1.361    +0.001
  ser_data[0]       output_max  pclk  slow      2.844     2.840    +0.004
  ser_data[0]       output_min  pclk  fast      1.065     1.064    +0.002
  ahb_hsel          setup       hclk  slow      3.052     3.037    +0.015
  ahb_hsel          hold        hclk  fast      0.385     0.386    -0.001
  ahb_hrdata[0]     output_max  hclk  slow      5.749     5.739    +0.010
  liberty_compare: 126 arcs, largest difference 0.015 ns, 0 outside the larger of 5 % and 50 ps, PASS

The views cover func mode. Scan inputs have no arcs, and the unread AHB inputs none either. The
``pwr_sw_idle`` bound is not in the views, so the chip must apply it from the SDC.

Self-contained SDC of each mode
-------------------------------

Each ``lsc_top_MODE.sdc`` was written from a session of the top like the sign-off's (the partition by
its Liberty view, the top's netlist and SPEF) at the slow corner, with every port delay's reference pin
resolved to a register clock pin of the top. The sign-off reads the flow platform's copy of the cell
Liberty, so these sessions read it too, and the picks then equal the sign-off's. Read alone into a fresh
session at each corner (``runs/sdc_check.txt``), each file gave the sign-off's worst slack within 2 % of
the period (0.194 ns; 0.8 ns in shift):

========  ======  ===============  ===============  ===============  ===============
Mode      Corner  Setup (ns)       Sign-off         Hold (ns)        Sign-off
========  ======  ===============  ===============  ===============  ===============
func      slow    0.945            0.954            0.165            0.164
func      fast    2.936            2.924            0.078            0.078
standby   slow    0.945            0.954            0.165            0.164
standby   fast    2.936            2.924            0.078            0.078
shift     slow    3.700            3.698            0.165            0.164
shift     fast    7.495            7.495            0.078            0.078
capture   slow    0.945            0.954            0.165            0.164
capture   fast    2.936            2.924            0.078            0.078
========  ======  ===============  ===============  ===============  ===============

The same files read with ``lsc_sw.v`` linked under ``u_sw`` and both levels' SPEF found every name (func
slow setup 0.873 ns, fast hold 0.061 ns, for information). At the fast corner the sign-off picks other
reference pins than at the slow corner; each file carries the slow corner's picks and says so. A copy of
the func file with every coefficient input budget raised from 5.3 to 7.3 ns failed the check (a test on
an earlier build, not committed).
