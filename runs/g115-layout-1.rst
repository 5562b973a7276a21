Run g115-layout-1: the 115 MHz grade implemented from release 1.1's RTL
=======================================================================

What was run
------------

Both levels built again from release 1.1's RTL (``make g115-sources``, then ``make GRADE=g115
BUILD_DIR=build/g115 gds views``) with the grade's constraints (``pclk`` at 8.695 ns) and two layout changes
that the trial timing (run trial-g115-1) called for, both in ``flow/g115``:

- ``data_registers.tcl``, at placement: each SRAM's read-data registers are placed in the first row off the
  macro's pin edge, beside their ``DOUT`` pins and in pin order, held through global placement and released
  to the legalizer after it (288 registers at the partition's 6 macros, 96 at the top's 6 tables).
- ``macro_clocks.tcl``, right after the tree is built: each macro clock pin that arrives later than 0.03 ns
  before the earliest of its data registers gets its leaf buffer sized up (to ``sg13g2_buf_8`` at most) and
  then moved up the tree, in up to four rounds; a macro left more than 0.08 ns ahead gets its buffers sized
  back down while it stays 0.03 ns ahead.
- ``released_pins.tcl``, at the floorplan of the top: every signal pin at the centre and layer of the
  released pin table, with release 1.0's pin shapes.

Synthesis and every other step are release 1.0's, at the grade's period. The partition's outline, the
die, the macro places, the UPF, the supply taps and the grid are release 1.0's: no failing path of the trial
ran across the partition's edge or between macros, so nothing called for moving the outline. No RTL change was made: placed
timing with scan flops, clock gates, OCV and uncertainty in was +0.369 ns (partition) and +0.539 ns (top),
well within 5 % of the period, so no path report called for one.

Before and after
----------------

Slow corner, worst setup slack in ns. Release 1.1 is its routed layout timed at 8.695 ns (trial-g115-1);
its flow figures are release 1.0's at 9.708 ns less 1.013 ns. The grade's are from run signoff-8, where
the flow rebuilt these layouts from commit 36c7e90.

=====================================  ==================  =================================
Stage                                  Release 1.1 at      Grade (signoff-8)
                                       8.695 ns
=====================================  ==================  =================================
lsc_sw placed (ideal clocks)           +0.076              +0.369
lsc_sw signed off                      -0.138              +0.341
lsc_top signed off (partition view)    -0.059              +0.450
Flat, both levels, func slow           -0.172 (18 ends)    +0.280
Flat hold, fast                        +0.043              +0.043
Macro clock minus registers, 12        tables +0.08 to     -0.024 to -0.158
macros (one derate)                    +0.12, partition
                                       -0.02 to -0.04
Flat pclk skew, slow                   0.422               0.505
Worst clock slew, slow                 0.306               0.262
Utilization over the core              53.14 %             52.95 %
=====================================  ==================  =================================

The three failing logic classes of the trial (resampler product, dither loop, calibration product) close
without a change, by synthesis, repair and placement aimed at 8.695 ns: the partition came out with 247
cells sized down and 334 sized up in the repair before routing, and less cell area than release 1.1
(0.514 against 0.519 mm2). The SRAM reads close with the two layout changes.

What failed on the way
----------------------

- The first register placement stopped with "rows off u_dither.u_ram.u_macro are full": a register centred
  on the last ``DOUT`` pin, 2.3 um from the row's end, did not fit. Registers are now kept inside the row.
- The first macro clock step moved one leaf buffer twice in one pass, since it drives two degamma tables, and
  left table 0 0.344 ns ahead of its registers. A buffer now changes once a round.
- The flat clock check then failed all 12 macros by +0.05 to +0.25 ns. Half of that was the check itself,
  which compared the macro at the late derate with the registers at the early one; it now compares both at
  the late derate. The other half was real at the three PWM tables (+0.004 to +0.017 ns once routed, against
  -0.002 to -0.018 ns in the tree step's estimate), since the first step moved only a macro that was late in
  the estimate. The margin of 0.03 ns and the sizing step above came from that.
- The dither's error macro needed 0.08 ns: three size steps gave too little and the move then gave 0.29, so
  it stood 0.24 ns ahead of its registers. That made it the earliest ``pclk`` sink and widened the flat skew
  to 0.567 ns against 0.6 (release 1.1: 0.422 ns), and to 0.590 ns once the top's pins were fixed. Sizing
  its buffer back down after the move brought it to 0.16 ns ahead and the skew to 0.494 ns.
- The grade's own checks then failed the pin table: 393 of its lines differed from the released table,
  since the top's pins had been placed anew from the grade's placement. The top now takes every signal pin
  from the released table, and the check passes line for line (510 signal pins, 3 supplies). With the pins
  fixed the top routed at +0.455 ns instead of +0.482 ns.

Macro clocks after the change
-----------------------------

Flat, ``func``, sign-off parasitics of run signoff-8, both at the late derate (``scripts/clock_tree.tcl``):

=============================  ==============  ==============  ==============  ==============
Macro                          Slow clock      Earliest        Macro minus     Same at fast
                               (ns)            register (ns)   register (ns)   (ns)
=============================  ==============  ==============  ==============  ==============
u_sw/u_linebuf.u_ram0          1.870           1.914           -0.044          -0.021
u_sw/u_linebuf.u_ram1          1.857           1.916           -0.059          -0.018
u_sw/u_linebuf.u_ram2          1.848           1.916           -0.068          -0.032
u_sw/u_coef_in.u_ram0          1.879           1.919           -0.040          -0.017
u_sw/u_coef_in.u_ram1          1.846           1.916           -0.070          -0.009
u_sw/u_dither.u_ram            1.734           1.892           -0.158          -0.068
u_tables.u_dg0                 1.916           1.973           -0.058          -0.025
u_tables.u_dg1                 1.920           1.965           -0.046          -0.017
u_tables.u_dg2                 1.920           1.944           -0.024          -0.008
u_tables.u_pwm0                1.837           1.875           -0.038          -0.025
u_tables.u_pwm1                1.843           1.875           -0.033          -0.009
u_tables.u_pwm2                1.833           1.878           -0.045          -0.022
=============================  ==============  ==============  ==============  ==============

Cells and scan
--------------

Synthesis: 25,889 cells in ``lsc_sw`` and 2,665 in the top, 25,062 and 2,533 without buffers, ties and
macros (release 1.1: 24,869 and 2,521). Placed utilization 52.5 % (floorplan check), final 52.95 % over the
core (signoff-8). Chains: 12 of 343 flops in the partition,
and 145, 145, 145, 145, 143 (``pclk``) and 90, 90, 88 (``hclk``) in the top, as the floorplan check counts
them; no chain or scan pin was added.
