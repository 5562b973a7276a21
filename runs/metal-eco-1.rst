Metal-only change of release 1.3.1 (run metal-eco-1)
====================================================

Run metal-eco-1 is ``make metal-eco`` on a build of release 1.3 made from commit b6ffd09 (``make
g115-sources``, the grade's levels with ``make GRADE=g115 BUILD_DIR=build/g115 gds views``, then ``make
spares``, on eight threads), with the metal change's scripts of commit 135ec8f and the router hooks of
commit e6b878e. Both levels took 30 seconds from release 1.3's routed databases to release 1.3.1's GDS
and partition views. Run record-14 then signed off both levels of this build at commit bf27550. The DEFs
of releases 1.2, 1.3 and 1.3.1 in this build are byte for byte those of run signoff-11, which signed off
all releases from a clean tree.

What changed
------------

The scripts in ``flow/metal_eco/`` apply the release 1.3.1 mapping (Prowler-LSC release 1.3.1 metal-only
change) to release 1.3's routed database of each level. ``connect.tcl`` finds every instance, pin and net
of the mapping by name, checks that each pin is on the net that the mapping names and that each net has
the driver it names, and stops at the first that is not. It then moves the pins, makes the two new nets
of the top and takes the wire off each changed net. ``route.tcl`` routes the changed nets on Metal2 and
Metal3 with every cell and every other net held, and ``fill.tcl`` checks the fill and the antennas. The
flow's final steps then extract, time and write the DEF, netlist and GDS, and the partition's views.
The mapping check was seen to stop the step on a wrong net and on a missing instance at each level
(``metal-eco-mapping-probe``, added at commit 0235d55 after this run, on this build)::

    metal_eco: u_coef_in.error_pending[0]$_DFFE_PN0P_/D is on '_20786_', the mapping names 'metal_eco_probe_net'
    metal_eco: instance metal_eco_probe_instance is missing
    metal_eco: spare_19_a21oi/A1 is on 'spare_19_hi', the mapping names 'metal_eco_probe_net'
    metal_eco: instance metal_eco_probe_instance is missing

=========  ==================================================  ===============================================
Level      Pins moved                                          Nets routed again
=========  ==================================================  ===============================================
lsc_sw     D of ``u_coef_in.error_pending[0..2]`` onto         ``spare_41_lo`` (27 pins); ``_20786_``,
           ``spare_41_lo``                                     ``_20789_`` and ``_20791_`` keep their drivers
                                                               alone and lose their wires
lsc_top    A1, A2, B1 and Y of ``spare_19_a21oi``, A and Y of  ``_0434_``, ``_0565_``, ``_0594_``,
           ``spare_19_inv_1``, D of                            ``eco_hrdata0_n``, ``eco_hrdata0``,
           ``u_ahb.ahb_hrdata[0]``                             ``spare_19_hi``, ``spare_19_lo``
=========  ==================================================  ===============================================

The wire of each changed net, read from the DEFs of both releases (Metal1 appears only in the vias to the
pins):

=================  ===========================  ===========================
Net                Release 1.3                  Release 1.3.1
=================  ===========================  ===========================
``spare_41_lo``    24 pins, M2 45 um, M3 31 um  27 pins, M2 117 um, M3 82 um
``_20786_``        M2 8 um, M3 4 um             driver alone, no wire
``_20789_``        M2 4 um                      driver alone, no wire
``_20791_``        M2 3 um, M3 11 um            driver alone, no wire
``_0434_``         M2 26 um, M3 19 um           M2 31 um, M3 74 um
``_0565_``         M2 18 um, M3 13 um           M2 27 um, M3 110 um
``_0594_``         M2 7 um, M3 1 um             M2 9 um, M3 63 um
``eco_hrdata0_n``  (new)                        M2 1 um, M3 2 um
``eco_hrdata0``    (new)                        M2 7 um, M3 63 um
``spare_19_hi``    8 pins, M2 16 um, M3 7 um    5 pins, M2 10 um, M3 7 um
``spare_19_lo``    24 pins, M2 52 um, M3 13 um  23 pins, M2 44 um, M3 13 um
=================  ===========================  ===========================

The DEFs of the two releases differ in these nets alone: the components, the special nets, the pins and
every other net are the same line for line. The sign-off's frozen check agrees: 0 cells added, removed,
resized or moved, base layers, clock tree, ports, pins, pin order and outline unchanged, Via3 and every
layer above unchanged, and 4 and 7 nets rerouted against goals of 4 and 7 written from the mapping. The
partition's LEF came out byte for byte as release 1.3's. No fill cell went in (the release 1.3 fill covers
every free site), check_antennas found 0 violations at both levels, and the router's rule check of the
final wiring found none. The pictures ``runs/lsc_sw_metal_eco.png`` and ``runs/lsc_top_metal_eco.png``
show the cells whose pins moved, the spare sets and the changed wires before (dim) and after.

