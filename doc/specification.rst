Prowler-LSC specification
=========================

Prowler-LSC is the pixel-binning scaler of a microLED wall receiving card. It
takes 30-bit RGB video and a per-LED coefficient stream, resamples each source
line onto the LED lattice, linearizes each color through a degamma table,
applies a per-LED 3x3 color matrix, dithers the result to 10 bits and maps it
through a pulse-width table to the 16-bit PWM counts that the driver serializer
sends to the LEDs. It runs at 103 MHz on ``pclk`` (115 MHz in release 1.2,
see Release 1.2: the 115 MHz grade) and is configured over a 32-bit AHB-Lite
port on ``hclk``. Ports and registers are listed in the
Prowler-LSC interface document. This document says what the block computes and
when.

Levels and supplies
-------------------

===========  =====================================================================  ===========
Level        Contents                                                               Supply
===========  =====================================================================  ===========
``lsc_sw``   Video input, line buffers, resampler, coefficient input, calibration,  VDD_SW
             dither, BIST fan-out. Hardened partition in the northwest.
``lsc_top``  AHB slave and registers, crossings, timing generator, tables, output   VDD
             stage, clamps, reset synchronizers, BIST port, instance ``u_sw``.
===========  =====================================================================  ===========

VDD_SW is switched off by the board in standby. Everything that must survive
standby (registers, tables, timing, output) is in VDD.

Data path
---------

Each output line of ``DST_WIDTH`` LEDs goes through these stages in order.

========================  ===========  ====================================================
Stage                     Unit         Result per pixel
========================  ===========  ====================================================
Source line storage       linebuf      30-bit source pixels of the two rows needed
Vertical filter           resample     Three 14-bit colors (sixteenths of a code)
Horizontal filter         resample     Three 10-bit codes, rounded and saturated
Degamma lookup            tables       Three 16-bit linear values
Color matrix              calib        Three 16-bit linear values
Dither                    dither       Three 10-bit codes
PWM lookup                tables       Three 16-bit PWM counts
Output register           output       ``ser_data``
========================  ===========  ====================================================

Throughput is one output pixel per cycle. When the horizontal step is above
1.0, the resampler reads one source pixel per cycle and so gives one output
pixel every ``H_STEP`` / 4096 cycles on average.

Number formats
--------------

=========================  ==========================================================
Quantity                   Format
=========================  ==========================================================
Source color               Unsigned 10 bits, 0 to 1023.
Step (``H_STEP``,          Unsigned Q2.12. 4096 is 1.0. Range 0x0800 (0.5, 2x upscale)
``V_STEP``)                to 0x2000 (2.0, 2x2 binning).
Position                   Signed Q12.12 (24 bits).
Phase                      Bits 11:8 of the position, 0 to 15 (sixteenths).
Vertical weights           Unsigned, in sixteenths, 16 - phase and phase.
Horizontal weights         Signed, in 1/256, four taps or two.
Degamma and matrix output  Unsigned 16 bits, linear.
Coefficient word           64 bits per LED, see Color matrix.
Dither error               Unsigned 6 bits per color, 0 to 63.
Stored next-line error     Unsigned 10 bits per color, 0 to 567.
PWM count                  Unsigned 16 bits.
=========================  ==========================================================

A right shift is arithmetic (floor). ``clamp(v, a, b)`` is ``min(max(v, a), b)``.

Video input
-----------

A frame is ``SRC_HEIGHT`` lines of ``SRC_WIDTH`` pixels. The first pixel of a
frame carries ``vid_frame_start`` and the last pixel of every line carries
``vid_line_end``. The input copies ``SRC_WIDTH`` and ``SRC_HEIGHT``, and all
other frame fields (see Configuration), at the pixel that carries
``vid_frame_start``.

The input has three states.

==============  ==============================================================
State           Behavior
==============  ==============================================================
Disabled        ``vid_ready`` low. Entered at reset, and when ``IN_EN`` is low
                while waiting for a frame or at the end of a frame, provided
                no frame-start pixel is in the input's buffer or being taken
                on that edge.
Waiting         Pixels are taken and dropped until one carries
                ``vid_frame_start``. Entered when ``IN_EN`` is high in
                Disabled, and after the last line of a frame. ``vid_ready`` is
                high, except while ``IN_EN`` is low, while the previous
                frame's snapshot has not been taken or while the next row's
                buffer is not free, since the registered ready cannot look at
                the offered pixel first.
Receiving       Pixels are written to the line buffers. ``vid_ready`` falls
                while no buffer is free, and on a frame-start pixel until the
                previous frame's first output line has started.
==============  ==============================================================

Line-length errors are handled so that every stored line has exactly
``SRC_WIDTH`` pixels.

* A line that ends (``vid_line_end``) before ``SRC_WIDTH`` pixels is padded
  with copies of its last pixel, one per cycle, with ``vid_ready`` low. The
  word after it can still be taken into the input's buffer before the padding
  starts, and it is stored after the padding.
* A line that reaches ``SRC_WIDTH`` pixels without ``vid_line_end`` ends
  there. Later pixels are dropped up to and including the next one with
  ``vid_line_end``. This holds on a frame's last line too, so a frame start
  among the dropped words is dropped with ``SRC_ERR``, and the input leaves
  Receiving only after the word with ``vid_line_end``.
* ``vid_frame_start`` on a pixel other than the first of a frame is ignored.

A word that is taken raises ``src_err_event`` once if it carries any of these
errors, so a stray frame start on the word that ends a short line, or on the
word at which a long line is cut, counts once. In drop mode a stray frame start
on a dropped word raises the event too. The event sets ``STATUS.SRC_ERR`` (see
Status events).

A frame whose ``vid_frame_start`` pixel has been taken is received whole,
whatever ``IN_EN`` does after. When ``IN_EN`` is low at the end of a frame, or
while the input waits, the input stays in Waiting as long as a frame-start
pixel is in its two-word buffer or is taken on that edge, with ``vid_ready``
low. It takes that pixel from the buffer once the previous frame's snapshot has
been taken and the row's buffer is free, and then receives the frame at full
rate. Every row ends at the word with ``vid_line_end``, whether it is short,
long or exact, so the input counts the line ends that the frame still owes and
keeps ``vid_ready`` high while more are owed than its buffer holds. It takes no
pixel after the frame's last. After
``SRC_HEIGHT`` lines the input goes to Waiting if ``IN_EN`` is high or a
further frame-start pixel has been taken, and to Disabled otherwise.

Line buffers
------------

Three 1024 x 32 macros hold source rows in turn: row *n* of the stream goes to
buffer *n* mod 3, counted from the partition's reset. Bits 29:0 hold the pixel
as received and bits 31:30 are zero. A row is read only once complete. A buffer
is written again only when no output line that is pending or in progress needs
the row that it holds. Rows that no output line of their frame needs are
written and never read.

Resampler
---------

Output line *k* of a frame (0 to ``DST_HEIGHT`` - 1) and output pixel *x*
(0 to ``DST_WIDTH`` - 1) take their source positions from

.. code-block:: text

   vpos = (V_STEP >> 1) - 2048 + k * V_STEP        (Q12.12, signed)
   hpos = (H_STEP >> 1) - 2048 + x * H_STEP
   j0 = vpos >> 12      vph = (vpos >> 8) & 15
   i0 = hpos >> 12      hph = (hpos >> 8) & 15

so that pixel centers line up (at 2.0, output pixel *x* sits between source
pixels 2 *x* and 2 *x* + 1). Rows and columns outside the frame repeat its
edge: ``row(j) = clamp(j, 0, SRC_HEIGHT - 1)`` and
``col(i) = clamp(i, 0, SRC_WIDTH - 1)``.

The vertical filter gives, for each color and column *c*,

.. code-block:: text

   V(c) = (16 - vph) * P[row(j0)][c] + vph * P[row(j0 + 1)][c]

Row ``row(j0 + 1)`` is needed only when ``vph`` is not zero. At ratio 1 each
output line therefore needs exactly one source row, which keeps frames back to
back at full rate.

The horizontal filter has ``H_TAPS`` taps (parameter of ``lsc_resample``, 2 or 4).

.. code-block:: text

   H_TAPS = 2:  taps i0, i0+1           weights 256 - 16*hph, 16*hph
   H_TAPS = 4:  taps i0-1, i0, i0+1, i0+2   weights W4[hph][0..3]
                except when H_STEP = 0x2000: weights 0, 256 - 16*hph, 16*hph, 0

   acc = sum over taps of weight * V(col(tap))
   out = clamp((acc + 2048) >> 12, 0, 1023)

``W4`` holds cubic Lagrange weights at ``t = hph / 16`` for the taps at -1, 0,
1 and 2, each rounded to the nearest 1/256 (half away from zero), with the
weight of tap 0 then set so that the four sum to 256. The generator of the
table in the RTL and in the reference model is ``model/gen_weights.py``. At
``H_STEP`` = 0x2000 the phase is always 8 and the weights are 1/2 and 1/2, so
2x2 binning gives exactly ``(a + b + c + d + 2) >> 2`` with either tap count.
Negative weights can push ``acc`` below 0 or above 1023 x 4096, and the
saturation keeps such pixels at 0 or 1023 (no wrap into the degamma address).

