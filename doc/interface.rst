Prowler-LSC interface
=====================

This document gives every port and register of the scaler, and what you see at
them when requests meet on one address or resource. Number formats and the data
path behind the ports are in the specification (Prowler-LSC specification).
Signal names are those of the RTL. All ports are active high unless the name
ends in ``_n`` or is ``ahb_hresetn``.

Release 1.2, the 115 MHz grade, has the same ports, pins, register map and
port behavior as release 1.1, and ``ID`` reads 0x4C530002 in both. Only the
period of ``pclk`` (8.695 ns) and the timing views differ (Prowler-LSC
specification, section Release 1.2: the 115 MHz grade).

Release 1.3 has the ports, pins, register map and ``ID`` (0x4C530002) of
release 1.2, and adds only spare cells that drive nothing (Prowler-LSC
specification, section Release 1.3: spare cells for metal-only changes).

Release 1.3.1 has the ports, pins and register map of release 1.3. ``ID``
reads 0x4C530003, and a coefficient word raises one ``coef_err_event``
however many errors it carries (Prowler-LSC specification, section Release
1.3.1: metal-only change on release 1.3).

Release 1.4 has the ports, pins, register map and ``ID`` (0x4C530003) of
release 1.3.1, and every port behaves as in release 1.3.1 on every cycle,
except where the specification gives port rules from release 1.4
(Prowler-LSC specification, section Release 1.4: power recovery on the 115 MHz
grade).

Release 2.0, the 1,024-LED derivative, has the ports of release 1.4, with the
same names, widths, directions, clocks and edges, and the same behavior at
them. Output lines hold up to 1,024 LEDs, so ``DST_WIDTH`` is one bit wider,
and ``ID`` reads 0x4C534B01 (section Release 2.0 registers). The pins stand on
the same edges as release 1.4's, grouped by interface, at places that the
derivative's own layout fixes, so their order along an edge can differ from
release 1.4's. The integration notes give the derivative's pin table
(Prowler-LSC specification, section Release 2.0: the 1,024-LED derivative).

Clocks and resets
-----------------

=================  =====  ==============================================================
Port               Dir    Description
=================  =====  ==============================================================
``pclk``           in     Pixel clock, 103 MHz (9.708 ns), or 115 MHz (8.695 ns) in
                          release 1.2. Enters at the southwest corner.
``hclk``           in     AHB clock, 50 MHz, asynchronous to ``pclk``.
``prst_n``         in     Pixel-domain reset. Asserted asynchronously, released through a
                          synchronizer. Minimum low time 8 ``pclk`` and 4 ``hclk`` cycles.
``ahb_hresetn``    in     AHB reset, released synchronously to ``hclk`` by the system.
                          Minimum low time 4 ``hclk`` cycles.
=================  =====  ==============================================================

Video input (north edge, ``pclk``)
----------------------------------

=====================  ====  =====  ==================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==================================================
``vid_valid``          in    1      A pixel is offered.
``vid_ready``          out   1      The scaler takes the pixel in this cycle. Registered.
``vid_data``           in    30     R in 29:20, G in 19:10, B in 9:0, 10 bits each.
``vid_frame_start``    in    1      The pixel is the first of a frame (first of line 0).
``vid_line_end``       in    1      The pixel is the last of its line.
=====================  ====  =====  ==================================================

A pixel is transferred on a rising ``pclk`` edge where ``vid_valid`` and
``vid_ready`` are both high. The source must hold a pixel and its markers until
it is taken. ``vid_ready`` can fall without a pixel being offered.

Coefficient input (north edge, ``pclk``)
----------------------------------------

======================  ====  =====  ================================================
Port                    Dir   Width  Description
======================  ====  =====  ================================================
``coef_valid``          in    1      A coefficient word is offered.
``coef_ready``          out   1      The word is taken in this cycle. Registered.
``coef_data``           in    64     One word per LED (format in the specification).
``coef_frame_start``    in    1      The word is the first of a frame (LED 0 of line 0).
``coef_line_end``       in    1      The word is the last of its line.
======================  ====  =====  ================================================

Serializer output (east edge, ``pclk``)
---------------------------------------

