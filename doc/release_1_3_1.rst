Prowler-LSC release 1.3.1 metal-only change
===========================================

Release 1.3.1 is release 1.3 with two fixes made in the metal and via masks
only. Every base layer, and so every cell and its place, stays as released in
release 1.3. The fixes rewire existing pins, spare cells and spare tie nets of
release 1.3's final netlists at both levels:

=============================================  ===========  ==========================================
Change                                         Level        Cells used
=============================================  ===========  ==========================================
One ``coef_err_event`` per word (row E6)       ``lsc_sw``   none, a spare tie net (``spare_41_lo``)
``ID`` reads 0x4C530003                        ``lsc_top``  ``spare_19_a21oi``, ``spare_19_inv_1``
=============================================  ===========  ==========================================

Release 1.3.1 is built by an ECO that applies the mapping below to release
1.3's routed layouts (see What was built). Instance and net names are those of
release 1.3's final netlists, and locations are cell origins in um in the
level's own layout, taken from release 1.3's final placement. Distances are
Manhattan distances between cell origins, with the straight distance in
parentheses.

Coefficient word with two errors
--------------------------------

``lsc_coef_in`` checks every word that it accepts for five errors. In release
1.3, whose RTL is release 1.1's, a 3-bit counter (``error_pending``) adds the
errors of the current word to those still waiting, and ``coef_err_event`` is
raised in every cycle in which that total is not zero. A word with two errors
therefore raises two events one cycle apart, where a video word raises one
(review row E6).

=================  =======================================================
Error              Condition on the accepted word
=================  =======================================================
``error_marker``   first word of a line, frame start, state Receiving,
                   line count not 0
``error_missing``  first word of a line, no frame start, line count 0
``error_inside``   not the first word of a line, frame start
``error_short``    line end, not the last word of the line
``error_long``     last word of the line, no line end
=================  =======================================================

A word has at most two errors. ``error_marker`` and ``error_missing`` differ in
the frame start, and each of them needs the first word while
``error_inside`` needs any other word, so at most one of these three holds.
``error_short`` and ``error_long`` need opposite values of the line end and of
the last-word flag, so at most one of them holds.

The fix ties the counter's data inputs low. The counter is cleared by the
partition reset and then stays at 0, so the total is the error count of the
word accepted in this cycle (0 to 2), and ``coef_err_event`` is high in the
next cycle exactly when that word has an error. A word is accepted in one cycle
only, so it raises one event however many errors it carries. Words with errors
in consecutive cycles still raise one event each. No gate is added.

The three flops are ``sg13g2_sdfrbpq_1`` cells, placed about 120 to 140 um from
the nearest spare set, ``spare_41`` (grid point (1871.4, 638.2), tie cell
``spare_41_tielo`` at (1880.16, 631.26)). The next set, ``spare_46``, is 3 to
33 um further from each flop.

===========================================  ==================  ===========  =====================  =====================
Flop                                         Location            D net        Driver of the D net    To ``spare_41_tielo``
===========================================  ==================  ===========  =====================  =====================
``u_coef_in.error_pending[0]$_DFFE_PN0P_``   (1813.44, 695.52)   ``_20786_``  ``_42529_`` (a21oi_1)  131.0 um (92.6 um)
``u_coef_in.error_pending[1]$_DFFE_PN0P_``   (1822.08, 710.64)   ``_20789_``  ``_42532_`` (o21ai_1)  137.5 um (98.4 um)
``u_coef_in.error_pending[2]$_DFFE_PN0P_``   (1832.64, 703.08)   ``_20791_``  ``_42534_`` (inv_1)    119.3 um (86.1 um)
===========================================  ==================  ===========  =====================  =====================

Edits in ``lsc_sw``:

===========================================  ===  ===========  ===============
Instance                                     Pin  From net     To net
===========================================  ===  ===========  ===============
``u_coef_in.error_pending[0]$_DFFE_PN0P_``   D    ``_20786_``  ``spare_41_lo``
``u_coef_in.error_pending[1]$_DFFE_PN0P_``   D    ``_20789_``  ``spare_41_lo``
``u_coef_in.error_pending[2]$_DFFE_PN0P_``   D    ``_20791_``  ``spare_41_lo``
===========================================  ===  ===========  ===============