The mask list of the same layouts in run signoff-11 (``runs/masks_1.3.1.txt``) finds Via1, Metal2, Via2
and Metal3 different at both levels, and Metal1, every base layer, Via3 and every layer above the same.
The new vias land on the cells' own Metal1 pin shapes, so Metal1's merged shapes do not change.

=========  ==============  ================================  ================================
Level      Layer           Shapes, release 1.3 / 1.3.1       Polygons only in 1.3 / only in 1.3.1
=========  ==============  ================================  ================================
lsc_sw     Metal2          2,628,277 / 2,628,282             50 / 69
lsc_sw     Via1            2,124,461 / 2,124,458             6 / 2
lsc_sw     Via2            1,059,156 / 1,059,158             14 / 16
lsc_sw     Metal3          1,048,439 / 1,048,443             25 / 29
lsc_top    Metal2          3,863,679 / 3,863,721             97 / 195
lsc_top    Via1            3,223,696 / 3,223,695             12 / 10
lsc_top    Via2            1,599,472 / 1,599,496             26 / 194
lsc_top    Metal3          1,555,909 / 1,555,958             46 / 93
=========  ==============  ================================  ================================

The top's counts are of its GDS flattened with the partition in it, so they hold the partition's changes
too.

Timing and hold before and after
--------------------------------

=======================================  ======================  ======================
Figure                                   Release 1.3             Release 1.3.1
=======================================  ======================  ======================
lsc_sw final stage, slow wns / hold      +0.335 / +0.084 ns      +0.335 / +0.084 ns
lsc_sw final stage, fast wns / hold      +1.488 / +0.081 ns      +1.488 / +0.081 ns
lsc_top final stage, slow wns / hold     +0.452 / +0.231 ns      +0.452 / +0.231 ns
lsc_top final stage, fast wns / hold     +2.135 / +0.087 ns      +2.135 / +0.087 ns
lsc_sw sign-off, setup / hold            +0.341 / +0.076 ns      +0.341 / +0.076 ns
lsc_top sign-off, setup / hold           +0.450 / +0.061 ns      +0.450 / +0.061 ns
=======================================  ======================  ======================

Release 1.3's figures are those of run signoff-9 (sign-off) and of this build (final stage); release
1.3.1's are those of this run and of run record-14. The seven changed nets of the top carry about 290 um
more wire than in release 1.3, on ``hclk`` paths with over 4 ns of setup slack, so the worst paths of both levels are those of
release 1.3. The flat figures of every mode and corner are in the record of run signoff-11.

Equivalence
-----------

The equivalence check proves both final netlists equal to release 1.3.1's patched RTL (``make
final-equiv`` with ``RELEASE=1.3.1``, 23 seconds). As a probe, release 1.3's final netlists against the
same RTL fail it, with a difference at ``coef_err_event`` (partition) and at ``ahb_hrdata[0]`` (top). The
checker's own lines of both runs are kept in ``tools/equiv_excerpts.txt``.

What failed on the way
----------------------

* The first routing step held the other nets with ``dont_touch`` and every cell with a fixed placement.
  The top's changed nets left two violations in the router's first pass, which it cleared by moving the
  wire of ``_0711_``, a neighbour, from a Metal3 jog onto Metal2. That net stayed within Metal2 and
  Metal3, but it was an eighth net rerouted, outside the mapping. The router may move any loaded wire to
  make way, so the step now gives each held net a special copy of its metal, which the router never
  moves, and takes the copies off before the database is saved. With that, only the mapped nets changed.
* The copies first included the vias. The router's own final check then counted each via and its copy
  as a cut short (56,479 on Via1 to Via4), although its passes ended with none. The copies now hold the
  metal only, since the vias cannot move while the metal around them stays.
* A trial that turned every other net's wires into special wires, routed the changed nets and was to
  bring their wires back into the database as a partial DEF failed twice. The DEF writer stopped on the
  special copy of a small pin patch (ODB-0465, a special wire odd in both directions), and an
  incremental read of the changed nets' DEF brought their connections but not their wires. The routes
  now stay in one database, and the held nets keep their own wires beside the copies.
* Placing the routing layers with ``-top_routing_layer Metal3`` on the router would route anew every net
  with wire above Metal3, so the changed nets get their layers per net instead.

Not run or not seen
-------------------

The antenna repair by metal bridges (``repair_antennas_in_metal``) never ran, since the antenna check
found no violation at either level. It stays in the fill step for a later change; a repair that needed a
cell would stop the step, because the cell count is checked.
