Prowler-LSC integration notes
=============================

``lsc_top`` is delivered as one hard block. It holds the always-on logic on
VDD (register port, timing, tables, output stage, clamps) and, in its
northwest, the hardened partition ``lsc_sw`` (instance ``u_sw``) on the
switched supply VDD_SW. You place ``lsc_top`` as a whole, feed its three
supplies at its TopMetal2 taps, bring ``pclk`` to its southwest corner and
connect its signal pins at the edges. Ports and registers are described in the
Prowler-LSC interface document, and the behavior behind them in the Prowler-LSC
specification.

These notes describe release 1.1, which changes only the top's status
handshake (Prowler-LSC specification, section Status events) and keeps
release 1.0's partition, pins and outline. Figures come from the run named in
each table; run signoff-7 built both releases.
Release 1.2, the 115 MHz grade, is a drop-in for release 1.1, and release
1.3, which adds spare cells, is a drop-in for release 1.2. Release 1.3.1, a
metal-only change on release 1.3, is a drop-in for release 1.3, and release
1.4, which recovers power, is a drop-in for release 1.3.1. Their own sections
near the end give what differs for each. Release 2.0, the 1,024-LED
derivative, is not a drop-in (see Release 2.0).

Outline and pins
----------------

The die is 2520 x 1575 um (1.6:1). The core lies 30.24 um inside the west,
south and east edges and 32.76 um inside the north edge, where its last row
ends.
Signal pins sit on the die edge, on Metal2 along the north and south edges
and on Metal3 along the east edge, at least two routing tracks apart. The
west edge carries no signal pin.

===========  ===========================================================  ======
Edge         Ports                                                        Layer
===========  ===========================================================  ======
North        ``vid_*`` to the west of ``coef_*``, each over the           Metal2
             partition's own pins
East         ``ser_*``, along the east leg                                Metal3
South, west  ``pclk`` at the southwest corner, then ``hclk``, ``ahb_*``,  Metal2
             ``prst_n`` and ``pwr_*``, west of the tables
South, east  ``scan_*`` and ``bist_*``, east of the tables                Metal2
===========  ===========================================================  ======