The three old D nets are left with their drivers only, and their wires are
removed. The counter's logic stays in the base layers and sees the three flops
at 0.
``coef_idle`` also reads the counter, and its term ``error_pending == 0`` is
then always true, which is the intended behavior because no event waits any
more. The scan pins of the three flops are not touched, so the chains stay as
they are, and ``spare_41_lo`` takes 26 pins instead of 23.

``ID`` reads 0x4C530003
-----------------------

``ahb_hrdata[0]`` is driven by the register ``u_ahb.ahb_hrdata[0]$_DFFE_PN0P_``
(``sg13g2_sdfrbpq_1`` at (1938.72, 309.96), clock ``clknet_leaf_9_hclk``). Its
D net ``_0594_``, the output of ``_2195_`` (nand4_1), is the RTL's next value of
bit 0, with the load enable folded in. In the RTL (``lsc_ahb``), the register
takes ``reg_read_data`` when, in state IDLE, a transfer is accepted
(``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high) without error (a word
transfer at an aligned address) in the register region (``ahb_haddr[15:5]``
zero) and is a read. Index 0 of that region returns ``BLOCK_ID``. The values
0x4C530002 and 0x4C530003 differ only in bit 0, which is 0 in release 1.3, so
``_0594_`` is 0 on an ``ID`` read. The new D is ``_0594_`` OR a decode that is
high exactly on an accepted ``ID`` read, and low in every other case.

The netlist already forms that condition:

===========  =====================  ============================================================
Net          Driver                 Function
===========  =====================  ============================================================
``_0402_``   ``_2004_`` (nor2_2)    State IDLE (``_0379_``, the OR of ``u_ahb.state[1:0]``, low),
                                    accepted (``_0378_``, the NAND of ``ahb_hsel``, ``ahb_hready``
                                    and ``ahb_htrans[1]``, low), no error (``_0374_``, high for
                                    ``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` zero), register region
                                    (``_0399_``, low for ``ahb_haddr[15:5]`` zero) and a read
                                    (``net1139``, buffered ``ahb_hwrite``, low)
``_0434_``   ``_2035_`` (nor2b_1)   ``_0402_`` and ``ahb_haddr[4]`` low (``net1030``)
``_0565_``   ``_2166_`` (nor2_2)    ``ahb_haddr[3]`` low (``net1025``) and ``ahb_haddr[2]`` low
                                    (``net1021``)
===========  =====================  ============================================================

So ``_0434_`` AND ``_0565_`` is the whole register-read condition at index 0:
state, accept, register region, no error, read and index. The nearest spare set
is ``spare_19``, at the east end of the table row. Its ``a21oi`` gives
NOT((``_0434_`` AND ``_0565_``) OR ``_0594_``), and the inverter beside it
gives the new D:

======================================  =====  ===============  =================
Instance                                Pin    From net         To net
======================================  =====  ===============  =================
``spare_19_a21oi``                      A1     ``spare_19_hi``  ``_0434_``
``spare_19_a21oi``                      A2     ``spare_19_hi``  ``_0565_``
``spare_19_a21oi``                      B1     ``spare_19_hi``  ``_0594_``
``spare_19_a21oi``                      Y      open             ``eco_hrdata0_n``
``spare_19_inv_1``                      A      ``spare_19_lo``  ``eco_hrdata0_n``
``spare_19_inv_1``                      Y      open             ``eco_hrdata0``
``u_ahb.ahb_hrdata[0]$_DFFE_PN0P_``     D      ``_0594_``       ``eco_hrdata0``
======================================  =====  ===============  =================

``eco_hrdata0_n`` and ``eco_hrdata0`` are new nets. ``_0594_`` then drives
only ``spare_19_a21oi``. The change takes two spare cells, fewer than the five
to seven estimated in release 1.3 review row S5, because the
register-read condition exists on one net and need not be built again from
the bus signals.

==========================  =====================  =========================
Cell                        Location               To ``spare_19_a21oi``
==========================  =====================  =========================
``spare_19_inv_1``          (2014.56, 317.52)      2.4 um, abutting
Read-data register          (1938.72, 309.96)      81.0 um (73.8 um)
``_2195_`` (``_0594_``)     (1949.28, 317.52)      62.9 um (62.9 um)
``_2035_`` (``_0434_``)     (1943.04, 313.74)      72.9 um (69.2 um)
``_2166_`` (``_0565_``)     (1911.36, 309.96)      108.4 um (101.1 um)
==========================  =====================  =========================

The next sets, ``spare_18`` and the channel part ``spare_27``, are about
250 um from the register. Every ``hclk`` path of release 1.3's layout has over
4 ns of setup slack in func mode at the slow corner, which leaves ample room for
two gates and their wire. As built, the five nets of the new logic take about
400 um of new wire in all, and the slack at the worst path is unchanged.

Check against the RTL
~~~~~~~~~~~~~~~~~~~~~

The cases below were worked by hand through the RTL of ``lsc_ahb`` and the
gates above. "Old D" is ``_0594_``, "Decode" is ``_0434_`` AND ``_0565_``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 10 22

   * - Case
     - State
     - Decode
     - New D
     - RTL with ``ID`` 0x4C530003
   * - Word read of 0x0000 accepted
     - IDLE
     - 1
     - 1
     - ``BLOCK_ID[0]`` = 1
   * - Word read of 0x0004 to 0x001C accepted
     - IDLE
     - 0
     - old D
     - register bit 0
   * - Word write of 0x0000 accepted
     - IDLE
     - 0
     - old D (0)
     - 0
   * - Byte or halfword transfer at 0x0000
     - IDLE
     - 0
     - old D
     - held (ERROR response)
   * - 0x0000 on the bus with ``ahb_hsel`` or ``ahb_hready`` low, or ``ahb_htrans`` IDLE or BUSY
     - IDLE
     - 0
     - old D
     - held
   * - Table transfer at 0x4000 (``ahb_haddr[4:2]`` zero)
     - IDLE
     - 0
     - old D
     - held until the table data
   * - Unmapped read at 0x0020 to 0x3FFC, or from 0xA000 upwards
     - IDLE
     - 0
     - old D (0)
     - 0
   * - Table read completes while the bus shows a read of 0x0000
     - WAIT
     - 0
     - old D
     - table data bit 0
   * - Any bus
     - ERROR, ISSUE
     - 0
     - old D
     - held

The decode is high only in the first row, where old D is 0 and the RTL gives 1.
In every other row it is low and the register behaves as in release 1.3. A
table read that completes in state WAIT while the next transfer's address phase
shows 0x0000 returns the table's bit 0, because ``_0402_`` is low outside IDLE.

The mapping rests on these points:

- The state encoding is the RTL's (IDLE = 0 in ``u_ahb.state[1:0]``). The
  netlist decodes IDLE as the NOR of both state bits (``_0379_`` feeds
  ``_0380_``), which confirms it.
- The final netlists of release 1.3 carry the instance and net names given
  here. If a later run of release 1.3 renames them, the mapping is redone by
  the same rule: the D net of the read-data register for bit 0, the net that
  ANDs the register-read condition with ``ahb_haddr[4]`` low, and the NOR of
  ``ahb_haddr[3]`` and ``ahb_haddr[2]``.
- ``spare_19_a21oi`` and ``spare_19_inv_1`` are unused in release 1.3 and the
  metal change frees their tie pins.

What was built
--------------

The ECO applied the mapping above to release 1.3's routed layouts of both
levels (run record metal-eco-1; signed off in run signoff-11). No cell was added, removed, resized or moved, and the fill, the clock
tree, the ports, the pins and their order and the outline are release 1.3's.
Only the nets of the mapping were routed again:

===========  ====  ===================================================================
Level        Nets  Nets routed again
===========  ====  ===================================================================
``lsc_sw``   4     ``spare_41_lo``, ``_20786_``, ``_20789_``, ``_20791_``
``lsc_top``  7     ``_0434_``, ``_0565_``, ``_0594_``, ``eco_hrdata0_n``, ``eco_hrdata0``,
                   ``spare_19_hi``, ``spare_19_lo``
===========  ====  ===================================================================

``spare_41_lo`` is routed anew to its 27 pins (the tie cell and 26 loads), with
199 um of Metal2 and Metal3 wire against 76 um in release 1.3. The three old D
nets keep only their drivers and have lost their wires. In the top, the five
nets of the new logic take about 400 um of new wire in all, and the tie nets of
``spare_19`` lose the pins that the change frees.

Every changed net is routed on Metal2 and Metal3 with Via1 and Via2, and
enters its pins through Via1 onto the cells' own Metal1 shapes. Every other
net keeps its release 1.3 wires, and the nets section of each level's DEF
differs from release 1.3's only in the nets above. The masks that change are
Via1, Metal2, Via2 and Metal3 at both levels. Metal1, Via3, Metal4 and every
layer above them are unchanged, and the mask list in the hand-off gives the
layers and shape counts. The partition's LEF is release 1.3's byte for byte.

Both final netlists are proved equivalent to release 1.3.1's RTL. Release 1.3's
final netlists are not equivalent to it and differ at ``coef_err_event`` and
``ahb_hrdata[0]``. Setup and hold at the worst path of each level, in the
sign-off's checks at 8.695 ns, are release 1.3's to the picosecond (run
signoff-11):

===========  =================  ==========  =========
Level        Modes, corner      Setup (ns)  Hold (ns)
===========  =================  ==========  =========
``lsc_sw``   all, worst         +0.341      +0.076
``lsc_top``  all, worst         +0.450      +0.061
===========  =================  ==========  =========

Testing and sign-off
--------------------

The RTL of release 1.3.1 is release 1.1's with ``BLOCK_ID`` set to 0x4C530003
in ``lsc_ahb_regs`` and the next value of ``error_pending`` set to 0 in
``lsc_coef_in``. It is kept as a patch like release 1.1's, and a second patch
holds the changes of the bench. From release 1.3.1 the interface and the
specification give one ``coef_err_event`` per coefficient word. Release
1.3.1's bench tests the following:

- An ``ID`` read returns 0x4C530003 before ``ahb_hresetn`` rises and in the
  first cycle after it, next to and right after register writes, and after
  byte and halfword reads of ``ID``, which still end with ERROR. Writes to
  ``ID`` are still ignored.
- A table read at 0x4000 (``ahb_haddr[4:2]`` zero) of an entry whose bit 0 is
  0 completes while an ``ID`` read of 0x0000 waits in its address phase. The
  table read must return the entry and the ``ID`` read 0x4C530003.
- Every pair of errors that one coefficient word can carry, alone and on
  consecutive words. Each word must raise exactly one ``coef_err_event`` and
  set ``COEF_ERR``, so a clear right after that event leaves the bit clear.
  Two consecutive words with one error each must raise two events. The bench
  case that cuts a long line with a frame start now expects one event.

A wrapper of the partition counts the ``coef_err_event`` pulses themselves,
because ``STATUS`` joins the events that arrive while a toggle is in flight.
The bench must fail on release 1.3 and pass on release 1.3.1. These runs of
the simulator show that it does:

==============  ============================  =================
Test            Sources                       Result
==============  ============================  =================
``errors``      Release 1.3's RTL             Fails
``errors``      Release 1.3.1's RTL           Passes
``ahb``         Release 1.3's RTL             Fails
``ahb``         Release 1.3.1's RTL           Passes
``coef_pairs``  Release 1.3's RTL             Fails
``coef_pairs``  Release 1.3.1's RTL           Passes
``coef_pairs``  Release 1.3's final netlists  Fails
``id``          Release 1.3's RTL             Fails
``id``          Release 1.3.1's RTL           Passes
``id``          Release 1.3's final netlists  Fails
==============  ============================  =================

On release 1.3 a coefficient word with two errors gives two pulses where one
is expected, and ``ID`` reads 0x4C530002 where 0x4C530003 is expected.

The sign-off of release 1.3.1 runs the bench on the RTL and the final
netlists, timing of both levels in every mode at both corners on the changed
layouts, equivalence of both final netlists against release 1.3.1's RTL, and
every own check of both levels. The partition's LEF must stay as released,
since it blocks every layer that the partition uses.