The resampler starts an output line when its rows are complete (and, with
``CAL_EN``, its coefficient bank, see below). Between the last pixel of one line
and the first pixel of the next it leaves at least one cycle with no pixel.
That gap passes through the pipeline unchanged and gives each table one free
cycle per output line for an AHB access.

Tables
------

Six 1024 x 16 macros in VDD hold the degamma tables (R, G, B) and the PWM
tables (R, G, B). The degamma address is the resampled code of its color; the
PWM address is the dithered code. Software loads them over AHB. The tables
have no reset and keep their contents in standby.

A lookup takes exactly 4 ``pclk`` edges from the partition's address register
to the partition's data register:

=====  ================================================================
Edge   Action
=====  ================================================================
0      The partition registers ``dg_valid`` and ``dg_addr_*``.
1      The top's address register takes them (through the clamp).
2      The macro reads.
3      The top's data register takes the macro output.
4      The partition registers ``dg_rdata_*``.
=====  ================================================================

The PWM lookup has the same edges 0 to 3, and edge 4 is the ``ser_*``
register. Only the top's address register drives a table's pins. Its data
input is chosen each cycle: the pipeline's lookup when ``dg_valid`` (or
``pwm_valid``) is high, else a waiting AHB access. The logic that feeds these
registers is reset synchronously, from ``prst_n`` synchronized on both edges.
The isolation synchronizer, the partition's reset and the partition's clock
gate take the same copy, so the isolation enable and the partition's reset
change only on ``pclk`` edges, and no reset or isolation change can alter a
table pin within a cycle.

The register that returns an AHB read's entry has no reset and is loaded only
by a read. It holds the entry from the access's acknowledge until the next
read, through ``prst_n`` too.

Coefficient input
-----------------

A coefficient line is ``DST_WIDTH`` words, one per LED in order. The first word
of a frame's line 0 carries ``coef_frame_start`` and the last word of each line
carries ``coef_line_end``. The port copies ``DST_WIDTH`` and ``DST_HEIGHT`` at
each ``coef_frame_start``.

Two 512 x 64 banks alternate. The port writes line *n* into bank *n* mod 2,
counted from the partition's reset, while the color matrix reads the other.
A bank is free again once the output line that used it has passed the color
matrix. With ``CAL_EN``, output line *k* of a frame takes the next complete
bank in order and does not start before that bank is complete. Without
``CAL_EN`` no bank is used and the coefficient port is not waited for.

The port has the same Disabled, Waiting and Receiving states as the video
input. It leaves Disabled only for Waiting, so after a reset or an enable it
drops words up to the next ``coef_frame_start``. With ``IN_EN`` high it takes a
word whenever the word has a place, so it can run ahead of the video by the two
banks and the two words of its buffer.