``pclk`` is a 0.4 x 2.0 um pin on Metal2, 9.6 um east of the core's west edge
(39.84 um from the die's west edge). The pins are fixed from release 1.0 on:
the ECO of release 1.1 keeps every pin's shape and the order along each edge,
which its sign-off checks against release 1.0's layout, and the hand-off LEF of
release 1.1 gives each pin where release 1.0's gives it. The section Pin table
at the end lists them all.

==========================================  ====================  ==========
Pin group                                   Span (um)             Run
==========================================  ====================  ==========
``vid_*``                                   x 1054.1 to 1133.8    signoff-7
``coef_*``                                  x 1368.0 to 2109.1    signoff-7
``ser_*``                                   y 311.6 to 416.6      signoff-7
``hclk``, ``ahb_*``, ``prst_n``, ``pwr_*``  x 50.9 to 394.6       signoff-7
``scan_*``, ``bist_*``                      x 1883.5 to 2469.1    signoff-7
==========================================  ====================  ==========

Clocks
------

``pclk`` (9.708 ns, 40 ns in scan shift) enters at the southwest corner, runs
east along the south strip and up the east leg, and reaches the partition at
the middle of its south edge. ``hclk`` (20 ns, 40 ns in scan shift) is
asynchronous to ``pclk``. The project holds ``pclk`` to an insertion delay of
at most 3.0 ns and a skew of at most 0.6 ns, so that you can balance it with
the serializer. From release 1.1 every clock pin has a slew of at most 0.5 ns
(Prowler-LSC specification, section Floorplan and clocking). A repeater on the
``hclk`` root net took its worst slew from 0.596 to 0.306 ns at the slow
corner, and the ``hclk`` registers' mean arrival from 1.787 to 1.749 ns.

The insertion delay below is measured from the ``pclk`` pin to every ``pclk``
register and macro clock pin of both levels, flat over both netlists with the
sign-off's parasitics.

=======  ============  =====  ==================  =========  ==========
Corner   Modes         Sinks  Insertion (ns)      Skew (ns)  Run
=======  ============  =====  ==================  =========  ==========
slow     all           4,870  1.589 to 2.011      0.422      signoff-7
fast     all           4,870  0.695 to 0.954      0.259      signoff-7
=======  ============  =====  ==================  =========  ==========

The port budgets below count from the mean clock arrival at the registers. The
sign-off measured that arrival, and its spread, over the top's own port
registers in every mode (one ``pclk`` register fewer in standby). The table
gives the func figures, which shift and capture repeat. Standby has the same
mean arrival and a smaller ``pclk`` spread.

=======  =======  =========  =================  ==================  ==========
Clock    Corner   Registers  Mean arrival (ns)  Register skew (ns)  Run
=======  =======  =========  =================  ==================  ==========
pclk     slow     270        1.812              0.084               signoff-7
pclk     typ      270        1.179              0.070               signoff-7
pclk     fast     270        0.817              0.061               signoff-7
hclk     slow     184        1.749              0.063               signoff-7
hclk     typ      184        1.124              0.038               signoff-7
hclk     fast     184        0.766              0.036               signoff-7
=======  =======  =========  =================  ==================  ==========

Port budgets
------------

Each budget is the time that the chip may use outside the block. An input
budget runs from the clock edge at the mean register arrival to the data at
the pin, and an output budget from the pin to the chip's capturing edge.
Every clocked port also has a minimum input or output delay of 0 ns against
the same edge, for hold. The sign-off checked the budgets at every corner.

======================================  =====  ==========  ===========  ==========
Ports                                   Clock  Input (ns)  Output (ns)  Run
======================================  =====  ==========  ===========  ==========
Video (``vid_*``)                       pclk   4.4         4.4          signoff-7
Coefficients (``coef_*``)               pclk   5.3         5.3          signoff-7
Serializer (``ser_*``)                  pclk               3.9          signoff-7
AHB-Lite (``ahb_*``, ``ahb_hresetn``)   hclk   10.0        9.0          signoff-7
BIST (``bist_*``)                       pclk   4.854       4.854        signoff-7
Scan chains 0 to 16                     pclk   4.854       4.854        signoff-7
Scan chains 17 to 19                    hclk   10.0        10.0         signoff-7
``scan_en``, ``scan_mode``              pclk   4.854                    signoff-7
``scan_en``, ``scan_mode``              hclk   10.0                     signoff-7
======================================  =====  ==========  ===========  ==========

In scan shift every budget is half of the 40 ns period. ``prst_n``,
``pwr_iso_en``, ``pwr_sw_rst_n`` and ``pwr_sw_idle`` belong to no clock. The
three inputs reach only synchronizers (or, in test mode, reset pins), and
``pwr_sw_idle`` is a register output that the power controller reads through
its own synchronizer. Each of them is bounded to 9.708 ns inside the block
and has no hold check.

Timing as signed off
--------------------

The sign-off times the top with the partition's Liberty view. The project's
own check times both netlists flat with the sign-off's parasitics, and that is
the figure to use for paths that cross into ``u_sw``.

====================================  ================  ==========  =========  ==========
Level                                 Modes, corner     Setup (ns)  Hold (ns)  Run
====================================  ================  ==========  =========  ==========
``lsc_sw``                            all, worst        0.875       0.061      signoff-7
``lsc_top`` with the partition view   all, worst        0.954       0.077      signoff-7
Both levels flat                      all, slow         0.841       0.145      signoff-7
Both levels flat                      all, fast         2.952       0.043      signoff-7
====================================  ================  ==========  =========  ==========

Supplies and taps
-----------------

VDD and VSS feed the L along the south and east edges, and VDD_SW and VSS
feed the partition. Each supply enters only at its taps, 10 x 10 um squares on
TopMetal2, each on one of the block's straps.

=======  ====  =================================================
Net      Taps  Where
=======  ====  =================================================
VDD      5     three on the east edge, two on the southmost VDD
               strap
VDD_SW   5     three on the west edge, two on the northmost
               VDD_SW strap
VSS      6     two on the west edge, two on the east edge, one
               on the southmost and one on the northmost strap
=======  ====  =================================================

=======  =========================================================  ==========
Net      Tap centers, x, y (um)                                     Run
=======  =========================================================  ==========
VDD      (2515, 313.36), (2515, 793.36), (2515, 1273.36),           signoff-7
         (761, 73.36), (1769, 73.36)
VDD_SW   (5, 613.36), (5, 973.36), (5, 1333.36), (761, 1513.36),    signoff-7
         (1517, 1513.36)
VSS      (5, 463.36), (5, 1183.36), (2515, 463.36),                 signoff-7
         (2515, 1183.36), (1265, 103.36), (1265, 1483.36)
=======  =========================================================  ==========

Signals of both levels route on Metal1 to Metal5 from edge to edge, and the
grid uses Metal5, TopMetal1 (vertical straps 6 um wide at a 60 um pitch) and
TopMetal2 (horizontal straps at a 60 um pitch, most of them 10 um wide, with
20 um between a supply strap and its VSS strap). The LEF blocks Metal1 to
Metal5 over the whole outline and gives the TopMetal1 and TopMetal2 straps as
drawn. Over the block the chip may therefore route only on TopMetal1 and
TopMetal2, in the gaps between the straps, and a chip shape may touch a strap
only if it carries the strap's net. Where a chip line runs beside a TopMetal2
strap for more than 50 um, keep it 5 um away, because the straps are wider
than 5 um (the kit's TM2.bR).

The static IR drop was computed with ideal supplies at the taps. Its limit is
2 % at 1.25 times the power, shared as 0.8 % per level at the power itself
(Prowler-LSC specification, section Floorplan and clocking). The drop of your
own grid up to the taps adds to these figures.

=======  =============  ==================  ==========
Net      ``lsc_top``    ``lsc_sw``          Run
=======  =============  ==================  ==========
VDD      0.134 %                            signoff-7
VDD_SW   0.183 %        0.059 %             signoff-7
VSS      0.242 %        0.033 %             signoff-7
=======  =============  ==================  ==========

Power intent and standby
------------------------

The power intent has two domains and no level shifter, since both supplies
are at 1.2 V.

==========  ===================  ============================================
Domain      Supply set           Contents
==========  ===================  ============================================
``PD_TOP``  VDD, VSS             The top, including the clamps
``PD_SW``   VDD_SW, VSS          Instance ``u_sw``
==========  ===================  ============================================

The power states are ``func`` (VDD on, VDD_SW on) and ``standby`` (VDD on,
VDD_SW off). Every output of ``PD_SW`` is clamped to 0 in the parent, on VDD,
by the signal ``isolated``, which is ``pwr_iso_en`` after a two-flop ``pclk``
synchronizer. Inputs of ``PD_SW`` are not isolated, because VDD drives them
and stays on. The clamps are kit AND gates already in the netlist (instance
``u_clamp``), so if your tools insert isolation cells from the power intent,
tell them that these clamps exist, to avoid a second clamp on every output.

The power controller drives the sequence below. ``pclk`` must run throughout,
because the synchronizer and the partition's reset are made by ``pclk``
flops. The steps follow the Prowler-LSC specification, section Standby, and the
Prowler-LSC interface, section Power control.

====  ===================================================  ===========================
Step  Action                                               Minimum time
====  ===================================================  ===========================
1     Software clears ``IN_EN`` and waits until
      ``STATUS.SW_IDLE`` (``pwr_sw_idle``) is high.
      Keep the video and coefficient sources sending
      until then.
2     Raise ``pwr_iso_en``. After two ``pclk`` edges the
      clamps hold every partition output at 0 and the
      partition clock stops.
3     Assert ``pwr_sw_rst_n`` (low), then switch VDD_SW    4 ``pclk`` cycles after
      off.                                                 step 2
4     Switch VDD_SW on and wait until it has settled.
5     Release ``pwr_sw_rst_n``.                            Low for 4 ``pclk`` cycles
                                                           in all
6     Lower ``pwr_iso_en``. The partition restarts in      4 ``pclk`` cycles after
      its reset state.                                     step 5
7     Software sets ``IN_EN`` again.
====  ===================================================  ===========================

Registers, tables, the timing generator and the frame index are kept through
standby. Never switch VDD_SW off while the clamps are open. The isolation
simulation does exactly that as its bad input, and it fails.

Resets
------

Every minimum length counts cycles of running clocks (Prowler-LSC
specification, section Resets).

=================  ======================================  ==================================
Reset              Clears                                  Minimum length
=================  ======================================  ==================================
``prst_n``         Every ``pclk`` register of VDD except   8 ``pclk`` and 4 ``hclk`` cycles
                   table contents and the BIST port, and
                   the partition
``ahb_hresetn``    Every ``hclk`` register except the      4 ``hclk`` cycles (8 ``pclk``
                   pending table request and the           cycles)
                   configuration copy being sent, and,
                   from release 1.1, the ``pclk`` flops
                   of the status handshake
``pwr_sw_rst_n``   The partition                           4 ``pclk`` cycles
=================  ======================================  ==================================

``prst_n`` is asserted asynchronously and released through a two-flop
synchronizer. ``ahb_hresetn`` must be released synchronously to ``hclk``,
since it is timed as an AHB input. In release 1.1 it also reaches ``pclk``
flops, through an ``hclk`` flag and a ``pclk`` reset synchronizer, so the port
keeps its AHB budget and no path from it into ``pclk`` needs a budget of its
own. With ``scan_mode`` high the synchronizers are bypassed, and the reset
ports act on the registers directly (``prst_n`` on the status handshake's
``pclk`` flops).

Test
----

Every flop except those of the synchronizers is a scan flop. The chains are
stitched after placement, each within one level, one supply and one clock,
and hold at most 400 flops. Clock gates take ``scan_en`` on their test enable.
The ECO of release 1.1 put its three new scan flops into chains 12, 13 and
18, each between two flops of its own clock leaf, so those chains are one
flop longer than in release 1.0.

===========  =========================  =======  ===================  ==========
``scan_in``  Level                      Clock    Flops per chain      Run
===========  =========================  =======  ===================  ==========
0 to 11      ``lsc_sw``                 pclk     343                  signoff-7
12, 13       ``lsc_top``                pclk     146 (145 in 1.0)     signoff-7
14, 15       ``lsc_top``                pclk     145                  signoff-7
16           ``lsc_top``                pclk     141                  signoff-7
17, 19       ``lsc_top``                hclk     89                   signoff-7
18           ``lsc_top``                hclk     90 (89 in 1.0)       signoff-7
===========  =========================  =======  ===================  ==========

``scan_out`` bit *n* ends chain *n*. Chains 0 to 11 run through the
partition, so they shift only with VDD_SW on and ``pwr_iso_en`` low.

=========  ===========  =============  ============================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ============================================
func       0            0              Normal operation, both supplies on
standby    0            0              VDD_SW off, clamps on
shift      1            1              Shift at 40 ns on both clocks, reset
                                       synchronizers bypassed, partition clock on
capture    0            1              Capture at speed, with the same bypasses
=========  ===========  =============  ============================================

The BIST port (``bist_*``, south edge, ``pclk``) gives the chip's test
controller each of the 12 SRAM macros in turn. Its inputs are registered at
the port without reset, and a read shows its data on ``bist_dout`` 5 cycles
after the edge that samples it. The macro select codes are listed in the
Prowler-LSC interface, section BIST port. Use BIST with the pipeline stopped
(input disabled and ``pwr_sw_idle`` high).

Hand-off folder
---------------

``make signoff RUN=NAME`` fills one hand-off folder for each release from the
same run, ``build/handoff/1.0/``, ``build/handoff/1.1/`` and
``build/handoff/1.2/``, after that release's checks. Release 1.1 is the one
to integrate at 103 MHz and release 1.2 at 115 MHz. You can fill a folder
again with ``make handoff RELEASE=1.1 HANDOFF_RUN=NAME``.

========================================================  ==========================================  ==============================
File                                                      Contents                                    Read by
========================================================  ==========================================  ==============================
``lsc_top.gds``                                           Merged layout: the top, the partition, the  Chip GDS merge, DRC and LVS
                                                          SRAMs and the kit's cells
``lsc_top.lef``                                           Abstract of the block, with its pins        Chip floorplan, placement and
                                                                                                      router
``lsc_top_slow.lib``, ``_typ``, ``_fast``                 Timing views at the three corners           Chip synthesis and static
                                                                                                      timing
``lsc_top_shift_slow.lib``, ``_fast`` (1.1)               Timing views in scan shift mode             Chip static timing of scan
                                                                                                      shift
``lsc_top.v``, ``lsc_sw.v``                               Routed netlists, as the sign-off exported   Static timing, LVS, gate-level
                                                          them                                        simulation
``lsc_sw.lef``, ``lsc_sw_CORNER.lib``                     Partition views, for timing ``lsc_top.v``   Static timing
                                                          with ``u_sw`` as a black box
``LEVEL_CORNER.spef``                                     Parasitics of each level at                 Flat static timing
                                                          ``slow_1p08V_125C``, ``typ_1p20V_25C`` and  (``lsc_sw``'s under ``u_sw``)
                                                          ``fast_1p32V_m40C``
``lsc_top_MODE.sdc``                                      One self-contained SDC for each of          Static timing of the block
                                                          ``func``, ``standby``, ``shift`` and
                                                          ``capture``
``lsc_top.upf``                                           Power intent                                Chip power intent, power-aware
                                                                                                      checks
``ir/LEVEL/NET.log``, ``.voltage.csv``, ``.current.csv``  Static IR drop summary, voltage map and     Chip power review
                                                          current map of each supply at each level
``sim/scan.log``, ``sim/iso.log``, ``sim/*.verdict``      Scan shift and isolation simulations,       Review
                                                          their bad input runs and the verdicts
``MANIFEST.rst``                                          Every file with its kind, level, corner or  Receiving checks
                                                          mode, size, SHA-256, run and commit
========================================================  ==========================================  ==============================

The netlists are those that the parasitics were extracted from, without
filler and decap cells. The netlist simulations ran on the flow's own final
netlists, which also hold those cells.

The shift-mode views are written like the others, from the flat design of
both levels in shift mode (``scan_en`` and ``scan_mode`` held at 1, both
clocks at 40 ns). Use them to time the chip's scan shift, whose hold at the
fast corner is the risk. Run signoff-7 compared 132 of their arcs at the
``vid_*``, ``coef_*``, ``ser_*``, ``ahb_*``, ``scan_in`` and ``scan_out``
ports with flat timing; all lie within 0.015 ns.

Each SDC names in its header the netlists and parasitics it was written for,
and the register clock pins that its port delays count from, picked at the
slow corner. The files name only objects of the top, so they serve both with
``lsc_sw.v`` linked under ``u_sw`` and with the partition's LEF and Liberty
view. The manifest step fails when an expected file is missing or empty, when
an SDC reads another file, or when a simulation verdict is not a pass.

Estimates and unchecked points
------------------------------

* Cell Liberty revision. The sign-off, the hand-off SDCs and the top's views
  time the cells with the flow platform's copy of the kit's Liberty (revision
  0.1.3). The flow, and so the partition's views, time them with the kit's own
  (revision 0.1.4). The top's sign-off netlist and SPEF of release 1.1, timed
  once with each (run signoff-7, func mode), differ by at most 25 ps, and the
  newer revision reads less slack:

  =======  ==============  ==============  ==============  ==============
  Corner   Setup, 0.1.3    Setup, 0.1.4    Hold, 0.1.3     Hold, 0.1.4
  =======  ==============  ==============  ==============  ==============
  slow     0.954 ns        0.929 ns        0.162 ns        0.145 ns
  fast     2.924 ns        2.905 ns        0.077 ns        0.067 ns
  =======  ==============  ==============  ==============  ==============

  The hand-off's timing rests on revision 0.1.3. If your chip times with
  0.1.4, expect the block's own paths to read those few picoseconds less.

* The scan, isolation and reset simulations run on the final netlists in zero
  delay, four states and without SDF. The scan run covers connectivity, order
  and length of every chain, not shift timing. Scan capture is not simulated.
* The isolation simulation models VDD_SW by a wrapper around the partition's
  netlist, which drives its outputs unknown and makes every flop, latch and
  macro word unknown at switch-off. The power intent itself is not simulated,
  and the sign-off does not read it. The clamps' own supply is assumed on.
* The SRAM models are the kit's, in simulation and in timing. The kit's
  fast SRAM views are at -55 C, against -40 C for the cells.
* The sign-off times the top with the partition's Liberty view. Flat timing
  over both netlists is the project's own check.
* The IR drop is static, with ideal supplies at the taps and the power of the
  bench's workload run. Its activity comes from a zero-delay run, so glitch
  power is left out.
* DRC did not check metal density, and treats the SRAM macros as the kit's
  black boxes.
* The top's LEF and Liberty views and the self-contained SDCs of release 1.1
  were made by run signoff-7. The func views have no arcs for the scan inputs
  or the unread AHB inputs, and the views leave out the ``pwr_sw_idle`` bound,
  which only the SDCs carry. Over 126 func arcs and 132 shift arcs the views
  differ from flat timing of the same ports by at most 0.015 ns.
* Each SDC counts its port delays from register clock pins picked at the slow
  corner, where the sign-off picks other pins at the fast corner. Read alone
  at each corner, every SDC gave the sign-off's worst slack within 2 % of the
  period. With ``lsc_sw.v`` linked under ``u_sw`` the files were read, but
  their slack was not compared.

Release 1.2: the 115 MHz grade
------------------------------

Release 1.2 runs ``pclk`` at 115 MHz (8.695 ns) and is a drop-in for release
1.1 (Prowler-LSC specification, section Release 1.2: the 115 MHz grade). You
place it as you place release 1.1. The die, the pins and the pin table, the
power intent and the standby sequence, the supply taps and the register map
are unchanged, and ``ID`` still reads 0x4C530002. The rest of these notes
applies to the grade as written, with 8.695 ns wherever they give the
``pclk`` period in func, standby or capture.

What changes for you is the timing:

* The SDC of each mode gives ``pclk`` a period of 8.695 ns in func, standby
  and capture, and 40 ns in shift as before.
* Crossings between ``pclk`` and ``hclk``, the asynchronous inputs
  (``prst_n``, ``pwr_iso_en``, ``pwr_sw_rst_n``) and ``pwr_sw_idle`` are
  bounded by 8.695 ns inside the block.
* The Liberty views are made at the grade, in func at the slow, typical and
  fast corners and in shift at the slow and fast corners.

The grade's hand-off folder, ``build/handoff/1.2/``, holds the same files as
release 1.1's (see Hand-off folder), with the grade's SDCs and views; run
signoff-8 filled it from commit 36c7e9081200 (55 files, manifest PASS).

The port budgets count from the mean clock arrival at the port registers, as
in release 1.1. The BIST, scan and test inputs keep release 1.1's 4.854 ns in
func, standby and capture, so the budget of your test controller does not
shrink with the period. In scan shift every budget is 20 ns, half of the
40 ns period.

======================================  =====  ==========  ===========  ================
Ports                                   Clock  Input (ns)  Output (ns)  Run
======================================  =====  ==========  ===========  ================
Video (``vid_*``)                       pclk   4.4         4.4          signoff-8
Coefficients (``coef_*``)               pclk   5.3         5.3          signoff-8
Serializer (``ser_*``)                  pclk               3.9          signoff-8
AHB-Lite (``ahb_*``, ``ahb_hresetn``)   hclk   10.0        9.0          signoff-8
BIST (``bist_*``)                       pclk   4.854       4.854        signoff-8
Scan chains 0 to 16                     pclk   4.854       4.854        signoff-8
Scan chains 17 to 19                    hclk   10.0        10.0         signoff-8
``scan_en``, ``scan_mode``              pclk   4.854                    signoff-8
``scan_en``, ``scan_mode``              hclk   10.0                     signoff-8
======================================  =====  ==========  ===========  ================

As for release 1.1, the sign-off times the top with the partition's Liberty
view, and the flat figures over both netlists are the ones to use for paths
that cross into ``u_sw``.

====================================  ================  ===========================  ==========================  ================
Level                                 Modes, corner     Setup (ns)                   Hold (ns)                   Run
====================================  ================  ===========================  ==========================  ================
``lsc_sw``                            all, worst        +0.341                       +0.076                      signoff-8
``lsc_top`` with the partition view   all, worst        +0.450                       +0.061                      signoff-8
Both levels flat                      all, slow         +0.280 (shift +1.571)        +0.197                      signoff-8
Both levels flat                      all, fast         +2.144 (shift +6.005)        +0.043                      signoff-8
====================================  ================  ===========================  ==========================  ================

The clock tree keeps release 1.1's limits: insertion at most 3.0 ns and skew
at most 0.6 ns from the ``pclk`` pin to every ``pclk`` register and macro clock
pin of both levels, measured flat, and a slew of at most 0.5 ns at every clock
pin.

=======  =====  ========================  ==========================  =====================  =====================  ================
Corner   Modes  Sinks                     Insertion (ns)              Skew (ns)              Worst slew (ns)        Run
=======  =====  ========================  ==========================  =====================  =====================  ================
slow     all    4,870                     1.535 to 2.040              0.505                  0.262                  signoff-8
fast     all    4,870                     0.695 to 0.952              0.258                  0.164                  signoff-8
=======  =====  ========================  ==========================  =====================  =====================  ================

At the grade each SRAM read has 0.46 to 0.78 ns left for its wire, its data
register's setup and any clock difference, so each macro is clocked no later
than its data registers. The table gives the macro's latest clock pin minus
the earliest clock of its data registers, flat at the slow corner, both at the
late derate. The 1.1 column is release 1.1's layout measured the same way
(signoff-7's build); there the six tables were later than their registers.

===================  ==========================  ===========  ===============================  ================
Macro                Instance                    1.1 (ns)     1.2 (ns)                         Run
===================  ==========================  ===========  ===============================  ================
Line buffer 0        ``u_sw/u_linebuf.u_ram0``   -0.039       -0.044                           signoff-8
Line buffer 1        ``u_sw/u_linebuf.u_ram1``   -0.037       -0.059                           signoff-8
Line buffer 2        ``u_sw/u_linebuf.u_ram2``   -0.034       -0.068                           signoff-8
Coefficient bank 0   ``u_sw/u_coef_in.u_ram0``   -0.017       -0.040                           signoff-8
Coefficient bank 1   ``u_sw/u_coef_in.u_ram1``   -0.034       -0.070                           signoff-8
Error macro          ``u_sw/u_dither.u_ram``     -0.021       -0.158                           signoff-8
Degamma table R      ``u_tables.u_dg0``          +0.107       -0.058                           signoff-8
Degamma table G      ``u_tables.u_dg1``          +0.120       -0.046                           signoff-8
Degamma table B      ``u_tables.u_dg2``          +0.120       -0.024                           signoff-8
PWM table R          ``u_tables.u_pwm0``         +0.077       -0.038                           signoff-8
PWM table G          ``u_tables.u_pwm1``         +0.096       -0.033                           signoff-8
PWM table B          ``u_tables.u_pwm2``         +0.079       -0.045                           signoff-8
===================  ==========================  ===========  ===============================  ================

The bench's workload run takes its period from the design files, so the
grade's power and static drop are those of 115 MHz. The drop limit stays
0.8 % per level at the workload's power, with ideal supplies at the taps, and
the drop of your own grid up to the taps adds to it.

=======  =============================  =============================  ================
Net      ``lsc_top``                    ``lsc_sw``                     Run
=======  =============================  =============================  ================
VDD      0.179 %                                           signoff-8
VDD_SW   0.203 %                        0.036 %                        signoff-8
VSS      0.283 %                        0.030 %                        signoff-8
=======  =============================  =============================  ================

The power of the workload run at 8.695 ns, on the grade's layout at the
typical corner:

===================  ===================  ===================  ===================  ================
``pclk`` period      ``lsc_sw`` (mW)      Top's own (mW)       Block (mW)           Run
===================  ===================  ===================  ===================  ================
8.695 ns (115 MHz)   56.2                 18.8                 75.0                 signoff-8
===================  ===================  ===================  ===================  ================

The grade keeps the outline and must stay at 53 % +- 0.5 utilization (cells
and macros of both levels over the top's core, without fill). It adds no scan
pin, so the chains keep their numbers, levels and clocks.

==============  ==============  ============================  ================
Figure          Release 1.1     Release 1.2                   Run
==============  ==============  ============================  ================
Utilization     53.14 %         52.95 %                       signoff-8
==============  ==============  ============================  ================

=================================  ============================  ================
Chains                             Flops per chain               Run
=================================  ============================  ================
0 to 11, ``lsc_sw``, ``pclk``      343 each                      signoff-8
12 to 16, ``lsc_top``, ``pclk``    145, 145, 145, 145, 143       signoff-8
17 to 19, ``lsc_top``, ``hclk``    90, 90, 88                    signoff-8
=================================  ============================  ================

The grade's timing rests on the flow platform's copy of the cell Liberty
(revision 0.1.3), as for release 1.1 (see Estimates and unchecked points). For
information, the top's sign-off netlist and SPEF of the grade were timed once
with each revision in func mode (run signoff-8).

=======  =================  =================  ================  ================  ==========
Corner   Setup, 0.1.3 (ns)  Setup, 0.1.4 (ns)  Hold, 0.1.3 (ns)  Hold, 0.1.4 (ns)  Run
=======  =================  =================  ================  ================  ==========
slow     +0.450             +0.432             +0.299            +0.285            signoff-8
fast     +2.118             +2.101             +0.061            +0.043            signoff-8
=======  =================  =================  ================  ================  ==========

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with spare cells in the base layers of both
levels, so that a later fix can be made in the metal and via masks alone
(Prowler-LSC specification, section Release 1.3: spare cells for metal-only
changes). It is a drop-in for release 1.2. The die, pins and pin table, power
intent, taps, register map and ``ID`` (0x4C530002) are unchanged, every cell of
release 1.2 keeps its place, and the timing is release 1.2's. Its hand-off
folder, ``build/handoff/1.3/``, holds release 1.2's files and ``spares.txt``,
the spare report with each set's place and cells.

A spare set holds 15 cells, about 201 um2:

==========================  =====  ====================================================
Cell                        Count  Inputs tied to
==========================  =====  ====================================================
``sg13g2_inv_2``            2      ``spare_NN_lo``
``sg13g2_nand2_1``          2      ``spare_NN_hi``
``sg13g2_nor2_1``           2      ``spare_NN_lo``
``sg13g2_nand3_1``          1      ``spare_NN_hi`` (even sets)
``sg13g2_nor3_1``           1      ``spare_NN_lo`` (odd sets, in place of the NAND3)
``sg13g2_a21oi_1``          1      ``spare_NN_hi``
``sg13g2_o21ai_1``          1      ``spare_NN_lo``
``sg13g2_mux2_1``           1      ``spare_NN_lo``
``sg13g2_xor2_1``           1      ``spare_NN_lo``
``sg13g2_buf_4``            1      ``spare_NN_lo``
``sg13g2_sdfrbp_1``         1      ``spare_NN_lo`` on CLK, D, SCD, SCE and RESET_B
``sg13g2_tielo``            1      drives ``spare_NN_lo``
``sg13g2_tiehi``            1      drives ``spare_NN_hi``
==========================  =====  ====================================================

Instances are named ``spare_NN_`` and the cell's role (``spare_07_nand2_1``,
``spare_07_flop``), and set NN has the tie nets ``spare_NN_lo`` and
``spare_NN_hi``. Outputs are open. The spare flop is held in reset, so its
output is a known 0 in every simulation, and it is on no clock tree and in no
scan chain.

==========================================  ===========  ==========  =====  ================
Where                                       Level        Sets        Cells  Run
==========================================  ===========  ==========  =====  ================
13 x 6 grid over the core (162 x 180 um),   ``lsc_sw``   48          720    signoff-9
none on an SRAM
Two columns of eight in the east leg        ``lsc_top``  16          240    signoff-9
Two at each end of the table row            ``lsc_top``  4           60     signoff-9
Channel between the tables and the          ``lsc_top``  8 parts     69     signoff-9
partition, every 183 um
Strip above the partition, every 353 um     ``lsc_top``  6 parts     54     signoff-9
==========================================  ===========  ==========  =====  ================

A part of a set holds the ties, one NAND2, one NOR2, one inverter, the A21OI,
the O21AI, the MUX2 and, where it fits, the flop (8 or 9 cells). The channel
and the strip above the partition have few free sites, so only parts stand
there. The spare cells raise the utilization from 52.95 % to 53.37 %
(signoff-9).

The reach of a level is the distance from a cell's center to the center of
the nearest set. ``spares.txt`` gives it for every cell and lists the
farthest.

===================================  =========  ==================  ===============  ================
Cells                                Count      Straight, max (um)  Straight, mean   Run
===================================  =========  ==================  ===============  ================
``lsc_sw``                           30,367     121.7               65.2             signoff-9
``lsc_top``                          4,709      205.2               75.1             signoff-9
``lsc_top`` channel                  1,851      101.2               47.1             signoff-9
``lsc_top`` strip above partition    104        176.1               114.6            signoff-9
===================================  =========  ==================  ===============  ================

To use a spare in a metal-only change, you disconnect the inputs you need
from the set's tie net and connect them to the signal nets, connect the
output, and leave every unused input tied. A used spare flop takes the clock
leaf of the flops beside it (a leaf drives at most eight flops, so pick one
with room), gets the reset net of those flops on RESET_B, and is stitched into
their chain: its SCD takes the Q of one chained flop on that leaf, the next
flop's SCD takes its Q, and SCE joins ``scan_en``. The chain then grows by one
(the longest holds 343 flops, against 400), and the change must update the
stitch record that the scan simulation reads. An unused spare flop stays off
the chains. The project's scan census and floorplan check count it apart, by
its name and its tied clock, and fail on any other scan flop off a chain.

The first change on this base is release 1.3.1 (see Release 1.3.1).

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with two fixes made in the metal and via masks
alone (Prowler-LSC specification, section Release 1.3.1: metal-only change on
release 1.3). It is a drop-in for release 1.3, and you place it as you place
release 1.3. The die, pins, pin order and pin table, power intent, taps,
register map and clock tree are unchanged, and every cell keeps its master and
its place. The partition's LEF is release 1.3's byte for byte.

What changes for you:

* ``ID`` reads 0x4C530003, where releases 1.1 to 1.3 read 0x4C530002.
* A coefficient word raises one ``COEF_ERR`` event however many errors it
  carries, so a clear after that event has set ``COEF_ERR`` leaves the bit
  clear. Words with errors in consecutive cycles still raise one event each
  (Prowler-LSC interface, section Register map).
* The masks of Via1, Metal2, Via2 and Metal3 change at both levels. Metal1,
  the base layers, Via3, Metal4 and every layer above them are release
  1.3's, since the new vias land on the cells' own pin shapes. The mask list
  in the hand-off gives the layers and shape counts.
* The timing views are made again from the changed layouts. Their pins and
  arcs are release 1.3's.

Only the nets of the fixes are routed again, 4 in the partition and 7 in the
top, and every other net keeps release 1.3's wires. At the worst path, setup
and hold at 8.695 ns are release 1.3's to the picosecond (run signoff-11):

===========================================  ================  ==========  =========
Level                                        Modes, corner     Setup (ns)  Hold (ns)
===========================================  ================  ==========  =========
``lsc_sw``                                   all, worst        +0.341      +0.076
``lsc_top`` with the partition view          all, worst        +0.450      +0.061
===========================================  ================  ==========  =========

The fixes use these spares:

========================  ===========  ========================================================
Spare                     Level        Use
========================  ===========  ========================================================
``spare_19_a21oi``        ``lsc_top``  ORs the decode of an ``ID`` read into the next value
                                       of read-data bit 0, inverted (``eco_hrdata0_n``).
``spare_19_inv_1``        ``lsc_top``  Drives the D pin of ``u_ahb.ahb_hrdata[0]``
                                       (``eco_hrdata0``).
``spare_41_lo``           ``lsc_sw``   Tie-low net that now also holds the D pins of
                                       ``u_coef_in.error_pending[0]`` to ``[2]`` low.
========================  ===========  ========================================================

Every other spare is still free for a later change: the 48 sets of the
partition and the 20 sets and 14 parts of the top. Set ``spare_19`` has lost
its ``a21oi`` and one inverter (``inv_1``). No spare flop is used, so the scan
chains are release 1.3's.

Release 1.4
-----------

Release 1.4 is release 1.3.1's function implemented again from RTL with less
workload power (Prowler-LSC specification, section Release 1.4: power
recovery on the 115 MHz grade). It is a drop-in for release 1.3.1, and you
place it as you place release 1.3.1. The die, pins, pin order and pin table,
power intent, taps, register map, ``ID`` (0x4C530003), scan ports and the
grade's constraints are unchanged, and every port behaves as in release 1.3.1
on every cycle except for the port rules that the specification gives from
release 1.4. Cells, clock tree and wires are new. The figures below come
from run signoff-12 at commit 41403f2, which signed off releases 1.0 to 1.4,
and ``signoff run --release`` passed on both configurations (run release-6).

What changes for you:

* After ``IN_EN`` is cleared, ``SW_IDLE`` rises only once the video input has
  received every frame whose first pixel it took and the coefficient input
  has taken the lines that those frames need. A live line that must go blank
  is sent whole. ``vid_ready`` and ``coef_ready`` still fall at once with
  ``prst_n``, while isolation and the partition's reset follow on the second
  and third ``pclk`` edges (Prowler-LSC specification, section Release 1.4:
  power recovery on the 115 MHz grade).
* The block's workload power at 8.695 ns falls from 75.0 to 66.3 mW.
* The standby power of the VDD domain falls from 2.12 to 1.74 mW.
* The timing views are new. Setup and hold at the worst path change as the
  table below gives.
* The partition's LEF is new in its obstructions and antenna figures, with
  the same pins.

Workload power in the sign-off's figure (typical corner, the bench's
workload run), by group:

==============  ==================  ==================  ===========  ===========
mW              1.3.1, ``lsc_sw``   1.4, ``lsc_sw``     1.3.1 block  1.4 block
==============  ==================  ==================  ===========  ===========
Clock           5.268               3.985               6.488        5.370
Registers       21.203              14.819              24.040       17.339
Combinational   6.871               5.906               8.412        7.476
Macros          22.871              22.879              36.068       36.076
Total           56.213              47.589              75.009       66.261
==============  ==================  ==================  ===========  ===========

By unit, the resampler fell from 7.72 to 4.08 mW, the video input from 2.36
to 1.24 mW, the coefficient input from 14.01 to 13.28 mW and the line buffers
from 7.40 to 6.83 mW (macros included), and the partition's clock tree from
5.23 to 3.81 mW. The top's own units are within 0.2 mW of release 1.3.1's.
The full tables are ``runs/power_breakdown_1.3.1.txt`` and
``runs/power_breakdown_1.4.txt``.

The SRAMs take the same accesses in both releases: 497.6 pJ per pixel, or
47.5 mW when the accesses are counted and priced at the Liberty's state
energies, against 36.1 mW in the sign-off's figure, which takes the enables
as independent (``runs/macro_access_1.4.txt``). Every SRAM clock pin stays on
the ungated tree.

With the SRAMs counted by access in place of the sign-off's macro figure, the
block's workload power comes to the figures below. The macro figures are
from ``runs/power_breakdown_1.3.1.txt`` and ``runs/power_breakdown_1.4.txt``,
the counts from ``runs/macro_access_1.3.1.txt`` and
``runs/macro_access_1.4.txt`` (run signoff-12).

==============================================  ===========  ===========
mW                                              1.3.1 block  1.4 block
==============================================  ===========  ===========
Sign-off's figure                               75.009       66.261
Less the macros in the sign-off's figure        -36.068      -36.076
Plus the macros by access count                 +47.508      +47.508
Block with the macros by access                 86.449       77.693
==============================================  ===========  ===========

Release 1.4 saves 8.75 mW either way, 11.7 % of the sign-off's figure and
10.1 % with the macros counted by access. The count leaves out the macros'
address, data and mask pin energies and their leakage, which the sign-off's
macro figure holds (0.985 and 0.992 mW above its own booking of the clock
pins), so the block with the SRAMs by access is about 1 mW higher still.

The standby power of the VDD domain was computed from the standby test's
activity in its first VDD_SW-off window, with VDD_SW counted as 0:

==========  ==========  ==========  =============  ==========
mW          Clock       Registers   Logic, macros  Total
==========  ==========  ==========  =============  ==========
1.3.1       1.156       0.957       0.009          2.121
1.4         1.132       0.597       0.009          1.738
==========  ==========  ==========  =============  ==========

Timing at 8.695 ns, worst path of every mode:

=================================  ================  ==========  =========
Level                              Corner            Setup (ns)  Hold (ns)
=================================  ================  ==========  =========
``lsc_sw``                         all               +0.346      +0.060
``lsc_top`` with the partition     all               +0.506      +0.087
Both levels flat                   slow              +0.187      +0.216
Both levels flat                   fast              +2.090      +0.042
=================================  ================  ==========  =========

The tree's insertion is 1.835 to 2.408 ns at the slow corner, with 0.573 ns
of skew against the 0.6 ns limit, and its clock slew is at most 0.362 ns.
All twelve SRAM clocks lead their earliest read-data register at both
corners, by 0.068 to 0.187 ns slow and 0.022 to 0.080 ns fast. Utilization
is 53.11 % and the worst static drop 0.264 % (top).

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-12 filled ``build/handoff/1.4/`` (56 files, manifest PASS) with
the same kinds of files as release 1.3's folder. Each hand-off SDC was read
against the sign-off at every mode and corner, and the largest difference is
0.069 ns, in the setup of func and capture at the slow corner
(``runs/sdc_check_1.4.txt``), within 2 % of the period (0.174 ns). The
development build of run record-15 differed by 0.017 ns. The check compares
the worst slack of each timer, and in run signoff-12 the two lie on different
paths.

=================================  ===========================================  ==========
Timer, func slow                   Worst setup path                             Slack (ns)
=================================  ===========================================  ==========
Sign-off                           ``coef_data[29]`` to the partition's pin     +0.506
                                   ``u_sw/coef_data[29]``
Sign-off                           ``u_iso_sync.stored`` to ``scan_out[6]``     +0.543
                                   (its second path)
Project's check (router's timer)   ``u_iso_sync.stored`` to ``scan_out[6]``     +0.437
Project's check (router's timer)   ``coef_data[29]`` to ``u_sw/coef_data[29]``  +0.506
=================================  ===========================================  ==========

Both timers count every ``pclk`` port budget from the clock pin of
``u_cfg_cdc.stage_set[63]``, and both read input paths alike. For an output,
the sign-off takes that pin's late clock arrival, 2.231 ns, while the
router's timer takes its early arrival, 2.018 ns, and credits 0.108 ns of
clock reconvergence pessimism on this path. The required time of
``scan_out[6]`` is therefore 0.105 ns earlier in the router's timer, and the
path reads 0.106 ns less there than in the sign-off. Another output differs by
the same 0.212 ns between the two arrivals, less its own reconvergence credit.
In release 1.4's layout the
``scan_out[6]`` output comes within 0.037 ns of the sign-off's worst path, so
the difference shows as 0.069 ns. The figures of the development build name
no path, so which paths gave its 0.017 ns is not known. If your timer reads
an output budget against the reference pin's early arrival, as the router's
does, expect the block's outputs to read tighter than the sign-off's figures,
by 0.106 ns at ``scan_out[6]``.

The sign-off's paths are in its setup report of func at the slow corner, and
its worst path of each mode and corner in its report, run signoff-12. The
check's own logs give only the worst slacks, so the router's timer was run
once more on the hand-off netlist, SPEF and func SDC to name its paths.

Release 2.0: the 1,024-LED derivative
-------------------------------------

Release 2.0 is a derivative of release 1.4 for lines of up to 1,024 LEDs
(Prowler-LSC specification, section Release 2.0: the 1,024-LED derivative).
It is not a drop-in for release 1.4, because its die is larger and its pins
stand at new places along the same edges. The ports, the power intent and the
standby sequence, the resets, the supply taps by edge, the grade's period of
8.695 ns and the port budgets in ns are release 1.4's. ``DST_WIDTH`` takes
values up to 1024 and ``ID`` reads 0x4C534B01 (Prowler-LSC interface, section
Release 2.0 registers). The layout figures below come from run closure-1 at
commit 9090594, a development build, and the bench's figures from run
derivative-1 on the same frozen RTL. The release run of release 2.0 has not
run yet.

What changes for you:

* The die is 2726.4 x 1704.0 um (1.6:1) in place of 2520 x 1575 um. The core
  lies 30.24 um inside the west, south and east edges and
  33.24 um inside the north edge.
* The pins stand on their interface's edges as section Outline and pins
  gives, at places that the derivative's layout fixes. The pin table is
  ``runs/lsc_top_pins_2.0.rst``.
* Lines are up to twice as long, and so are the line time and the longest
  table wait.
* Every view of the hand-off is new.

==========================================  ================================  ====================
Pin group                                   Span (um)                         Run
==========================================  ================================  ====================
``pclk``                                    x 39.84                           closure-1
``vid_*``                                   x 739.20 to 1273.92               closure-1
``coef_*``                                  x 1460.16 to 1944.96              closure-1
``ser_*``                                   y 310.80 to 425.04                closure-1
``hclk``, ``ahb_*``, ``prst_n``, ``pwr_*``  x 50.88 to 484.80                 closure-1
``scan_*``, ``bist_*``                      x 1973.76 to 2671.68              closure-1
==========================================  ================================  ====================

A 1,024-LED line from 1,024 source pixels takes at most 1,040 ``pclk``
cycles (9.04 us) between line starts, sustained, and a 512-LED line from 512
pixels at most 528. A full-width line binned 2:1 along its length takes
2,050 cycles, and one binned 2x2 takes 3,077 cycles, since the three line
buffers let the input write only one of its two new rows while the line
before is read.

==============================  ============================  ======  =====  ============
Case                            Figure                        Bench   Limit  Run
==============================  ============================  ======  =====  ============
1,024 to 1,024 LEDs             ``bench_line_cycles``         1,036   1,040  derivative-1
512 to 512 LEDs                 ``bench_line_cycles_512``     524     528    derivative-1
==============================  ============================  ======  =====  ============

A table access during video waits for the longest run of pixels that the
pipeline sends in consecutive cycles, plus the crossing of 16 to 21 ``pclk``
cycles. Design for one line plus the crossing, 1,056 ``pclk`` cycles
(9.2 us, 459 ``hclk`` cycles) at 1,024 LEDs. A binned line leaves a table
cycle free on every other cycle, so its accesses wait for little more than
the crossing.

==================================  ==============  ========================  ============
Case                                ``H_STEP``      Longest wait (``pclk``)   Run
==================================  ==============  ========================  ============
Upscaling 1:2, 1,024 LEDs           0x0800          1,035                     derivative-1
Binning along the line              0x1FFF, 0x2000  21                        derivative-1
==================================  ==============  ========================  ============

The SDC of each mode is release 1.4's with the derivative's file names:
``pclk`` at 8.695 ns in func, standby and capture and 40 ns in shift, the
crossings and asynchronous inputs bounded by 8.695 ns, and the BIST, scan and
test inputs at 4.854 ns outside shift. Run closure-1 filled
``build/handoff/2.0/`` with the same kinds of files as release 1.4's folder
(57 files and the manifest, which passed). Each
hand-off SDC was read against the sign-off at every mode and corner. The
largest difference is 0.106 ns, in func and capture at the slow corner, where 2 % of the
period (0.174 ns) is allowed, and ``runs/sdc_check_2.0.txt`` gives each mode
and corner.

Timing at 8.695 ns, worst path of every mode:

=================================  ================  =====================  =====================
Level                              Corner            Setup (ns)             Hold (ns)
=================================  ================  =====================  =====================
``lsc_sw``                         all               +0.208                 +0.070
``lsc_top`` with the partition     all               +0.440                 +0.087
Both levels flat                   slow              +0.183                 +0.219
Both levels flat                   fast              +2.066                 +0.055
=================================  ================  =====================  =====================

The tree's insertion is 1.67 to 2.26 ns at the slow corner, with 0.581 ns
of skew against the 0.6 ns limit, and its clock slew is at most 0.446 ns. All
twelve SRAM clocks lead their earliest read-data register at both corners, by
0.069 to 0.237 ns slow and 0.012 to 0.105 ns fast. Utilization is 53.36 %
with 91 spare sets and parts, and the worst static drop is 0.286 % (VSS of
the top).

Workload power at 8.695 ns, at the typical corner, in the bench's workload
run at 1,024 LEDs. It has no target.

==============================================  ======================  ======================
mW                                              ``lsc_sw``              Block
==============================================  ======================  ======================
Sign-off's figure                               58.91                   78.95
Macros in the sign-off's figure                 32.25                   47.36
Macros by access count                                                  59.81
Block with the macros by access                                         91.41
Standby, VDD domain (VDD_SW counted as 0)                               1.84
==============================================  ======================  ======================

Pin table
---------

.. include:: lsc_top_pins.rst