========================  ====  =====  ==============================================
Port                      Dir   Width  Description
========================  ====  =====  ==============================================
``ser_valid``             out   1      ``ser_data`` holds a PWM count triple.
``ser_data``              out   48     R count in 47:32, G in 31:16, B in 15:0.
``ser_line_start``        out   1      With the first pixel of every line.
``ser_subframe_start``    out   1      With the first pixel of line 0 of a frame.
========================  ====  =====  ==============================================

All four are driven from registers. There is no back-pressure: the serializer
takes every pixel for which ``ser_valid`` is high. Markers are only high
together with ``ser_valid``.

AHB-Lite slave (south edge, ``hclk``)
-------------------------------------

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
``ahb_hsel``       in    1      Slave select.
``ahb_haddr``      in    16     Byte address.
``ahb_hwrite``     in    1      Write when high.
``ahb_htrans``     in    2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3.
``ahb_hsize``      in    3      Must be 2 (word).
``ahb_hburst``     in    3      Accepted and not used.
``ahb_hprot``      in    4      Accepted and not used.
``ahb_hwdata``     in    32     Write data (data phase).
``ahb_hready``     in    1      Previous transfer on the bus has ended.
``ahb_hreadyout``  out   1      Registered. Low to insert wait states.
``ahb_hrdata``     out   32     Registered read data.
``ahb_hresp``      out   1      Registered. OKAY 0, ERROR 1 (two-cycle response).
=================  ====  =====  ======================================================

