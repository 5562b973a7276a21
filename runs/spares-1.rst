Spare ECO of release 1.3 (run spares-1)
=======================================

Run spares-1 is ``make spares`` on the build of run signoff-8, whose release 1.2 layouts were signed
off at commit 36c7e90, run by ``make signoff-1.3`` at commit 453d286, whose ``flow/spares/`` scripts are
those of commit e17d2fd. The spare steps took under half a minute for both levels on eight threads. The
bench files of that working tree were not yet committed, so the sign-off figures of release 1.3 are
those of run signoff-9, which rebuilt the same layouts (equal DEFs) from a clean tree.

What was placed
---------------

The steps take release 1.2's routed database of each level, take the fill out, and put each set into
the free sites nearest its grid point with every existing cell where it was. The sets' tie nets are then
routed incrementally, and the fill goes back before the final antenna check.

=========  ==========================================  ======  =======  ========  =====================
Level      Grid                                        Sets    Parts    Cells     Spread of a set (um)
=========  ==========================================  ======  =======  ========  =====================
lsc_sw     13 x 6 over the core, none on an SRAM       48      0        720       18 x 15 to 51 x 30
lsc_top    2 x 8 in the east leg, 2 at each end of     20      14       423       18 x 11 to 53 x 27
           the table row; parts in the channel and
           above the partition
=========  ==========================================  ======  =======  ========  =====================

The partition's LEF came out byte for byte as release 1.2's, since it blocks every layer the partition
uses, so the top's abstract of it and its pins stay as released.

Timing and hold before and after
--------------------------------

=======================================  ========================  =====================
Figure                                   Release 1.2 (signoff-8)   Spares (spares-1)
=======================================  ========================  =====================
lsc_sw final stage, slow wns / hold      +0.335 / +0.084 ns        +0.335 / +0.084 ns
lsc_sw final stage, fast wns / hold      +1.488 / +0.081 ns        +1.488 / +0.081 ns
lsc_top final stage, slow wns / hold     +0.452 / +0.231 ns        +0.452 / +0.231 ns
lsc_top final stage, fast wns / hold     +2.134 / +0.087 ns        +2.135 / +0.087 ns
lsc_sw sign-off, setup / hold            +0.341 / +0.076 ns        +0.341 / +0.076 ns
Flat, func slow, setup / hold            +0.280 / +0.197 ns        +0.278 / +0.198 ns
Flat, func fast, setup / hold            +2.144 / +0.043 ns        +2.141 / +0.043 ns
Flat, shift slow, setup                  +1.571 ns                 +1.569 ns
Flat pclk skew, slow / fast              0.505 / 0.258 ns          0.505 / 0.258 ns
Utilization                              52.95 %                   53.37 %
=======================================  ========================  =====================

The router rerouted 246 nets in the partition (96 tie nets and their neighbours) and 138 in the top (68
tie nets), and moved, resized or removed no cell (sign-off's frozen check). The 12 SRAM clock
differences are release 1.2's to the picosecond.

What failed on the way
----------------------

* The routing step first repaired antennas on the global routes after the tie nets. The repair found 62
  violations on nets that release 1.2 had routed clean, and added jumpers to their guides. The tie nets
  are a few microns long, so the step was dropped, and the fill step checks antennas once every net is
  final (0 violations at both levels).
* The sign-off's frozen check could not read the routed database as start, since the router writes a
  newer schema than the sign-off's reader takes. The configurations name release 1.2's routed DEF.
* The first version put no set above the partition, and 104 top cells there (input buffers of the north
  pins) were up to 1213 um from a set. Six parts of sets now stand in that strip, and its farthest cell is
  176 um from one.
* A content stamp shared by two rules, made with a forced rule, remade the second rule on every run. The
  spare makefile now brings its stamps up to date while it is read.
* The trial sign-off of the partition failed only its record check, since the record held no row for the
  new configuration. The top's sign-off then could not take the partition's inside as checked, and its
  DRC began to check the partition flat; that run was stopped. The rows were recorded in a run of their
  own before signoff-9.

What was not checked here
-------------------------

The trial used an absolute build path, which the netlist simulations' copy step does not take; they were
run again from a relative path on the same build (scan census, shift through all 20 chains, wrong length,
isolation with 32-line frames, power-off early, reset state: all as expected). The full sign-off, the
hand-off and the top's views of release 1.3 are in run signoff-9.
