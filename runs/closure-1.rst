Run closure-1: release 2.0 closed at its outline with spare sets
================================================================

What was run
------------

At commit 9090594 on one development build, whose layout stages ran again where their inputs' content had
changed: ``make 1k-layout NUM_CORES=8`` (both levels from the frozen RTL in ``build/1k/base``, then
release 1.3's spare step into ``build/1k``, about a minute), ``signoff run --record`` on ``lsc_sw_1k`` and
then on ``lsc_top_1k`` (17 and 9 minutes), ``make GRADE=1k RELEASE=2.0 release-checks
HANDOFF_RUN=closure-1``, which ran every own check of release 1.4 on the derivative and wrote the
hand-off folder (36 minutes), and ``make final-equiv``. This is not the release run: ``make signoff`` over
releases 1.0 to 2.0 from a clean checkout has not run.

Release run release-7: ``signoff run --release`` on ``signoff/lsc_sw_1k.toml`` and then on
``signoff/lsc_top_1k.toml`` (with the partition's ``--release`` folder as ``signoff_out``), from a clean
checkout of commit d4388f8 on this build, whose layout files are those of 9090594: SIGNOFF PASS for both
(30 and 31 passed, 8.4 and 8.0 minutes), with the top's ``levels`` check on the partition's release run.
The partition's release run notes that the kit's extra DRC rules were not run, since the sign-off leaves
them out of a release of over 10,000 cells; the partition's sign-off of run closure-1 ran them.

The layouts and sign-off runs between run derivative-1 and this one, each judged on the flow's own flat
timing before a sign-off run, are summed up below.

Verdicts
--------

================  =============================  ============================
Configuration     Verdict                        Setup / hold (ns)
================  =============================  ============================
``lsc_sw_1k``     SIGNOFF PASS, 29 passed        +0.208 / +0.070
``lsc_top_1k``    SIGNOFF PASS, 30 passed        +0.440 / +0.087
================  =============================  ============================

Workload power at the typical corner (no target): 58.906 mW for the partition and 78.951 mW for the
block. Both goals of the top held: ``bench_line_cycles`` 1,036 and ``bench_line_cycles_512`` 524, and
the die area of 4,645,786 um2 (at most 4,664,000).

Outline and spare sets
----------------------

The die is 2726.4 x 1704.0 um, where cells, spare sets and macros of both levels fill 53.36 % of the core
(4.373 mm2; partition cells 0.526 mm2 and macros 1.213 mm2, top cells 0.117 mm2 and macros 0.478 mm2).
A die of 2731.2 x 1707.0 um, which 53 % gives by the estimate, was laid out first: its core's 435th row
put a ground rail in the 28 um strip north of the partition under no TopMetal2 ground strap, and the top's
sign-off failed drop at 1.394 % of VSS (16.7 mV at ``input295``, 739.6, 1671.0 um). With 434 rows the
grid's strap at the core's north edge is a ground strap again, and the top's drop is 0.286 %.

Spare sets, release 1.3's content, names and pitch (``runs/spare_report_2.0.txt``):

==========  ===========================  =======  =========  ======================================
Level       Sets                         Cells    Area       Farthest cell from a set (mean, 95 %)
==========  ===========================  =======  =========  ======================================
Partition   52 sets, 3 parts (14 x 7)    807      10,897     193.1 um (64.2, 101.1)
Top         22 sets, 14 parts            456      6,412      246.3 um (86.3, 155.7)
==========  ===========================  =======  =========  ======================================

Areas in um2. Release 1.4 had 48 and 34 sets (121.5 and 200.0 um). The partition's grid of 14 x 7 points
keeps release 1.3's pitch (163.6 x 169.0 um against 162 x 180) on its larger core; a point on an SRAM or
within 10 um of one has no set. On the first layout the cells in the gaps of the partition's north row of
SRAMs and in the 20 um channel above it lay up to 427.3 um from a set, so each gap now holds a part of a
set. Parts in the channel were tried too, but their tie routing changed the antenna areas of pins in the
partition's LEF, which must stay the layout's from RTL byte for byte, so the channel has none and its input
buffers are the farthest cells.

Worst path of run derivative-1, its cause and fix
-------------------------------------------------

Run derivative-1's worst flat path (+0.043 ns, func slow, sign-off parasitics) ran from coefficient bank
1's read-data register ``u_sw/u_coef_in.u_ram1.rdata[37]`` to ``u_sw/u_calib.product_first[0][20]``:

- Clocks: launch at 2.188 ns, behind the partition's clock gate, the bank's read gate and an inverter
  pair; capture at 1.872 ns (10.567 less the period), behind the matrix product gate. The launch was
  0.316 ns later, of which 0.142 ns came back as reconvergence credit.
- Cells and wires: the register (``sg13g2_sdfrbpq_1``) drove 0.159 pF with 1.006 ns of slew, 1.070 ns of
  clock-to-output, and the first gate (``sg13g2_a22oi_1``) took 0.933 ns at that slew. The rest was 21
  gates of 0.1 to 0.5 ns.
- Placement: bank 1 sits in the south-west corner with its pins north, and its read-data registers lie in
  a row beside them (y 363 to 374 um, x 7 to 1066 um). Bank 0 is at the east end of the north row, its
  registers at y 790 to 805 um. The color matrix (487 cells) lies between them, x 1131 to 1574 um and
  y 8 to 480 um, about 840 um from either row of registers. This path's register stood at (627.8, 370.4)
  um and its first gate at (1494.7, 438.5) um: 870 um of unbuffered wire.

The cause is the long wire, which the flow's extraction read about 0.1 ns faster than the sign-off's. The
matrix reads both banks, so moving it only moves the wire to the other bank. The fix is at placement:
wires over 500 um are buffered in the partition (``MAX_WIRE_LENGTH``). The same end now has +0.775 ns.
The RTL was not changed, and the freeze stays at 1cbce53.

Flat timing of both levels (sign-off parasitics)
------------------------------------------------

=========  ==========  ==========  ==========  ==========
Mode       Setup slow  Hold slow   Setup fast  Hold fast
=========  ==========  ==========  ==========  ==========
func       +0.183      +0.219      +2.066      +0.055
standby    +0.183      +0.219      +2.160      +0.055
shift      +1.829      +0.219      +5.986      +0.055
capture    +0.183      +0.219      +2.066      +0.055
=========  ==========  ==========  ==========  ==========

The worst setup end is coefficient bank 1's read into ``u_sw/u_coef_in.u_ram1.rdata[47]``, then the
outputs ``scan_out[6]`` and ``scan_out[0]`` (+0.190 and +0.193 ns). Release 1.4 had +0.187 ns. Hold at
the fast corner is +0.055 ns in every mode, into the error macro's BIST data pins.

Clock
-----

====================  ====================  ====================
Figure                Slow                  Fast
====================  ====================  ====================
Insertion             1.673 to 2.255 ns     0.708 to 0.999 ns
Skew                  0.581 ns              0.291 ns
Clock slew (worst)    0.446 ns              0.160 ns
====================  ====================  ====================

SRAM clock minus its earliest read-data register, all 12 ahead at both corners:

==================  ==========  ==========
Macro               Slow (ns)   Fast (ns)
==================  ==========  ==========
Line buffer 0       -0.090      -0.013
Line buffer 1       -0.069      -0.018
Line buffer 2       -0.086      -0.030
Coefficient bank 0  -0.118      -0.047
Coefficient bank 1  -0.098      -0.012
Error macro         -0.204      -0.057
Degamma 0           -0.237      -0.105
Degamma 1           -0.164      -0.057
Degamma 2           -0.121      -0.038
PWM 0               -0.112      -0.031
PWM 1               -0.166      -0.067
PWM 2               -0.165      -0.066
==================  ==========  ==========

Skew stays above the aim of 0.5 ns, at 0.581 ns against run derivative-1's 0.562. The registers of both
levels lie within 0.2 ns of each other; the earliest sink is the error macro (1.892 ns late, 1.673 ns
early), 0.204 ns ahead of its read-data registers, and the latest are the partition's BIST registers at
2.255 ns. The tree step holds the partition's SRAM clocks 0.12 to 0.16 ns ahead, but its smallest delay
buffer (``sg13g2_buf_8``, about 0.1 ns) would leave the error macro less than the 0.12 ns that its read
needs, so it stays at 0.2 ns. The 5 % derate over an insertion of about 2 ns accounts for some 0.2 ns of
the figure.

Between run derivative-1 and this run the clock steps changed:

- The buffered wires changed the partition's tree, and the tree step then failed on a macro whose clock
  pins lay on two nets. Delay buffers are now judged for each clock net of a macro.
- A late SRAM gets its shared leaf sized back up first, and only then a leaf of its own on a net up its
  own branch of the tree. A first version chose that net from the whole tree and hung a coefficient bank's
  clock behind another clock gate. The sign-off's RTL check caught it (2 macro inputs differ from the RTL)
  and its gate-level runs failed.
- At the top, the routing stage's clock step sized up leaves serving two or three tables until one led
  by 0.045 ns at the fast corner, which took the others 0.22 to 0.24 ns ahead at the slow corner (skew
  0.591 ns on an earlier layout of this outline). Its margins are now the tree step's minimum, 0.06 ns
  slow and 0.03 ns fast.

Own checks of release 1.4 on the derivative
-------------------------------------------

``make GRADE=1k RELEASE=2.0 release-checks`` ended with exit 0:

- Utilization 53.36 % of the top's core (4.373 mm2), with the spare sets; a die 1 % smaller in each
  direction fails at 54.47 % (``make utilization-probe``). Floorplan on the final top: channel 75.56 um
  (at least 56.66), east leg 365.92 um (at least 360); a 100 um channel and a 400 um east leg each fail.
- Spare checks pass; 91 unused spare flops with their clocks tied low, none on a chain, and a spare flop
  moved onto a real clock fails the census.
- TopMetal2 spacing: 0 lines breaking the rule. Static drop: top 0.286 %, partition 0.072 %.
- Gate-level checks: 20 scan chains pass (5,161 flops) and a chain one flop longer fails; isolation with
  32-line frames of 1,024 LEDs passes (0 unknown), and so does the isolation bench's standby run (narrow
  frames, a pending event, mid-frame resets); each fails with VDD_SW off before the clamps close; reset
  state known, with ``ID`` 0x4C534B01.
- The top's views against flat timing: 126 arcs in func and 132 in shift, largest difference 0.013 ns.
- Hand-off SDC against the sign-off, largest difference 0.106 ns (func and capture, slow), within 2 % of
  the period. Worst paths by mode at the slow corner: ``u_iso_sync.stored`` to ``scan_out[6]`` (func,
  capture), ``scan_in[9]`` into the partition (standby), ``prst_n`` to ``u_cfg_cdc.stage_set[17]`` (shift).
- Pin table ``runs/lsc_top_pins_2.0.rst``: all 510 signal pins have release 1.4's names, directions,
  layers and edges; their order along an edge differs, as the interface now says.
- Port comparison with release 1.4 (``runs/port_compare_2.0.txt``): 8 of 12 runs equal at both levels,
  the other four differing first where stated (``DST_WIDTH`` read-back in ``ahb``, a bank word above 511
  in ``bist``, and the wider configuration set's random start in both ``resets_sweep`` runs, which are
  compared no further).
- Power (typical corner, workload run, no target): partition 58.906 mW, top's own 20.044 mW, block
  78.951 mW, macros 47.355 mW of it (``runs/power_breakdown_2.0.txt``). The SRAM accesses counted come
  to 59.811 mW, so the block with the SRAMs by access is 91.41 mW (``runs/macro_access_2.0.txt``). Standby
  power of the VDD domain 1.844 mW (``runs/standby_2.0.txt``).
- ``make final-equiv``: both final netlists EQUIVALENT to the frozen RTL.

Mutants
-------

The sign-off's mutant check, with the BIST run's new first-read test (``bist_first_read``), caught 29 of
30 and 19 of 20 in ``lsc_sw_1k`` (survivors 26, 91) and 30 of 30 and 17 of 20 in ``lsc_top_1k`` (92, 96,
97), and 29 of 30, 19 of 20, 29 of 30 and 17 of 20 in release 1.4's configurations, as before. These
runs used the bench before a last edit of the new test, which only counts its errors. The proofs settle
all but one (``make mutant-proofs-2.0``, ``make mutant-proofs-1.4``, every verdict as expected, each
claim with a control seen to fail):

- Partition 26 and 91: equivalent at the top's ports and at ``vid_ready``.
- Top 96: equivalent as the top takes the partition's return; the first-read test passes on it, as the
  proof says, and fails with a read on the third edge after the resets.
- Top 97: the line buffer half by the equivalence tool, and the resampler half, open since release 1.4,
  by the model checker (5 s on release 2.0, 7 s on release 1.4; its control fails at step 101).
- Top 92 stays open on both releases: no bench test can reach the state where it differs with steps of
  0x0800 and more, and the model checker gave no answer in 900 s with the steps constrained.

No violation was left at sign-off, so no ECO ran on the routed layouts beyond the routing stage's own
repair and resizing on the detailed routes.

Not run or open
---------------

- ``make signoff`` over releases 1.0 to 2.0 from a clean checkout, and ``--release`` on its build.
- Skew above the aim, as above. Flat setup +0.183 ns, short of release 1.4's +0.187 ns.
- The top's grid leaves the strip north of the partition to the strap at the core's edge, which only the
  sign-off's drop check looks at.