With ``IN_EN`` low the port takes only words of coefficient lines that the
frames already received still need. Every frame that the video input starts to
receive with ``CAL_EN`` in its snapshot needs ``DST_HEIGHT`` coefficient lines
(the snapshot's value). Each line that the port completes counts against that
need in arrival order, lines taken ahead and short lines completed with zero
words included. While a needed line is outstanding the port takes a word in
every cycle, as long as the words in its buffer and the word taken on that edge
leave a needed line short of its end. A line ends at its last position, or
earlier at a word with ``coef_line_end``. While a frame marker is in its buffer
or is taken, and in Waiting, the port takes one word at a time, at most one
every second cycle, and in Waiting it drops words up to ``coef_frame_start`` as
usual. ``coef_ready`` is low in the cycle after the last word of the last
needed line, and stays low until another such frame is started or ``IN_EN`` is
set. Because ``coef_ready`` is registered, a set that arrives on edge *n*
governs it from edge *n* + 1, and a word taken on edge *n* + 1 still follows
the previous set. The set must therefore arrive at least one edge before the
last needed word is taken, or the word behind it is taken too.

While the port holds, it keeps its place in the coefficient frame. Complete
lines stay in their banks, and words already in its buffer are still written to
the banks. If you set ``IN_EN`` again without standby, the port continues with
the next word, so coefficient lines still pair with output lines in order. If
it holds between coefficient frames, after line ``DST_HEIGHT`` - 1, it enters
Disabled. When you then set ``IN_EN``, it drops words up to the next
``coef_frame_start``, so the next frame starts with its first word, whether
that word waited in the port's buffer or with the controller. A ``CAL_EN``
frame that the video input starts while the port is Disabled sends the port
back to Waiting for the lines of that frame. A standby in between resets the
port, so the controller must send the coefficient frame again from its first
word.

Length errors are handled like those of video, except that a short line is
completed with zero words (those LEDs show black). Here too the word that
follows a short line can be taken before the zero fill starts, and it is stored
after the fill. A coefficient line count runs from 0 at each
``coef_frame_start`` to ``DST_HEIGHT`` - 1. ``coef_frame_start`` on a line
whose count is not 0, or its absence on a line whose count is 0, raises
``coef_err_event``, and the count restarts at the marker.
``coef_frame_start`` on a word other than a line's first is ignored and raises
``coef_err_event``, and the count restarts only at a marker on a line's first
word. A marker on a word that is dropped after a long line is ignored and
raises no event. Banks are still paired with output lines in arrival order.

From release 1.3.1 the coefficient input raises ``coef_err_event`` once for
each word that has an error, as the video input does. A word carries at most
two errors (a frame start on the word at which a long line is cut, for
example) and raises exactly one event. Words with errors in consecutive
cycles still raise one event each. Releases before 1.3.1 raise
``coef_err_event`` once for each error, so a word with two errors raises two
events one cycle apart. ``COEF_ERR`` then shows both as one until software
clears it, and a clear that lands before the second event reaches ``STATUS``
(see Status events) sees the bit set again.

Color matrix
------------

The coefficient word of an LED holds

==========  =========  ==============================================
Bits        Field      Format
==========  =========  ==============================================
10:0        ``gR``     unsigned, 2^-11 (0 to 2047/2048)
21:11       ``gG``     unsigned, 2^-11
32:22       ``gB``     unsigned, 2^-11
37:33       ``RG``     signed two's complement, 2^-7 (-16/128 to 15/128)
42:38       ``RB``     signed, 2^-7
47:43       ``GR``     signed, 2^-7
52:48       ``GB``     signed, 2^-7
57:53       ``BR``     signed, 2^-7
62:58       ``BG``     signed, 2^-7
63          reserved   ignored
==========  =========  ==============================================

With ``CAL_EN`` high, for degamma outputs R, G and B (16 bits each):

.. code-block:: text

   R' = clamp((gR*R + 16*(RG*G + RB*B) + 1024) >> 11, 0, 65535)
   G' = clamp((gG*G + 16*(GR*R + GB*B) + 1024) >> 11, 0, 65535)
   B' = clamp((gB*B + 16*(BR*R + BG*G) + 1024) >> 11, 0, 65535)

With ``CAL_EN`` low, R' = R, G' = G and B' = B.

Dither
------

The dither reduces each 16-bit color C of output line *y* (0 at the frame's
first line) to a 10-bit code q, carrying the error along the line and to the
next line with Floyd-Steinberg weights, plus a temporal offset that depends on
the frame index *f* (``frame_index``, sampled at the frame's first pixel).

.. code-block:: text

   toff  = {-24, 8, -8, 24}[f]
   above = 0 if y = 0, else S[x] stored by line y-1
   left  = 0 if x = 0, else (7 * e[x-1]) >> 4
   v     = C + (above >> 4) + left + toff
   q, e  = 0, 0                 if v < 0
           1023, 63             if v > 65535
           v >> 6, v & 63       otherwise
   S[x]  = 3*e[x+1] + 5*e[x] + e[x-1]   (e[-1] = e[DST_WIDTH] = 0)

``S`` is kept for all three colors (10 bits each) in the 512 x 32 two-port
macro, bits 9:0 R, 19:10 G, 29:20 B. The first line of a frame reads no stored
value, so the macro's contents after power-up are never used. The along-line
error (``left``) of one pixel feeds the next pixel in the following cycle.

With ``DITHER_EN`` low, q = C >> 6 and nothing is stored or offset.

Output stage and timing
-----------------------

The output stage is live when ``OUT_EN`` is high and isolation is off, and
blank otherwise. It goes blank only once a live line is complete, and live only
at a frame start.

* Live: every pipeline pixel is sent, with ``ser_line_start`` from
  ``pwm_line_start`` and ``ser_subframe_start`` from ``pwm_frame_start``.
  Nothing is sent while the pipeline has no line.
* Blank: a blank line starts ``LINE_PERIOD`` cycles after the last line start
  sent, live or blank. It is ``DST_WIDTH`` pixels of zero counts in
  consecutive cycles, with ``ser_line_start`` on the first. Blank lines are
  counted from 0 on entering blank, modulo ``DST_HEIGHT``, and line 0 carries
  ``ser_subframe_start``. At each blank line start the count advances by one,
  or to 0 if that reaches or passes the ``DST_HEIGHT`` taken at that start.
  Pipeline pixels are dropped.

The blank-line period P is the larger of ``LINE_PERIOD`` and ``DST_WIDTH`` + 2,
and the blank line's width and count are taken at each blank line start.

Live to blank happens once the output is required to blank and the live line in
progress is complete. The line is complete when the next pipeline line starts,
or when no pipeline pixel has come for P cycles. Pipeline lines that start
after the switch are dropped, the next one included. Neither the blank timer
nor a pixel count ends a live line, so a binned line, which can take twice
``DST_WIDTH`` cycles, is sent whole, and a gap of P cycles in its pixels ends
it there.

Count ``ser_*`` cycles by the ``pclk`` edge that loads them. Let L be the edge
that loads the live line's ``ser_line_start``, S the edge that loads its last
pixel, and B the edge on which the set with ``OUT_EN`` low arrives or
isolation turns on. The first blank line's ``ser_line_start`` is loaded on the
latest of these edges:

* L + P, with P taken at the live line's start,
* S + P, with P taken at its last pixel, or, when the next pipeline line
  starts first, the edge that would have loaded that line's first pixel,
* B + 2.

Blank to live happens at a pipeline pixel that carries ``pwm_frame_start``
while the output is required to be live. The edge that loads its
``ser_line_start`` and ``ser_subframe_start`` (F) is the fourth after the edge
on which the partition registers the pixel's ``pwm_frame_start``. A blank line
in progress stops there, and its last zero pixel is loaded on F - 1.

The output is blank after ``prst_n``, and its first blank line starts on the
530th ``pclk`` edge after ``prst_n`` rises (two edges in the reset
synchronizer, then the reset value of ``LINE_PERIOD``), whatever
``LINE_PERIOD`` holds.

``lsc_timing`` keeps the blank-line counters and the frame index. The frame
index counts the ``pwm_frame_start`` markers that reach the top, modulo 4, from
0 at ``prst_n``. The dither of a frame therefore uses the number of frames
dithered before it since ``prst_n``, modulo 4. Standby and the partition's
reset do not clear it.

Configuration
-------------

Software writes the registers in ``hclk``. The whole set (``CTRL``,
``SRC_SIZE``, ``DST_SIZE``, ``H_STEP``, ``V_STEP``, ``LINE_PERIOD``) crosses
to ``pclk`` together, through a four-phase handshake whose ``hclk`` side holds
a copy of the set that has no reset and is only loaded between handshakes. The
``pclk`` side keeps the last set received (the staging set, in VDD). A new set
is sent after every register write, after ``ahb_hresetn``, and when
``PCLK_READY`` rises after ``prst_n``. ``prst_n`` loads the registers' reset
values into the staging set, and they stay there until the next set arrives.
That is the set sent when ``PCLK_READY`` rises, unless a set that is still
crossing at the release, or is sent for a write before then, arrives first.

The pixel side uses the staging set at three points.

==============================  ==============================================
Point                           Fields
==============================  ==============================================
Continuously                    ``IN_EN`` (see Video input and Coefficient
                                input), ``OUT_EN``,
                                ``LINE_PERIOD`` and the blank-line sizes
                                (at line starts)
``vid_frame_start``             All fields into the frame's snapshot. The
                                input uses ``SRC_WIDTH`` and ``SRC_HEIGHT`` at
                                once.
The frame's first output line   The resampler, matrix and dither take
                                ``H_STEP``, ``V_STEP``, ``DST_WIDTH``,
                                ``DST_HEIGHT``, ``SRC_*``, ``CAL_EN`` and
                                ``DITHER_EN`` from the frame's snapshot.
==============================  ==============================================

The last output lines of frame *f* are made after ``vid_frame_start`` of frame
*f* + 1 (at ratio 1, up to two lines later). Because the frame's snapshot is
taken whole at its own ``vid_frame_start`` and used only from its own first
output line, each frame is processed with one set.

A frame-start pixel can be taken while the previous frame's snapshot has not
yet been taken by its first output line. It then waits in the video input's
buffer, with ``vid_ready`` low, until that snapshot is taken. A frame's
snapshot is the staging set held in the cycle before the ``pclk`` edge at
which its frame-start pixel is taken at the port (``vid_valid`` and
``vid_ready`` high). A set that arrives on that edge is used from the next
frame. The frame is received whole even if its own set, or the set that
arrives on that edge, clears ``IN_EN``.

Status events
-------------

Each partition error event reaches its sticky ``STATUS`` bit through a
handshake between ``pclk`` and ``hclk``, one for each stream. In ``pclk`` an
event sets a pending flag. The flag is sent as a toggle when the previous
toggle has come back: ``hclk`` takes the toggle through a two-flop
synchronizer, sets the ``STATUS`` bit on each change, and returns its
synchronized copy through a two-flop ``pclk`` synchronizer. Events that arrive
while a toggle is in flight merge into the pending flag. Nothing that
``STATUS`` can show is lost by that, because the bits are sticky, so every
burst of events sets the bit, however close its events are.

==========================================  =====================================================
Case                                        Latency from the event's ``pclk`` edge to ``STATUS``
==========================================  =====================================================
No toggle in flight                         5 ``hclk`` cycles at most
A toggle in flight, the bit cleared by       3 ``pclk`` + 8 ``hclk`` cycles at most (about 190 ns)
software before it lands
==========================================  =====================================================

A word's event edge is the first ``pclk`` edge after the edge on which its port
takes it, or later if the word waits in the input's buffer, for example for a
free line buffer or bank.

The second row counts the rest of the round trip of the toggle in flight
(3 ``hclk`` cycles to the ``hclk`` synchronizer, 3 ``pclk`` cycles back, 1
``pclk`` cycle to send) and then 5 ``hclk`` cycles for the new toggle. A read
of ``STATUS`` one ``hclk`` cycle before the bit is stored already shows it.

The toggles and the ``pclk`` synchronizer of the returned copy are reset only
by a ``pclk`` copy of the AHB reset. An ``hclk`` flag falls with
``ahb_hresetn`` at once and rises on the first ``hclk`` edge after it, and a
``pclk`` reset synchronizer carries it, asserted asynchronously and released
after two ``pclk`` edges. The flag is a register, so the release crosses to
``pclk`` like every other crossing, bounded by one ``pclk`` period, while the
port itself keeps its AHB input budget. ``prst_n`` clears only the pending
flags. So the value that ``hclk`` watches moves only on an event or with the
``hclk`` side's own reset, and a reset of either side alone never sets a
``STATUS`` bit and never stops the handshake. The status path needs no clock
for the AHB reset to act, while the minimum length in the Resets table still
holds for the other crossings. With ``scan_mode`` high,
``prst_n`` resets the toggles, as every other ``pclk`` flop.

===========================  ==================================================================
Reset alone                  Effect on the status path
===========================  ==================================================================
``prst_n``                   Pending events are dropped. A toggle in flight completes, and the
                             first event after the pixel reset is delivered.
``ahb_hresetn``              ``STATUS`` and the handshake are cleared at once, with or without
                             clocks. Events are dropped until the ``pclk`` copy is released,
                             on the third ``pclk`` edge at most after the first ``hclk`` edge
                             that follows the rise (50 ns with both clocks running). The
                             first event after that is delivered.
``pwr_sw_rst_n``, standby    No effect. The handshake is in VDD on the free-running ``pclk``,
                             so an event pending when ``pwr_iso_en`` rises is still delivered.
===========================  ==================================================================

Release 1.0 toggled on every event and had no return path. Two events one
``pclk`` cycle apart made a toggle pulse of 9.708 ns, which ``hclk`` misses in
about half of its phases, so ``STATUS`` could stay clear after two errors.
Release 1.0 reads ``ID`` as 0x4C530001, releases 1.1 to 1.3 as 0x4C530002,
and release 1.3.1 as 0x4C530003.

Resets
------

==================  =====================================  ===========================================
Reset               Clears                                 Minimum length
==================  =====================================  ===========================================
``prst_n``          Every ``pclk`` register of VDD except   8 ``pclk`` cycles and 4 ``hclk`` cycles,
                    table contents, the table read data     so that ``PCLK_READY`` falls at the
                    and BIST port registers. Also resets    ``hclk`` side and a waiting access ends.
                    the partition.
``ahb_hresetn``     Every ``hclk`` register except the      4 ``hclk`` cycles (8 ``pclk`` cycles), so
                    table request's address and data and    that the crossing synchronizers in both
                    the configuration copy being sent.      directions are flushed.
``pwr_sw_rst_n``    The partition (``sw_rst_n``).           4 ``pclk`` cycles.
==================  =====================================  ===========================================

``prst_n`` is asserted asynchronously and released through a two-flop
synchronizer, except in the table logic, the isolation synchronizer, the
partition's reset and its clock gate, which use a copy synchronized on both
edges. Isolation therefore turns on after the second ``pclk`` edge after
``prst_n`` falls, and ``sw_rst_n`` falls after the third. ``vid_ready`` and
``coef_ready`` fall at once with ``prst_n``, through a register that it clears,
so no word is taken at the ports in those edges. ``ahb_hresetn`` is used as delivered in ``hclk``, and only
the ``pclk`` flops of the status handshake follow it, through a flag and a
reset synchronizer (see Status events). ``sw_rst_n`` follows ``prst_n`` and
``pwr_sw_rst_n`` through ``pclk`` flops, so it is asserted and released on a
``pclk`` edge. The partition's clock runs while ``prst_n`` is low, even with
the clamps closed, so the partition's registers see clock edges during their
reset. With ``scan_mode`` high the synchronizers are bypassed and the ports
reset the registers directly.

No port takes a transfer while the logic behind it is in reset: ``vid_ready``
and ``coef_ready`` are low during ``sw_rst_n``, and an AHB table access that
starts while ``PCLK_READY`` is low ends with ERROR. Register accesses need only
``hclk`` and are taken in the first cycle after ``ahb_hresetn`` rises. A table
access in that cycle is accepted and waits until the ``pclk`` side has finished
any request from before the reset.

Standby
-------

Standby entry:

1. Software clears ``IN_EN`` and waits for ``STATUS.SW_IDLE``. The video
   input first receives every frame whose frame-start pixel it has taken, and
   the coefficient input takes the lines that the ``CAL_EN`` frames among them
   need, so both sources must go on sending until ``SW_IDLE`` rises.
2. The power controller raises ``pwr_iso_en``. After two ``pclk`` edges the
   clamps hold every partition output at 0, the partition's clock stops (it
   runs again only during a pixel reset), and
   ``pwr_sw_idle`` stays high. The output goes blank at the next line start.
3. At least 4 ``pclk`` cycles later it asserts ``pwr_sw_rst_n`` and switches
   VDD_SW off.

Standby exit:

1. The power controller switches VDD_SW on and, after the supply settles,
   releases ``pwr_sw_rst_n`` (low for at least 4 ``pclk`` cycles with the
   clock running, so it lowers ``pwr_iso_en`` no sooner than 4 cycles after).
2. It lowers ``pwr_iso_en``. The partition's clock restarts with the partition
   in its reset state.
3. Software sets ``IN_EN`` (if it was cleared). The input waits for a frame
   start, and the output returns to live at the first frame.

Registers, tables, the timing generator and the frame index are kept. The
next line buffer row and coefficient bank are 0 again.

BIST
----

The chip's test controller reaches each macro's BIST pins through the BIST
port. The port registers (no reset) drive the selected macro's ``*_BIST_EN``
and its BIST control, address, data and mask pins, and the read data returns
through the macro's read register and one multiplexer register per level to
``bist_dout``, with a fixed latency of 5 cycles. The BIST clock pins are tied
to the macro's clock. Each macro wrapper ties ``*_DLY`` to 1.

Scan
----

Every flop is a scan flop, stitched after placement into chains of at most 400
flops, each within one level, one supply and one clock. Clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` on their test enable. With
``scan_mode`` high, reset synchronizers are bypassed and the partition's clock
gate is enabled. ``scan_out`` is tied low in the RTL and driven by the chains
once stitched.

Floorplan and clocking
----------------------

.. code-block:: text

    north: vid_* (west)              coef_* (east)
   +-----------------------------------------------------------+---------+
   |  LB0    LB1    LB2    coef bank 0      (R0, pins south)    |         |
   |  resampler       calibration        dither    lsc_sw       |  east   |
   |  coef bank 1   [clock, lookup pins]   error   (VDD_SW)     |  leg    |
   +------------------------------(MX, pins north)--------------+ output  |
   | AHB, regs,  DG0 DG1 DG2            PWM0 PWM1 PWM2            timing  |
   | pclk in (SW)      tables face north, clamps between                   |
   +----------------------------------------------------------------------+
    south: ahb_*, pwr_*, scan_*, bist_*                      east: ser_*

The die is 2520 x 1575 um (1.6:1) with a 30.24 um core inset. The partition
(2120 x 1092 um) sits in the northwest, and VDD fills the L along the south
and east edges. ``pclk`` enters at the southwest corner, runs east along the
south strip and up the east leg, and reaches the partition at the middle of its
south edge.

=============================================  ===================================
Figure                                         Derivation
=============================================  ===================================
Macro area                                     3 x 0.1402 + 2 x 0.1501 + 0.1507
                                               + 6 x 0.0797 = 1.349 mm2
Core area                                      2459.52 x 1512 um = 3.719 mm2
Logic area at 53 %                             0.53 x 3.719 - 1.349 = 0.622 mm2
Partition north row                            3 x 416.64 + 784.48 = 2034 of 2120 um
Partition south row                            784.48 + 685.49 = 1470 um, 650 um gap
Partition core between rows                    1092 - 336.5 - 219.8 = 536 um
SRAM read margin                               9.708 - 0.3 - 1.05 x 7.55 = 1.48 ns
                                               for wire, setup and skew
Table lookup                                   4 edges, one register per cycle
Throughput at ratio 1                          512 pixels + 1 free cycle + about
                                               4 cycles of line turnaround, under 528
Table access wait                              at most one line, 528 cycles (5.1 us)
Static drop per level                          2 % at 1.25 x power is 1.6 % at power,
                                               0.8 % for each level
Clock slew, from release 1.1                   0.5 ns at every clock pin, about 5 % of
                                               the pclk period. A flop's clock-to-output
                                               at the slow corner grows by about 0.09 ns
                                               from a 0.17 ns clock edge to a 0.5 ns one
                                               (kit Liberty, 23 fF), within the 0.1 ns
                                               hold margin that the flow keeps between
                                               leaves. The tree is built for 0.2 ns.
=============================================  ===================================

The ``pclk`` insertion delay from the southwest corner to the furthest
register (about 3 mm of trunk) is estimated at 2.2 to 2.8 ns against the
3.0 ns limit, so the trunk is built and measured from the first layout.

Release 1.2: the 115 MHz grade
------------------------------

Release 1.2 is a faster speed grade of the same block. ``pclk`` runs at
115 MHz (8.695 ns) at the slow corner (1.08 V, 125 C) with 5 % OCV and 0.3 ns
of setup uncertainty, and hold is met at the slow and the fast corner. This
holds in every mode, scan capture at speed included. A 512-LED line then
takes 4.59 us instead of 5.13 us, so a wall can refresh faster. Lines stay at
most 512 LEDs long, because the coefficient banks and the error macro hold 512
words.

The function and the register map are those of release 1.1, and ``ID`` still
reads 0x4C530002. ``H_TAPS`` stays 4. The die (2520 x 1575 um), the pins
(Prowler-LSC integration notes, section Pin table), the power intent, the
supply taps and the grid do not change. ``hclk`` stays at 50 MHz and scan
shift at 25 MHz, and every port budget given in ns keeps its value. The clock
tree keeps its limits of 3.0 ns insertion, 0.6 ns skew and 0.5 ns slew at
every clock pin. A line still takes at most 528 cycles, the static drop is
still limited to 0.8 % per level, and scan chains still hold at most 400 flops,
with no new scan pin.

Latencies at the ports are counted in cycles and stay as specified above: BIST
read data 5 cycles after the sampling edge, the status-event latencies, and
528 cycles per line. Where this document gives such a latency in ns, the
figure is an upper bound at the grade too (a table access now waits at most
4.6 us).

=============================================  ==========================================
Figure                                         Derivation
=============================================  ==========================================
Line time                                      528 x 8.695 ns = 4.59 us
                                               (528 x 9.708 ns = 5.13 us)
SRAM clock to data out, kit slow Liberty       7.01 to 7.55 ns for the 1024-word macros,
                                               6.31 to 6.86 ns for the 512-word ones
1024 x 32 read                                 7.25 ns at a sharp clock and light load,
                                               7.55 ns at the table's largest slew and
                                               load
1024 x 32 read in the period                   1.05 x (7.25 to 7.55) + 0.3
                                               = 7.91 to 8.23 ns
SRAM read margin                               8.695 - (7.91 to 8.23) = 0.46 to 0.78 ns
                                               for wire, setup and clock difference
SRAM read margin at 120 MHz                    8.333 - (7.91 to 8.23) = 0.10 to 0.42 ns,
                                               about a register's setup alone
Ready outputs (clock to output, clamp, wire)   ``coef_ready`` 8.695 - 5.3 - 0.3 = 3.095 ns,
                                               ``vid_ready`` 8.695 - 4.4 - 0.3 = 3.995 ns
BIST, scan and test inputs outside shift       9.708 / 2 = 4.854 ns, as in release 1.1
Every port in scan shift                       40 / 2 = 20 ns
Asynchronous inputs and crossings              one grade period, 8.695 ns
Cell area left                                 (53.5 - 53.14) % x 3.719 mm2 = about
                                               13,400 um2, about 210 scan flops
Free places in the partition's chains          12 x (400 - 343) = 684 flops
Clock ratio, 115 over 103 MHz                  9.708 / 8.695 = 1.117
Static drop expected                           0.242 % (VSS, release 1.1) x 1.117 = about
                                               0.27 % against 0.8 %
Workload power at 8.695 ns                     75.0 mW for the block, 56.2 mW of it
                                               in the partition (run signoff-8)
Worst static drop at 8.695 ns                  0.283 % (top, VSS) against 0.8 %,
                                               run signoff-8
=============================================  ==========================================

The SRAM read sets the ceiling of the grade. At 8.695 ns a read of the
slowest macro leaves 0.46 to 0.78 ns for the wire to its data register, the
register's setup and any clock difference between macro and register. At
120 MHz the register's setup alone would use nearly all of what is left, so the
grade stops at 115 MHz. The floorplan therefore places each read-data
register beside its macro's output pins, and the tree clocks each macro no
later than its data registers. Where a macro's clock arrives late, the layout
sizes up the clock buffer that drives it and, if that is not enough, moves
the buffer one level up the tree. In release 1.1's layout timed at 8.695 ns
(run trial-g115-1), the launch clock of each macro's worst read arrived 0.15
to 0.32 ns after the capture clock of its data register, derates included.
At one derate the six tables were clocked 0.08 to 0.12 ns later than their
earliest data register, and line buffer 0 had three max-capacitance buffers
on its read path.

Two more layout rules keep the grade a drop-in. The top's signal pins are
placed at the centres and layers of the released pin table rather than anew
from the grade's placement, and a clock net whose driver lies more than
1.6 mm from one of its sinks gets a repeater halfway, since the ``hclk`` root
net (1.8 mm) routed to 0.56 ns of slew without one.

Port budgets count from the mean clock arrival at the port registers, so the
launch latency of a ready output is not spent from its 3.095 or 3.995 ns.
Video and coefficient ports keep 4.4 and 5.3 ns in and out, the AHB port 10 ns
in and 9 ns out, and the serializer 3.9 ns. BIST, scan and test inputs keep
release 1.1's 4.854 ns in func, standby and capture, so the test controller's
budget does not shrink, and in shift every port has half of the 40 ns period
as before. ``prst_n``, ``pwr_iso_en``, ``pwr_sw_rst_n`` and ``pwr_sw_idle`` are
bounded by one grade period, as is every crossing between ``pclk`` and
``hclk``.

The partition's own budgets, outside the partition, follow the top's. Those
behind a top port budget in ns keep release 1.1's values in ns, and those
behind a top register keep their share of the grade's period.

==========================  ===========  ====================================
``lsc_sw`` ports            Budget (ns)  Basis
==========================  ===========  ====================================
Video inputs                4.854        50 % of 9.708 ns, as in release 1.1
Coefficient inputs          5.825        60 % of 9.708 ns
Ready outputs               6.310        65 % of 9.708 ns
Scan inputs                 5.339        55 % of 9.708 ns
BIST inputs                 4.854        50 % of 9.708 ns
BIST outputs                5.825        60 % of 9.708 ns
Inputs from top registers   4.348        50 % of 8.695 ns
Other outputs               5.217        60 % of 8.695 ns
==========================  ===========  ====================================

The grade must keep the utilization at 53 % +- 0.5 of the same core, where
release 1.1 fills 53.14 %. Where a register stage is needed it is cut where
the path is narrowest (after an adder tree, not at the partial products), and
cells off the critical paths are downsized to pay for repairs. The 684 free
places in the partition's 12 chains take new partition flops without a new
chain or scan pin.

The bench takes its period from the design files, which give 8.695 ns for the
grade, so the workload activity, its power and the static drop are those of
115 MHz. Release 1.1's worst drop was 0.242 %, under a third of the limit, so
the rise of about 12 % leaves a wide margin.

RTL of the grade
~~~~~~~~~~~~~~~~

The RTL of release 1.2 is release 1.1's, with only the changes that a path
report calls for. Each such change must keep the latencies at the ports, so a
stage it adds stays inside the partition, a lookup keeps its 4 edges, and the
dither's along-line error still closes in one cycle.

No path report has called for a change, so the grade's RTL is release 1.1's
unchanged. Release 1.1's layout timed at 8.695 ns failed 18 ends (run
trial-g115-1): the SRAM reads of a line buffer and a degamma table, and three
logic classes (the resampler and calibration products and the dither's loop),
each short by at most 0.172 ns. Implemented again at the grade's period, with
each read-data register beside its macro and each macro clocked ahead of its
registers, the partition placed with +0.369 ns before the tree (run
g115-layout-1), within 5 % of the period, and every class met once routed.

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

Release 1.3 is release 1.2 with spare cells in the base layers, so that a later
fix can be made by changing the metal and via masks alone. It keeps the
grade's period of 8.695 ns and is a drop-in for release 1.2. The function, the register map,
``ID`` (0x4C530002), the die, the pins, the UPF, the supply taps and the grid
are release 1.2's, and every cell of release 1.2 keeps its place. The spares
drive nothing, so the final netlists of both levels are proved equal to
release 1.1's RTL.

The spares are added by an ECO on release 1.2's routed layouts of both levels.
Each set is placed in the free sites nearest a point of an even grid, with
every existing cell held, and its tie nets are then routed incrementally before
fill and an antenna check. The router may move wires of neighbouring nets, so
timing, hold and the own checks are run again on the final layouts. The
partition's LEF blocks every layer that the partition uses, so it stays release
1.2's byte for byte. No scan pin or chain changes.

A spare set holds 15 cells (201.4 um2). Its cells are named
``spare_NN_<cell>``, where NN numbers the sets of a level, and its tie cells
drive the nets ``spare_NN_hi`` and ``spare_NN_lo``.

==========================  ==================================  ===========================
Cells                       Master                              Inputs tied to
==========================  ==================================  ===========================
``inv_0``, ``inv_1``        ``sg13g2_inv_2``                    low
``nand2_0``, ``nand2_1``    ``sg13g2_nand2_1``                  high
``nor2_0``, ``nor2_1``      ``sg13g2_nor2_1``                   low
``nand3`` (even NN)         ``sg13g2_nand3_1``                  high
``nor3`` (odd NN)           ``sg13g2_nor3_1``                   low
``a21oi``                   ``sg13g2_a21oi_1``                  high
``o21ai``                   ``sg13g2_o21ai_1``                  low
``mux2``                    ``sg13g2_mux2_1``                   low
``xor2``                    ``sg13g2_xor2_1``                   low
``buf``                     ``sg13g2_buf_4``                    low
``flop``                    ``sg13g2_sdfrbp_1``                 low (CLK, D, SCD, SCE and
                                                                RESET_B)
``tielo``                   ``sg13g2_tielo``                    drives ``spare_NN_lo``
``tiehi``                   ``sg13g2_tiehi``                    drives ``spare_NN_hi``
==========================  ==================================  ===========================

The inputs of NAND-type cells (``nand2``, ``nand3``, ``a21oi``) are tied high
and all other inputs low. Every output is left open. The spare flop is the
flow's scan flop, so that a fix which uses it can stitch it into the chain
beside it and the block stays full scan. Its reset is tied low, that is held
asserted, so its output is a known 0 in every simulation, the four-state
isolation run included. A metal change that uses the flop reties its reset.
Spare flops are on no chain and on no clock tree.

Sets stand on an even grid over each level's standard-cell area, inside the
level's own region and supply:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Spares
     - Placement
   * - ``lsc_sw``
     - 48 sets, ``spare_00`` to ``spare_47``
     - A 13 x 6 grid over the core at a pitch of 162 x 180 um. A grid point on
       an SRAM or within 10 um of one has no set. Every partition cell has a
       set within about 120 um.
   * - ``lsc_top``
     - 20 sets, ``spare_00`` to ``spare_19``
     - Two columns of eight in the east leg (``spare_00`` to ``spare_15``),
       and two at each end of the table row in the south strip, west
       (``spare_16``, ``spare_17``) and east (``spare_18``, ``spare_19``).
   * - ``lsc_top``
     - 14 parts of sets, ``spare_20`` to ``spare_33``
     - One for every full 165 um of the table row in the channel between the
       tables and the partition (``spare_20`` to ``spare_27``, about 184 um
       apart), and one for every full 330 um of the partition's width in the
       strip above it (``spare_28`` to ``spare_33``, about 353 um apart),
       each kept inside its band.

The channel holds the clamps and the lookup and table registers and has few
free sites, so it takes parts of sets only. A part holds ``tielo``, ``tiehi``,
``nand2_0``, ``nor2_0``, ``inv_0``, ``a21oi``, ``o21ai``, ``mux2`` and
``flop``, in that order, up to the first cell that finds no free site, and a
part of fewer than three cells is left out. How far each cell of the top is
from its nearest spare is given in the Prowler-LSC integration notes.

=============================================  ==========================================
Figure                                         Derivation
=============================================  ==========================================
Sets                                           48 + 20 = 68 sets, 68 x 15 = 1,020 cells,
                                               68 x 201.4 = 13,695 um2
Parts                                          at most 14 x 141.5 = 1,981 um2 (72.6 um2
                                               for a part without its flop)
Spares over the core                           13,695 + 1,981 = 15,676 um2 at most,
                                               0.42 % of the 3.719 mm2 core
Utilization                                    52.95 % (release 1.2) + 0.42 % = about
                                               53.4 %, within 53 % +- 0.5
=============================================  ==========================================

The measured utilization and cell counts of the final layouts are given in the
Prowler-LSC integration notes.

The project's own scan checks count unused spares apart. The chain-length
record of the scan shift simulation and the floorplan check's count of scan
flops off the chains take a flop as an unused spare only when its name begins
with ``spare_`` and its clock pin is on a net driven by a tie-low cell. Any
other scan flop off a chain fails both checks. Each check is also run once
with one spare flop's clock moved to a real clock, and must then fail on that
flop alone.

The first metal-only change on this base is release 1.3.1 (see Release
1.3.1: metal-only change on release 1.3).

Release 1.3.1: metal-only change on release 1.3
-----------------------------------------------

Release 1.3.1 is release 1.3 with two fixes made in the metal and via masks
alone. It keeps the grade's period of 8.695 ns and is a drop-in for release
1.3. The die, the pins, the UPF, the supply taps, the grid and the register map
are release 1.3's, and every cell keeps its master and its place. You can tell
the releases apart by ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Fix
     - Level
     - Review row
     - Change
   * - One ``coef_err_event`` per coefficient word
     - ``lsc_sw``
     - E6
     - The D pins of ``u_coef_in.error_pending[0]`` to ``[2]`` move onto the
       spare tie-low net ``spare_41_lo``.
   * - ``ID`` reads 0x4C530003
     - ``lsc_top``
     - Release 1.3 row S5
     - ``spare_19_a21oi`` and ``spare_19_inv_1`` drive the D pin of
       ``u_ahb.ahb_hrdata[0]``.

The counter that adds up the errors of a coefficient word (``error_pending``)
keeps its logic in the base layers, but its flops now load 0, and it stays
cleared after the partition reset. A word then raises exactly one
``coef_err_event`` however many errors it carries. It carries at most two, one
about its frame start (misplaced, missing or inside a line) and one about the
line length (short or long). Words with errors in consecutive cycles still
raise one event each (see Coefficient input).

Bit 0 of the AHB read-data register now takes its old next value OR a decode
of an accepted register read at index 0. The decode is the whole read
condition of the register port (state IDLE, transfer accepted without error,
register region, read, index 0), which the netlist already forms on two nets.
``ID`` then reads 0x4C530003. A table read that completes while the bus shows
index 0 still returns the table's data, because the decode is low outside
state IDLE.

The change is an ECO on release 1.3's routed layouts of both levels. No cell is
added, removed, resized or moved, and the fill, the clock tree, the ports, the
pins and their order and the outline stay as they are. Only the nets of the
mapping are routed again, 4 in the partition and 7 in the top. They use Metal2
and Metal3 with Via1 and Via2, and enter their pins through Via1 onto the
cells' own Metal1 shapes. Every other net keeps its wires. The masks of Via1,
Metal2, Via2 and Metal3 therefore change at both levels, while the base layers,
Metal1, Via3, Metal4 and every layer above them stay as released in release
1.3. The partition's LEF is release
1.3's byte for byte. No scan pin or chain changes.

The fixes use two spare cells of the top (``spare_19_a21oi`` and
``spare_19_inv_1``) and the partition's tie net ``spare_41_lo``. The other
spares stay free for later changes. These are the 48 sets of the partition and
the 20 sets and 14 parts of the top, where set ``spare_19`` has lost its
``a21oi`` and one inverter. No spare flop is used.

Both final netlists are proved equivalent to release 1.3.1's RTL. That RTL is
release 1.1's with ``BLOCK_ID`` set to 0x4C530003 in ``lsc_ahb_regs`` and the
next value of ``error_pending`` set to 0 in ``lsc_coef_in``. Release 1.3's
final netlists are not equivalent to it and differ at ``coef_err_event`` and
``ahb_hrdata[0]``, which shows that the proof sees both fixes. At the worst
path of each level, setup and hold at 8.695 ns are release 1.3's to the
picosecond (run signoff-11).

===========  =================  ==========  =========
Level        Modes, corner      Setup (ns)  Hold (ns)
===========  =================  ==========  =========
``lsc_sw``   all, worst         +0.341      +0.076
``lsc_top``  all, worst         +0.450      +0.061
===========  =================  ==========  =========

The mapping onto release 1.3's final netlists, with every pin, net and
distance, is given in the Prowler-LSC release 1.3.1 metal-only change
document.

Release 1.4: power recovery on the 115 MHz grade
------------------------------------------------

Release 1.4 is release 1.3.1's function implemented again from RTL at the
grade's period of 8.695 ns, with less workload power. It is a drop-in for
release 1.3.1: the same function at every port on every cycle outside the port
rules below, the same die, pins and pin order, power intent, supply taps, grid,
register map and ``ID`` (0x4C530003), the grade's constraints, 20 scan chains
in their domains, and spare sets as in release 1.3. The SRAMs, their sizes and
the lookup's four cycles are unchanged. Its workload power must be at most
67.5 mW, 10 % under release 1.3.1's 75.0 mW, in the sign-off's figure (typical
corner, the bench's workload run).

From release 1.4 the ports follow this document where ``IN_EN`` is cleared
while a frame or its coefficient lines are still to come (sections Video
input, Coefficient input, Configuration and Standby), where a live line must
go blank (section Output stage and timing), and where ``prst_n`` meets a table
access or falls between ``pclk`` edges (sections Tables and Resets). Releases
before 1.4 differ there:

* A live line that must go blank ends once the blank-line period has passed
  since its start, even with pixels still to come.
* With ``IN_EN`` low the coefficient input completes only the coefficient
  frame in progress, and the video input goes to Disabled at the end of a
  frame even when the next frame's first pixel is in its buffer.
* A table read that meets ``prst_n`` can end OKAY with data 0.
* ``prst_n`` turns isolation on at once and asserts ``sw_rst_n`` after the
  first ``pclk`` edge, so the clamps and the inputs of the table pin registers
  can change between ``pclk`` edges.

The SRAMs take 47.5 mW when their accesses are counted and priced at the
Liberty's state energies, and every access serves an output, so the saving
comes from the logic and the clock. Release 1.3.1's partition spends 21.2 mW
in its 4,164 flip-flops, 16.7 mW of it on their clock pins, which are paid on
every edge whether the data changes or not. Release 1.4 therefore gates the
clocks of registers that hold:

* the entries of the input buffer, the coefficient buffer and the column
  FIFO, each on its own write, and the frame and line settings between
  frames and lines,
* the stages of the resampler, the calibration inputs, the side bands and the
  dither's write path while no pixel is in them,
* the coefficient banks' write data and the read data of the coefficient
  banks and line buffers, which are captured on the edge after a read,
* at the top, the tables' request state and macro pins between lookups and
  requests, the blank-line counters during live output, the serial data
  outside pixels and the BIST read select.

At a horizontal phase of 0 the four taps weigh (0, 256, 0, 0), so the three
side taps skip their load and their products hold 0, and where both line
selects name one buffer the second row holds and the row pair is weighed
(16, 0). Both give exactly release 1.3.1's sums.

Every new gate takes its enable from registers a cycle ahead, so no path
gets longer, and opens for scan shift on ``scan_en``. Every SRAM clock pin
(``A_CLK``, ``B_CLK`` and the BIST clocks) stays on the ungated tree, since
gating it would only lower the sign-off's figure: a disabled edge already
costs almost nothing. The error macro's read data stays on the ungated tree
too, because a gated read-data register there came out later than its
macro's clock. A table lookup still takes four cycles from the partition's
address register to its data register, the dither's along-line error closes
in one cycle, every macro pin is driven from a register, each SRAM's read
data is registered beside it, and the BIST read latency is five cycles.

The bench of release 1.3.1 checks the ready outputs only in reset, isolation,
idle and after a frame start, so it cannot tell a ``vid_ready`` that rises one
cycle late. The ports of both levels of release 1.3.1's and release 1.4's RTL
are therefore compared on every cycle through every run of that bench, X
included, except where the port rules from release 1.4 above differ
(``make low-power-compare``). A copy of release 1.3.1 with
``vid_ready`` rising one cycle late fails that comparison and passes the
bench.

The layout keeps the grade's floorplan, pins and grid. The partition's pins
now also come from their released table (Prowler-LSC integration notes, Pin
table, for the top). Ahead of the tree each clock gate is placed at the
middle of its registers. After routing, cells with setup slack to spare are
sized down, an SRAM input whose driver lies more than 300 um away gets a
buffer beside the macro, and each SRAM clock is checked against its
read-data registers at the slow corner's late and the fast corner's early
arrivals. That check reads the router's wire estimates, not the extraction,
so its margins (0.09 and 0.045 ns at the top) stand for the difference.
Where a clock leads by less than the margin, its leaf buffers are sized up
and, if that is not enough, its early read-data registers get a leaf buffer
of their own, or two. Drivers over their capacitance limit on the
extraction are then sized up. At the top, the buffers and inverters on the
worst paths to ``vid_ready`` and ``coef_ready`` are sized up while those
paths keep less than 0.5 ns of slack in the top's own timing, since the
flat timing of both levels counts their budgets from the mean clock of all
registers, about 0.2 ns earlier than the top's registers alone. The spare
sets are release 1.3's, placed by the same step into room that placement
keeps free for them.

Release 2.0: the 1,024-LED derivative
-------------------------------------

Release 2.0 is a derivative of release 1.4 for cabinets whose lines hold up
to 1,024 LEDs. It keeps release 1.4's function, clocks, modes, ports, power
intent and power features, and it runs at the grade's period of 8.695 ns, so
a 1,024-LED line takes about 9.0 us. The memories that hold one word per LED,
the widths that count LEDs and the outline change. The derivative is not a
drop-in for release 1.4, because its die is larger and its pins stand at new
places along the same edges. ``ID`` reads 0x4C534B01.

Function of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``DST_WIDTH`` is bits 10:0 of ``DST_SIZE`` and runs from 1 to 1024
(Prowler-LSC interface, section Release 2.0 registers). Source lines stay at
most 1,024 pixels and the ratios stay 1/2 to 2 on each axis, so ratio 1 gives
1,024 LEDs from 1,024 pixels and 2x upscaling gives 1,024 LEDs from 512.

Every counter and address that counts LEDs is one bit wider than in release
1.4. These are the resampler's output position, the coefficient line and its
bank addresses, the color matrix's read address, the dither's position and
its error address, and the timing generator's blank-line width. The
configuration set that crosses to ``pclk`` carries the wider field too.

Width and step are independent registers, so the taps of a line reach source
position ``DST_WIDTH`` x ``H_STEP`` / 4096 and a little beyond.
At 1,024 LEDs, ``H_STEP`` 0x1FFF and four taps the last tap is at position
2,048, which a 12-bit signed position would wrap to -2,048. The read
position is therefore signed and 13 bits wide, and a read past the source
line still returns its last pixel (before its start, pixel 0), so the
formulas of section Resampler hold as written.

The rest of the resampler's line set-up keeps release 1.4's widths. This
departs from the fix planned for row D2 of the Prowler-LSC design review
(section Release 2.0 review), which gave every source position, accumulator
and read counter one more bit. The fields are kept because the derivative's
range fits them. ``H_STEP`` is held to 0x0800 to 0x2000, which gives these
largest values at 1,024 LEDs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Field
     - Width
     - Largest value
     - Largest it holds
   * - Read position (``rd_v``)
     - 13-bit signed (release 1.4: 12)
     - 2,048
     - 4,095
   * - First taps of the first and last LED (``i0_first``, ``i0_last``)
     - 12-bit signed
     - 2,046
     - 2,047
   * - Read counter (``fr_reads``, ``rd_left``)
     - 12 bits
     - 2,050
     - 4,095
   * - Frame multiply's accumulator (``mult_acc``)
     - 23 bits
     - 8,380,416 (1023 x 0x2000)
     - 8,388,607

The bench's run at 1,024 LEDs and ``H_STEP`` 0x1FFF and 0x2000 reaches each
of these values and is compared with the model.

A coefficient line is ``DST_WIDTH`` words, written a line ahead into one of
two 1024 x 64 banks. The next-line error ``S`` of 1,024 LEDs (three 10-bit
colors, bits as in section Dither) is held in a two-port 1024 x 32 macro.
The tables, the lookup's four edges, the BIST read latency of five cycles,
the status events and the output format are those of release 1.4. The
blank-line rule holds with the wider field, so a ``LINE_PERIOD`` below
``DST_WIDTH`` + 2 acts as ``DST_WIDTH`` + 2, up to 1,026 cycles.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ====================================  ===========  ===============  ==========
Instances                  Macro                                 Level        Size (um)        Area (mm2)
=========================  ====================================  ===========  ===============  ==========
3 line buffers             ``RM_IHPSG13_1P_1024x32_c2_bm_bist``  ``lsc_sw``   416.64 x 336.46  0.1402
2 coefficient banks        ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  ``lsc_sw``   784.48 x 336.46  0.2639
1 next-line error          ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  ``lsc_sw``   685.49 x 385.37  0.2642
3 degamma, 3 PWM tables    ``RM_IHPSG13_1P_1024x16_c2_bm_bist``  ``lsc_top``  236.8 x 336.46   0.0797
=========================  ====================================  ===========  ===============  ==========

The sizes are those of the kit's LEF. The new macros sit behind the wrappers
``lsc_ram_1024x64`` and ``lsc_ram_2p_1024x32``, built like the others, with
``*_DLY`` tied to 1, the BIST pins connected, the BIST clocks on the macro's
clock and the read data registered beside the macro with no logic between.
``bist_addr`` (10 bits) and ``bist_din`` (64 bits) already span them, so the
BIST port does not change, and every macro now decodes all ten address bits.

Line time
~~~~~~~~~

The resampler reads one source position and sends at most one output pixel
in each cycle. A line reads every position from the first tap of its first
pixel to the last tap of its last pixel, and its first pixel waits for
``H_TAPS`` reads, so the resampler spends this many cycles on a line of N =
``DST_WIDTH`` LEDs:

.. code-block:: text

   reads  = (hpos(N - 1) >> 12) - (hpos(0) >> 12) + H_TAPS
   cycles = max(reads, N + H_TAPS - 1)

Positions past the end of the source line take their cycle like any other,
so a short ``SRC_WIDTH`` does not shorten a line. With four taps a line takes
N + 3 cycles for an ``H_STEP`` of 0x1000 or less, and 2 N + 2 cycles at
0x1FFF and 0x2000.

Two inputs can hold a line back further. The video input writes one pixel a
cycle and needs ``V_STEP`` / 4096 new source rows per output line, so a 2x2
binned line waits for two rows, a little over 2 x ``SRC_WIDTH`` cycles (2,053
at 1,024 pixels). Of the three line buffers, two hold the rows that a 2x2
binned line reads, so the input can write only one of the next line's rows
while it is read, and the other after it. Such a line therefore also takes
at least the resampler's cycles plus one row, 2,050 + 1,027 = 3,077 cycles
at 1,024 LEDs from 1,024 pixels.

With ``CAL_EN``, a coefficient bank is written again only after the line
before last has left the color matrix, so two consecutive lines take at least
2 N + 15 cycles, and at ratio 1 the lines alternate between N + 3 and N + 12
cycles. The line time is the largest of these bounds. The figures below hold
with four taps and both inputs at full rate.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 20 16

   * - Case
     - Source pixels to LEDs, steps
     - Resampler (cycles)
     - Inputs (cycles)
     - Line time (cycles)
   * - Ratio 1
     - 1,024 to 1,024, 0x1000
     - 1,027
     - 1,036 on every other line with ``CAL_EN``
     - 1,036 (9.01 us)
   * - Ratio 1, 512 LEDs
     - 512 to 512, 0x1000
     - 515
     - 524 on every other line with ``CAL_EN``
     - 524 (4.56 us)
   * - Upscaling 1:2
     - 512 to 1,024, 0x0800
     - 1,027
     - 1,036 on every other line with ``CAL_EN``
     - 1,036 (9.01 us)
   * - Binning 2:1 (2x2)
     - 1,024 to 512, 0x2000
     - 1,026
     - 2,053 for two source rows
     - 2,053 (17.9 us)
   * - Binning 2:1 along the line, full width
     - 1,024 to 1,024, ``H_STEP`` 0x1FFF or 0x2000, ``V_STEP`` 0x1000
     - 2,050
     - about 1,027 for one source row
     - 2,050 (17.8 us)
   * - Binning 2:1 (2x2), full width
     - 1,024 to 1,024, 0x2000
     - 2,050
     - 3,077, one source row during the line and one after it
     - 3,077 (26.8 us)

Without ``CAL_EN`` the lines at ratio 1 and at 1:2 take 1,027 cycles. With
``IN_EN`` low and ``CAL_EN``, the line whose coefficients follow a frame marker
takes one cycle more, 525 cycles at 512 LEDs and 1,037 at 1,024 LEDs, since the
port takes one word at a time at a frame marker (Coefficient input). The
limits hold 1,040 cycles for 1,024 LEDs from 1,024 pixels and 528 cycles for
512 LEDs from 512 pixels, 4 cycles above the table's figures. The 512-LED figure is
release 1.4's (the workload run of run signoff-12 gives 524 cycles). The
figures at 1,024 LEDs follow from the resampler, whose structure the
derivative keeps with the widths of this section, and the derivative's bench
measures both line sizes.

Table access during video
~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB table access crosses to ``pclk``, waits for a cycle in which the
pipeline does not read its table, is carried out in four edges and crosses
back (section Tables). The pipeline reads each table once for every pixel that
it sends, so the wait is set by the longest run of pixels sent in consecutive
cycles. Runs never join across lines, because the first pixel of a line comes
``H_TAPS`` - 1 cycles after the last pixel before it, so a run is at most
``DST_WIDTH`` pixels. Above an ``H_STEP`` of 0x1000 every pixel that takes two
reads leaves a cycle free, and one such pixel comes at least every
4096 / (``H_STEP`` - 0x1000) pixels, rounded up. The runs are then short,
two pixels at 0x1800 and one at 0x1FFF and 0x2000. The crossing adds 4 to 5
``hclk`` cycles and up to 7 ``pclk`` cycles, which comes to 16 to 21 ``pclk``
cycles at 8.695 ns, the upper end when another table access has just ended.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Case
     - ``H_STEP``
     - Longest run (pixels)
     - Longest wait (``pclk`` cycles)
     - Longest wait (us, ``hclk`` cycles)
   * - Ratio 1, 1,024 LEDs
     - 0x1000
     - 1,024
     - about 1,045
     - 9.1, 454
   * - Upscaling 1:2, 1,024 LEDs
     - 0x0800
     - 1,024
     - about 1,045
     - 9.1, 454
   * - Ratio 1, 512 LEDs
     - 0x1000
     - 512
     - about 533
     - 4.6, 232
   * - Scaling 3:2
     - 0x1800
     - 2
     - about 23
     - 0.2, 10
   * - Binning 2:1, any width
     - 0x1FFF, 0x2000
     - 1
     - about 22
     - 0.2, 10

Release 1.4's bench holds every wait to one line limit plus 6 ``hclk`` and
2 ``pclk`` cycles, 528 + 16 = 544 ``pclk`` cycles at 512 LEDs, and its
upscale run in run signoff-12 waited at most 524 cycles over 47 reads. At
1,024 LEDs the same rule gives 1,040 + 16 = 1,056 ``pclk`` cycles (9.2 us,
459 ``hclk`` cycles), which is the bound to design for. A binned full-width
line takes 2,050 to 3,077 cycles, so the one-line rule alone would allow two
to three times as long a wait, but such a line leaves a table cycle free on
every other cycle, and its accesses wait only for the crossing.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.4's, scaled to the new macros. The partition
keeps its two rows of macros with their pins toward its middle. Along its
north edge (R0) stand the three line buffers and coefficient bank 0, all
336.46 um high, and along its south edge (MX) coefficient bank 1 in the west
and the error macro in the east, with the clock and lookup pins in the gap at
mid-south edge. The six tables stand mirrored in the south strip with their
pins toward the partition, and the clamps and lookup registers fill the
channel between. The VDD L, the pin edges by interface, ``pclk`` at the
southwest corner, the grid and the TopMetal2 spacing rule are release 1.4's.

=============================================  =============================================
Figure                                         Derivation
=============================================  =============================================
Macro area, partition                          3 x 0.1402 + 2 x 0.2639 + 0.2642 = 1.213 mm2
Macro area, top                                6 x 0.0797 = 0.478 mm2
Macro area, both levels                        1.213 + 0.478 = 1.691 mm2, 0.341 mm2 more than
                                               release 1.4's 1.349 mm2
Cells, spares included                         53.11 % x 3.719 mm2 - 1.349 = 0.626 mm2 in
                                               release 1.4, estimated at 0.632 mm2 with one
                                               more bit in each LED counter
Core at 53 %                                   (1.691 + 0.632) / 0.53 = 4.383 mm2
Die at 1.6:1, 30 um core inset                 (1.6 h - 60) x (h - 60) = 4.383 mm2 gives
                                               h = 1704 um, a die of 2726 x 1704 um
Core with release 1.4's row inset              (2726 - 60.48) x (1704 - 63) = 2665.5 x 1641 um
                                               = 4.374 mm2, 2.323 / 4.374 = 53.1 %
Partition                                      about 2300 x 1200 um, flush with the core's west
                                               edge, 25 um below its north edge
Partition north row                            3 x 416.64 + 784.48 = 2034 of 2300 um
Partition south row                            784.48 + 685.49 = 1470 um, 830 um gap
Partition core between rows                    1200 - 336.46 - 385.37 = 478 um (release 1.4:
                                               536 um)
Table row                                      6 x 236.8 + 5 x 9.6 = 1469 um, 336.46 um high
Channel, tables to partition                   1641 - 1200 - 25.2 - 336.46 = 79.3 um, at least
                                               release 1.4's 1512 - 1092 - 26.9 - 336.46 =
                                               56.7 um
East leg                                       2665.5 - 2300 = 365.5 um (release 1.4:
                                               2459.5 - 2120 = 339.5 um)
=============================================  =============================================

The north channel above the partition is 25 um plus whatever the row grid
leaves (25.2 um here), and every channel width is counted from the core's
edge. The cell area, and with it the outline, is an estimate until the
derivative's netlist is frozen. The outline is then fixed from that netlist
and added to the derivative's limits as a goal on ``die_area_um2``.

At the freeze the netlist took 0.621 mm2 of cells, 2.312 mm2 with the
macros. The spare sets come on top, about 0.019 mm2 at release 1.4's pitch
(82 sets took 15,539 um2 there), so the outline counts about 2.331 mm2. At
53 % this gives a die of about 2731.2 x 1707.0 um. That die was laid out
first, but its core holds a 435th row, whose ground rail in the strip north
of the partition meets no TopMetal2 strap, and the sign-off's drop check
failed it. The die is therefore the planned 2726.4 x 1704.0 um
(4,645,786 um2), whose core of 2665.9 x 1640.5 um holds cells, spare sets
and macros at 53.3 %. The top's limits hold the die at most 4,664,000 um2.
The partition keeps 2300 x 1200 um, so the channel and the east leg are the
figures above.

The die grows by about 206 um east and 129 um north, so the ``pclk`` trunk
from the southwest corner gets longer. Release 1.4's tree has 1.835 to 2.408
ns of insertion and 0.573 ns of skew at the slow corner, most of the skew from
the clock gates' stage. The derivative's tree balances gated and ungated
leaves from the first layout and aims at 0.5 ns of skew, measured flat at both
corners together with the 12 macro clock differences and the clock slew.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read sets the grade. The table gives each macro's clock to data out
in the kit's slow Liberty, from a sharp clock and light load to the largest
slew and load, and what remains of 8.695 ns after 5 % late derate and 0.3 ns
of uncertainty for the wire to the read-data register, its setup and the
clock difference.

=================  =========================  ==========================  ===================
Macro              Clock to data out (ns)     1.05 x t + 0.3 (ns)         Left (ns)
=================  =========================  ==========================  ===================
2P 1024 x 32       7.41 to 7.71               8.08 to 8.40                0.30 to 0.62
1P 1024 x 64       7.27 to 7.58               7.94 to 8.26                0.44 to 0.76
1P 1024 x 32       7.25 to 7.55               7.91 to 8.23                0.47 to 0.78
=================  =========================  ==========================  ===================

The read-data registers are scan flops with about 0.32 ns of setup at the
slow corner, so the error macro keeps about 0.30 ns at a sharp clock and light
load and nothing at the largest slew and load. Its read-data registers
therefore stand beside its data pins with nothing else on those nets, and its
clock pin is driven sharp from a leaf buffer of its own, tapped ahead of its
registers like every other macro. The fast corner's clock to data out of over
2.6 ns leaves room for hold. If the read cannot close this way, the error
line is split over two two-port 512 x 32 macros, even and odd LEDs, each read
on every other cycle, and the two-cycle read path that this allows is proved.
Release 1.4's worst flat path (+0.187 ns) and every path within about 0.3 ns
of the period are read again after the first placement, since wider counters
and longer wires can lengthen them.

Utilization stays at 53 % +- 0.5 of the top's core, cells and macros of both
levels without fill. Scan chains stay within one level, domain and clock with
at most 400 flops each, and the about 30 added flops fit the 20 chains. Spare
sets follow release 1.3's grid and pitch (about 165 um in the partition), so
their count follows the standard-cell area. The static drop is held to 0.8 %
per level at the derivative's workload power, and the workload power is
reported with no target, in the sign-off's figure and with the SRAMs counted
by access beside it.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model and the bench take the line size as a parameter. The
derivative's bench is release 1.4's at 1,024 LEDs. Its workload run is
full-rate noise video at ratio 1, 1,024 to 1,024, with every table read each
cycle, and prints ``FIGURE line_cycles N``. A 512-to-512 run prints
``FIGURE line_cycles_512 N``, and each line size has its own limit. The other
runs cover binning 1,024 to 512, upscaling 512 to 1,024, 1,024 LEDs at
``H_STEP`` 0x1FFF and 0x2000 against the model, stalls on both input ports,
table access during video with its longest wait, each reset alone and
together, standby entry and exit, source and coefficient errors,
``DST_WIDTH`` written out of range, and BIST over every word of each new
macro. The isolation simulation runs 32-line frames of 1,024 LEDs on the
final netlists. Mutants and coverage are judged on the derivative's RTL.

The derivative's RTL is release 1.4's RTL with the patch ``eco/1k/rtl.patch``
and its bench, model and case generator release 1.4's with
``eco/1k/bench.patch``, both applied by ``make 1k-sources`` to a copy in
``build/1k_src``, so release 1.4 keeps building from its own files. Its
configurations are ``signoff/lsc_sw_1k.toml`` and ``signoff/lsc_top_1k.toml``,
each with its own locked limits at the grade's period and port budgets. The
top's limits hold the two line-time goals, ``bench_line_cycles`` at most
1,040 and ``bench_line_cycles_512`` at most 528. The BIST, scan and test ports
keep release 1.4's delays in ns (4.854 ns outside scan shift).