A transfer is accepted in its address phase when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. BUSY and IDLE transfers get a zero-wait OKAY.
A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` not
zero, gets an ERROR response and has no effect. Register accesses take no wait
state. Table accesses insert wait states until the pixel side has carried them
out (see Tables below).

Power control (south edge, asynchronous)
----------------------------------------

=================  ====  ============================================================
Port               Dir   Description
=================  ====  ============================================================
``pwr_iso_en``     in    Clamps every output of the switched partition to 0 and stops
                         its clock. Synchronized to ``pclk`` (two flops) before use.
``pwr_sw_rst_n``   in    Reset of the switched partition. Minimum low time 4 ``pclk``
                         cycles.
``pwr_sw_idle``    out   High when the switched partition may be isolated. Registered.
=================  ====  ============================================================

``pwr_sw_idle`` is high when isolation is on, or when the input is disabled and
no output line is pending or in progress. The input is disabled when ``IN_EN``
is low, the video input is Disabled (no frame being received and no frame-start
pixel in its buffer) and the coefficient input needs no further line for the
frames already taken, so ``vid_ready`` and ``coef_ready`` are both held low.
The power controller must keep ``pwr_iso_en`` high for at least 4 ``pclk``
cycles before it asserts ``pwr_sw_rst_n`` or switches VDD_SW off, and must
release ``pwr_sw_rst_n`` at least 4 ``pclk`` cycles before it lowers
``pwr_iso_en``.

Scan (south edge)
-----------------

===============  ====  =====  ======================================================
Port             Dir   Width  Description
===============  ====  =====  ======================================================
``scan_en``      in    1      Shift when high. Also the test enable of every clock gate.
``scan_mode``    in    1      Test mode: reset synchronizers bypassed, partition clock on.
``scan_in``      in    20     Chain inputs. Bits 11:0 enter the partition (``pclk``),
                              bits 16:12 the top's ``pclk`` chains, 19:17 its ``hclk`` chains.
``scan_out``     out   20     Chain outputs, same order. Tied low until the chains are stitched.
===============  ====  =====  ======================================================

Each chain holds at most 400 flops of one level, one supply and one clock.

BIST port (south edge, ``pclk``)
--------------------------------

================  ====  =====  =======================================================
Port              Dir   Width  Description
================  ====  =====  =======================================================
``bist_en``       in    1      BIST access to the macro that ``bist_sel`` names.
``bist_sel``      in    4      Macro select (table below).
``bist_port_b``   in    1      Port B of the error macro (only for ``bist_sel`` = 5).
``bist_addr``     in    10     Word address. Bit 9 is ignored by the 512-word macros.
``bist_din``      in    64     Write data. The macro uses its low bits.
``bist_mask``     in    64     Bit write mask, 1 writes the bit.
``bist_men``      in    1      Memory enable.
``bist_wen``      in    1      Write enable.
``bist_ren``      in    1      Read enable.
``bist_dout``     out   64     Read data, zero above the macro's width.
================  ====  =====  =======================================================

============  ============================  =========================================
``bist_sel``  Macro                         Instance
============  ============================  =========================================
0, 1, 2       line buffers 0, 1, 2          ``u_sw.u_linebuf.u_ram0`` .. ``u_ram2``
3, 4          coefficient banks 0, 1        ``u_sw.u_coef_in.u_ram0``, ``u_ram1``
5             next-line error (2 ports)     ``u_sw.u_dither.u_ram``
6, 7, 8       degamma tables R, G, B        ``u_tables.u_dg0`` .. ``u_dg2``
9, 10, 11     PWM tables R, G, B            ``u_tables.u_pwm0`` .. ``u_pwm2``
12 to 15      none (``bist_dout`` reads 0)
============  ============================  =========================================

Every BIST input is registered at the port, with no reset. A read that the port
samples on edge *k* (``bist_en``, ``bist_men`` and ``bist_ren`` high) shows its
data on ``bist_dout`` after edge *k* + 5, and ``bist_dout`` holds it until the
next read's data arrives. While ``bist_en`` is high the selected macro
takes only BIST accesses: its pipeline and AHB accesses are lost, and its
pipeline reads return undefined data. When that macro is a table, an AHB
access to it still ends with OKAY after the usual wait. A write has no effect
and a read returns undefined data. The other macros work normally. BIST is
meant for a stopped pipeline (input disabled and ``pwr_sw_idle`` high). Start
it no earlier than four ``pclk`` cycles after ``prst_n`` and ``pwr_sw_rst_n``
have risen and ``pwr_iso_en`` has fallen, with ``VDD_SW`` on, because a read
of a partition macro before then, or while the partition is isolated, returns
undefined data on ``bist_dout``. ``bist_dout`` is cleared by ``prst_n`` and
reads 0 until the data of a read arrives.

Register map
------------

All registers are 32 bits at word addresses. Reserved bits read 0 and ignore
writes. Unmapped addresses inside 0x0000 to 0x3FFF read 0 and ignore writes
with an OKAY response.

=========  ===============  ======  ==========  ==============================================
Offset     Name             Access  Reset       Fields
=========  ===============  ======  ==========  ==============================================
0x0000     ``ID``           RO      0x4C530003   Block identifier of release 1.3.1. Releases
                                                  1.1 to 1.3 read 0x4C530002, and release 1.0
                                                  reads 0x4C530001.
0x0004     ``CTRL``         RW      0x0          0 ``IN_EN``, 1 ``OUT_EN``, 2 ``CAL_EN``, 3 ``DITHER_EN``.
0x0008     ``STATUS``       mixed   0x0          0 ``SRC_ERR`` (W1C), 1 ``COEF_ERR`` (W1C),
                                                  2 ``SW_IDLE`` (RO), 3 ``PCLK_READY`` (RO).
0x000C     ``SRC_SIZE``     RW      0x01000100   10:0 ``SRC_WIDTH`` (1 to 1024),
                                                  26:16 ``SRC_HEIGHT`` (1 to 2047).
0x0010     ``DST_SIZE``     RW      0x01000100   9:0 ``DST_WIDTH`` (1 to 512),
                                                  25:16 ``DST_HEIGHT`` (1 to 1023).
0x0014     ``H_STEP``       RW      0x1000       13:0 horizontal step, Q2.12, 0x0800 to 0x2000.
0x0018     ``V_STEP``       RW      0x1000       13:0 vertical step, Q2.12, 0x0800 to 0x2000.
0x001C     ``LINE_PERIOD``  RW      0x0210       11:0 blank-line period in ``pclk`` cycles.
=========  ===============  ======  ==========  ==============================================

A write of a width, height or step outside its range stores the nearest
value inside it (0 becomes 1, 1025 becomes 1024, 0x3000 becomes 0x2000).
``LINE_PERIOD`` values below ``DST_WIDTH`` + 2 act as ``DST_WIDTH`` + 2.
Writing 1 to a W1C bit clears it. A status event and a clearing write in
the same ``hclk`` cycle leave the bit set. ``SRC_ERR`` and ``COEF_ERR`` are
set by every burst of errors, however close its words are, within the
latency that the specification gives under Status events. A video word with
two errors raises one event. From release 1.3.1 a coefficient word also
raises one event however many errors it carries, and a clear after that event
has set ``COEF_ERR`` leaves the bit clear. Words with errors in consecutive
cycles raise one event each. In releases before 1.3.1 a coefficient word with
two errors raises two events one cycle apart, and ``COEF_ERR`` can then be set
again by that word after a clear that lands within the latency.

``SW_IDLE`` reads the value of ``pwr_sw_idle``, and ``PCLK_READY`` is high
when the pixel side is out of reset. Both pass a two-flop synchronizer, so they
are up to 3 ``hclk`` cycles late.

Release 2.0 registers
---------------------

Release 2.0 changes two registers. Every other register, field, access and
reset value is release 1.4's.

=========  ===============  ======  ==========  ==============================================
Offset     Name             Access  Reset       Fields
=========  ===============  ======  ==========  ==============================================
0x0000     ``ID``           RO      0x4C534B01   Block identifier of release 2.0.
0x0010     ``DST_SIZE``     RW      0x01000100   10:0 ``DST_WIDTH`` (1 to 1024),
                                                  25:16 ``DST_HEIGHT`` (1 to 1023).
=========  ===============  ======  ==========  ==============================================

A write of ``DST_WIDTH`` outside its range stores the nearest value inside
it, so 0 becomes 1 and 1025 to 2047 become 1024. ``LINE_PERIOD`` values below
``DST_WIDTH`` + 2 act as ``DST_WIDTH`` + 2, up to 1,026. A coefficient line is
``DST_WIDTH`` words, up to 1,024. A table access waits at most one output line
plus the crossing, which is 1,056 ``pclk`` cycles (9.2 us) at 1,024 LEDs and
8.695 ns, and far less for binned lines (Prowler-LSC specification, section
Release 2.0: the 1,024-LED derivative, Table access during video).

The BIST port keeps its widths and select codes. Every macro decodes all ten
bits of ``bist_addr``, the coefficient banks (``bist_sel`` 3 and 4) return 64
bits on ``bist_dout``, and the error macro (``bist_sel`` 5, both ports) 32
bits. At the partition's boundary ``cfg_dst_width`` is 11 bits wide.

Tables
------

=================  ============  ===========
Address range      Table         Entries
=================  ============  ===========
0x4000 to 0x4FFC   degamma R     1024 x 16
0x5000 to 0x5FFC   degamma G     1024 x 16
0x6000 to 0x6FFC   degamma B     1024 x 16
0x7000 to 0x7FFC   PWM R         1024 x 16
0x8000 to 0x8FFC   PWM G         1024 x 16
0x9000 to 0x9FFC   PWM B         1024 x 16
=================  ============  ===========

Entry *i* of a table is at its base + 4 *i*, in bits 15:0. Reads return 0 in
bits 31:16, and writes ignore them. Addresses from 0xA000 upwards read 0 and
ignore writes with OKAY. The tables are in VDD and keep their contents through
standby and every reset.

A table access crosses to ``pclk`` and waits for a cycle in which the pipeline
does not read that table. The pipeline leaves one such cycle at the start of
every output line, so an access waits at most one output line (528 ``pclk``
cycles) plus the crossing, about 2 ``hclk`` cycles each way. The transfer
holds ``ahb_hreadyout`` low until then. A table access ends with ERROR when
``PCLK_READY`` is low as it starts. When ``PCLK_READY`` falls while an access
waits, the access ends OKAY if the pixel side acknowledged it before the fall,
a read with its entry in bits 15:0, and with ERROR if the pixel side never
acknowledged it. One acknowledged on the first or second ``pclk`` edge after
the fall can end either way. So a read never ends OKAY with other data, and a
write that ends with ERROR has been carried out whole, or not at all.

Configuration and when it takes effect
--------------------------------------

A register write takes effect in the ``pclk`` domain as one coherent set: the
``hclk`` side passes all fields of ``CTRL``, ``SRC_SIZE``, ``DST_SIZE``,
``H_STEP``, ``V_STEP`` and ``LINE_PERIOD`` together through a handshake,
typically 4 ``hclk`` and 3 ``pclk`` cycles after the write. The pixel side then
uses each field as follows.

==============================================  ======================================================
Field                                           Takes effect
==============================================  ======================================================
``IN_EN`` set                                   At once. An input in Disabled takes and drops words
                                                until a frame start. A coefficient input that held
                                                within a frame continues there.
``IN_EN`` cleared                               Video: at the end of the frame being received, or at
                                                once between frames unless a frame-start pixel has
                                                been taken, whose frame is then received whole.
                                                Coefficients: once no line that a taken ``CAL_EN``
                                                frame needs is outstanding.
``SRC_WIDTH``, ``SRC_HEIGHT``                   At the next ``vid_frame_start``.
``H_STEP``, ``V_STEP``, ``DST_WIDTH``,          Captured with the input fields at ``vid_frame_start``,
``DST_HEIGHT``, ``CAL_EN``, ``DITHER_EN``       and used from that frame's first output line.
``OUT_EN``, ``LINE_PERIOD``                     At the next output line boundary.
``DST_WIDTH``, ``DST_HEIGHT`` (coefficients)    At the next ``coef_frame_start``.
==============================================  ======================================================

So every frame is processed with the set held before the edge that takes its
``vid_frame_start`` pixel, whatever software writes while the previous frame
is still being output.

Where requests meet
-------------------

======================================================================  ===========================================================
Case                                                                    Outcome
======================================================================  ===========================================================
AHB table access and pipeline read, same table                          The pipeline wins. The access waits for a free cycle.
AHB table write and the same entry's pipeline read in the same line     The pipeline reads the old or the new entry, by the cycle
                                                                        in which the write is carried out. Write tables between
                                                                        frames for a clean change.
Table access and ``prst_n``                                             A write is carried out whole or not at all, and no other
                                                                        entry changes. The transfer ends OKAY, a read with its
                                                                        entry, or with ERROR, as section Tables gives.
Table write and ``pwr_sw_rst_n`` or ``pwr_iso_en``                      Carried out whole. A partition reset or isolation never
                                                                        reaches a table pin within a cycle.
Table transfer and ``ahb_hresetn``                                      A request already passed to ``pclk`` is carried out whole.
                                                                        The first transfer after the reset is accepted and held
                                                                        with wait states until that request is finished.
Register write and ``vid_frame_start``                                  The frame uses the set held before the edge that takes its
                                                                        frame-start pixel, so a set that arrives on that edge
                                                                        applies from the next frame. Never a mixture.
``IN_EN`` cleared and ``vid_frame_start``                               A frame whose frame-start pixel has been taken, also on the
                                                                        edge on which the set arrives, is received whole before the
                                                                        input is disabled.
``IN_EN`` cleared and coefficient lines still needed                    The port takes the lines that taken ``CAL_EN`` frames still
                                                                        need, at full rate, one word at a time at a frame marker
                                                                        (specification, Coefficient input), and then holds
                                                                        ``coef_ready`` low. It keeps its place in the coefficient
                                                                        frame, so setting ``IN_EN`` again continues there.
Two writes within one handshake                                         Writes made while a set is crossing are sent together as
                                                                        the next set, and the later value of a field wins. A write
                                                                        made while none is crossing is sent alone, so write fields
                                                                        that must apply together between frames or with ``IN_EN``
                                                                        low.
Coefficient bank swap and a late stream                                 An output line with ``CAL_EN`` waits until its bank is
                                                                        complete. ``vid_ready`` falls when the line buffers fill.
Short source line (``vid_line_end`` early)                              The rest of the line is filled with its last pixel and
                                                                        ``SRC_ERR`` is set.
Long source line (no ``vid_line_end`` by ``SRC_WIDTH``)                 The line ends at ``SRC_WIDTH`` pixels. Words up to the one
                                                                        with ``vid_line_end`` are dropped. ``SRC_ERR`` is set.
``vid_frame_start`` inside a frame                                      The marker is ignored and ``SRC_ERR`` is set.
Short coefficient line                                                  The rest of the line is filled with zero words (those LEDs
                                                                        are black) and ``COEF_ERR`` is set.
Long coefficient line                                                   The line ends at ``DST_WIDTH`` words. Words up to the one
                                                                        with ``coef_line_end`` are dropped. ``COEF_ERR`` is set.
``coef_frame_start`` on a line other than line 0, or missing on line 0  ``COEF_ERR`` is set. The coefficient line count restarts at
                                                                        the marker. Lines are still paired with output lines in order.
``coef_frame_start`` after a line's first word                          The marker is ignored and ``COEF_ERR`` is set. The count
                                                                        restarts only at a marker on a line's first word. A marker
                                                                        on a word dropped after a long line is ignored and sets
                                                                        nothing.
BIST and functional use of one macro                                    BIST wins. The functional access is lost.
``OUT_EN`` or standby change within a line                              A live line completes, up to the next pipeline line or a
                                                                        gap of one blank-line period, and blank lines follow
                                                                        (Prowler-LSC specification, section Output stage and
                                                                        timing). A blank line stops at the first pixel of a live
                                                                        frame.
``pwr_sw_rst_n`` in mid-line                                            The output line in progress ends early at ``ser_*``. The next
                                                                        line starts with ``ser_line_start``.
``prst_n`` and a video or coefficient word                              ``vid_ready`` and ``coef_ready`` fall at once with ``prst_n``,
                                                                        so no word is taken after it falls.
======================================================================  ===========================================================

Boundary of the switched partition
----------------------------------

``lsc_sw`` is hardened and sits in VDD_SW. Every one of its outputs passes a
clamp (a kit AND gate) in the top before it is used. The top drives its inputs.
You need these ports only to integrate or test the partition. All are ``pclk``
domain. The ``cfg_*`` inputs change together, on one edge, when a new
configuration set arrives.

=====================================  ====  =====  =====================================================
Port                                   Dir   Width  Description
=====================================  ====  =====  =====================================================
``pclk``                               in    1      Partition clock, gated in the top.
``sw_rst_n``                           in    1      Partition reset, asserted and released on ``pclk`` edges.
``vid_*``, ``coef_*``                  both         As at the top. ``vid_ready``, ``coef_ready`` are outputs.
``cfg_in_en``                          in    1      ``IN_EN``.
``cfg_cal_en``, ``cfg_dither_en``      in    1      ``CAL_EN``, ``DITHER_EN``.
``cfg_src_width``                      in    11     ``SRC_WIDTH``.
``cfg_src_height``                     in    11     ``SRC_HEIGHT``.
``cfg_dst_width``                      in    10     ``DST_WIDTH``.
``cfg_dst_height``                     in    10     ``DST_HEIGHT``.
``cfg_h_step``, ``cfg_v_step``         in    14     ``H_STEP``, ``V_STEP``.
``frame_index``                        in    2      Frame index for the dither, from ``lsc_timing``.
``dg_valid``                           out   1      Degamma lookup of one pixel.
``dg_addr_r``, ``_g``, ``_b``          out   10     Degamma table addresses (resampled colors).
``dg_rdata_r``, ``_g``, ``_b``         in    16     Degamma data, valid for the lookup launched 4 edges
                                                    before the edge that registers it in the partition.
``pwm_valid``                          out   1      Dithered pixel for the PWM lookup.
``pwm_addr_r``, ``_g``, ``_b``         out   10     PWM table addresses (dithered colors).
``pwm_line_start``                     out   1      With the first pixel of each output line.
``pwm_frame_start``                    out   1      With the first pixel of line 0 of each frame.
``src_err_event``, ``coef_err_event``  out   1      One-cycle pulse for each word with an error.
                                                    Before release 1.3.1, ``coef_err_event``
                                                    pulses once for each error.
``sw_idle``                            out   1      Partition idle (see ``pwr_sw_idle``).
``bist_*`` inputs                      in           The top's registered BIST port.
``bist_dout``                          out   64     Read data of the partition's macros.
``scan_en``, ``scan_mode``             in    1      As at the top.
``scan_in``, ``scan_out``              both  12     Chains 0 to 11.
=====================================  ====  =====  =====================================================
