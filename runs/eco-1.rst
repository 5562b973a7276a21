Release 1.1: the status-event fix as a functional ECO
=====================================================

Release 1.0 carries each partition error event to ``STATUS`` as a ``pclk`` toggle that ``hclk``
samples through a two-flop synchronizer. Two events one ``pclk`` cycle apart make a 9.708 ns pulse of
the toggle, which the 20 ns ``hclk`` misses in about half of its phases, so two errors can leave
``STATUS.SRC_ERR`` clear. Release 1.1 replaces the toggle by a handshake (Prowler-LSC specification,
section Status events) and makes the change as an ECO on release 1.0's routed top. This record covers
the test that shows the fault, the ECO's steps, what failed on the way, and the figures of run
signoff-7 against run signoff-5.

The test first
--------------

The bench of release 1.1 (``eco/bench.patch``) plays stray frame starts on consecutive words at eight
``hclk`` phases, in a line and among dropped words, and coefficient frame starts on consecutive words
inside a line, and checks ``STATUS`` after each burst. ``make eco-bench-on-1.0`` runs it on release
1.0's RTL, where the errors and resets runs must fail (``runs/eco_bench_on_1.0.txt``):

::

  eco-bench-on-1.0: errors fails on release 1.0's RTL as it must, 1 lines with FAIL; the first:
  FAIL: burst of 2 stray frame starts in a line at hclk phase 0.301 ns: STATUS 0x00000008, expected SRC_ERR 1 and COEF_ERR 0
  eco-bench-on-1.0: resets fails on release 1.0's RTL as it must, 1 lines with FAIL; the first:
  FAIL: prst_n alone with the source toggle at 1 and hclk stopped until the pixel side is ready: STATUS 0x00000009, expected SRC_ERR 0 and COEF_ERR 0

Verilator stops a run at its first failure. In the simulator, which goes on, the errors run gave 22
failing checks on release 1.0: the source bursts at the phases 0.301 to 7.811 ns fail and those at 10.3
to 17.8 ns pass, about half, as the analysis says; every coefficient burst at those four phases fails
too. The resets run's failure is review row E1 (a pixel reset alone with the toggle at 1), and an AHB
reset alone with ``hclk`` stopped after an odd burst fails there as well.

Steps
-----

``make signoff`` builds and signs off release 1.0 unchanged, then runs the ECO from
``flow/eco/eco.mk``, which has no rule for release 1.0's files:

#. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy of the sources.
#. The patched top is synthesized with the flow's own script and settings.
#. ``flow/eco/scan_mirror.py`` gives that netlist release 1.0's scan cells, chain links and scan outputs,
   and names synthesis's gates apart, so that it differs from the layout only where the RTL changed.
#. ``flow/eco/eco.tcl`` on release 1.0's routed database, timed with release 1.0's sign-off parasitics:
   the router's netlist change (registers, blocks and ports paired by name, other nets proved equal);
   new inputs on a port's net moved behind its input buffer; each new flop clocked from a free-running
   leaf of its clock found by query, beside the status toggles (``pclk``) or the status synchronizer
   (``hclk``); new flops that are not synchronizer stages made scan flops; clock nets over the 0.5 ns
   slew limit given a repeater; new gates placed by relaxation on their start pins and kept out of the
   partition and macros; fill removed and the new cells legalized with every start cell locked; new
   inputs moved to the nearest net of their buffer tree; each new scan flop stitched between two chained
   flops of its own leaf; design and hold repair with every start cell and unchanged start net held
   (six buffers for slew and load, five for hold in run signoff-7);
   incremental global route of the changed nets, antenna repair, detailed route, fill, detailed route.
#. The flow's own final stage (extraction, netlist, DEF) and GDS merge.
#. The routed netlist proved equal to the patched RTL (equivalence, partition and SRAMs at their pins).
#. The sign-off command on ``signoff/lsc_top_eco.toml``, and every own check, the netlist simulations,
   the views, the hand-off folder, the hand-off SDC check and the Liberty revision timing of release 1.1.

What failed on the way
----------------------

These trials ran on the layout of run signoff-5 from working trees, in a scratch build, and are not in
the run table.

* The netlist change on the synthesized netlist as it is took 988 scan flops back to plain flops and
  removed 177 cells of the scan chains (output, input and slew buffers). The scan mirror step followed;
  the change then came to 32 cells added and one removed.
* A synthesized gate named like a buffer of the layout (``_3183_``) was paired with it by name and
  turned into a multiplexer. Synthesis's gates are now renamed before the change.
* The status toggles' leaf drove 7 of its 8 allowed sinks, and the leaves within reach had room for
  five flops, which put the stages of one synchronizer 129 um apart. The stages of a synchronizer now stay
  together, and a leaf buffer is added beside the toggles' leaf buffer on the same parent net (6 sinks
  then) when no leaf has room.
* Legalization moved three cones 190 to 321 um, because the centre of their loads fell inside the
  partition. Gates are now placed by relaxation and moved out of the partition and macros first.
* ``ahb_hresetn`` taken straight into the new ``pclk`` reset synchronizer could not be timed: the
  sign-off found 16.8 ns of arrival, the port's 10 ns AHB budget included, against 9.3 ns allowed
  within one ``pclk`` period. A second, ``pclk``-referenced arrival at the port with false paths was
  tried and refused by the sign-off (the reset crossing must reach a synchronizer everywhere, the
  ``hclk`` to ``pclk`` paths were left unbounded, and the false paths matched nothing). The RTL now
  takes the release from an ``hclk`` flag (review row E5), and the crossing is bounded like the others.
* A new gate hung on the port net of ``ahb_haddr[4]``, 1520 um from the port, and broke the antenna
  rule (cumulative ratio 843 against 200) through three rounds of repair. New inputs now go behind a
  port's input buffer, and later to the nearest net of the buffer tree.
* The sign-off's extraction found a reset buffer's fanout at 12, an input buffer's load at 0.33 pF
  (limit 0.30) and 2.66 to 2.85 ns of slew on two new nets (limit 2.507), where the flow's estimates
  were lower. Design repair on changed nets, with 30 % margins, and a placement that leaves buffer-tree
  nets out of the relaxation followed.
* Unlocking the start cells after legalization made the macros ``PLACED`` where they were ``FIXED``.
  Each start cell now gets its own status back.
* The frozen check listed the leaf buffer that the hclk repeater drives, and found no fill cell changed
  (fill is not part of the placement it compares). The configuration names that buffer and lists no
  fill.
* The bench found that a coefficient word with two errors raises two events one cycle apart, where the
  plan says one (review row E6). The partition keeps its release 1.0 layout, so the specification now
  says one event per error for coefficients, and the bench checks that the second event sets
  ``COEF_ERR`` again after an early clear.
* A first whole run (signoff-6, commit 084a1de) signed off release 1.0 again with the figures of run
  signoff-5, but its ECO stage stopped at once on a missing rule: the sign-off folder was defined after
  the rules that named it. In that run, make then rebuilt both levels of release 1.0 after their
  sign-off, for a reason that could not be traced afterwards. The ECO's rules moved to a makefile of
  their own with no rule for release 1.0's files, and ``make signoff`` now checks that release 1.0's
  layout files are unchanged at its end.

Run signoff-7
-------------

``make signoff RUN=signoff-7`` ran from a clean build folder at commit b68425b in 80 minutes on 8
threads. The tree held one modified report that the run itself rewrites
(``runs/lsc_top_views_compare.txt``), so the hand-off manifests name the commit as
``b68425b8c25b-dirty``. Release 1.0 came out with exactly the figures of run signoff-5, and its files
were unchanged at the end of the run.

::

  SIGNOFF PASS lsc_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS lsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  eco: start layout of 58746 cells and 5573 nets
  eco: 31 cells added, 1 removed: _2007_ (sg13g2_inv_4)
  eco: leaf buffer clkbuf_eco_leaf_0_pclk added on clknet_6_6__f_pclk beside clkbuf_leaf_43_pclk, which then drives 6 sinks
  eco: clknet_0_hclk slew 0.596 ns at clkbuf_leaf_0_hclk/A, over 0.50 ns: clkslew_clknet_0_hclk added
  eco: coef_err_pending$_DFF_PP0_ stitched into chain 13 between pwr_sw_idle$_DFF_PP1_ and src_err_toggle$_DFF_PP0_
  eco: src_err_pending$_DFF_PP0_ stitched into chain 12 between bist_read\[0\]$_DFF_PP0_ and bist_read\[1\]$_DFF_PP0_
  eco: u_ahb.ahb_reset_done$_DFF_PN0_ stitched into chain 18 between u_ahb.u_regs.coef_error$_DFF_PN0_ and u_ahb.u_regs.src_error$_DFF_PN0_
  eco: repairs added 11 cells
  eco: 0 antenna violations after fill
  Verdict: EQUIVALENT (exit 0)            (routed ECO netlist against the patched RTL)
  SIGNOFF PASS lsc_top_eco: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       pins, pin_order, outline, placement, clock_tree: 0 changes outside the listed exceptions
  PASS  goals        cells_added 44 (at most 160), cells_moved 0 (at most 0), nets_rerouted 184 (at most 400)
  PASS  mutants      all 28 of 30; control 19 of 20

The new flops sit on free-running leaves, within the tree's own range (own clock tree check, func mode):

::

  clock_tree: func slow new sink src_err_pending$_DFF_PP0_/CLK on pclk, latency 1.713 to 1.930 ns
  clock_tree: func slow new sink u_return_sync.meta[0]$_DFF_PP0_/CLK on pclk, latency 1.674 to 1.886 ns
  clock_tree: func slow new sink u_ahb.ahb_reset_done$_DFF_PN0_/CLK on hclk, latency 1.689 to 1.892 ns
  clock_tree: func slow pclk over 4870 sinks: insertion 1.589 to 2.011 ns (limit 3.0), skew 0.422 ns (limit 0.60) PASS
  clock_tree: func slow clock slew at most 0.306 ns over 6971 pins (u_tables.u_pwm1.u_macro/A_BIST_CLK), 0 over 0.500 ns PASS

``signoff run --release`` on ``signoff/lsc_top_eco.toml`` then passed on the same build at commit
f409663, which holds the recorded figures (run release-2):

::

  PASS  drc          3 of 3 items passed, 688 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lsc_top_eco: 32 passed; not applicable: rebuilt, faults

The clock tree check holds every clock pin to the SDC's clock-path limit when one is given. On release
1.0's layout with the 0.5 ns limit it fails, as it must:

::

  clock_tree: func slow slew 0.596 ns at clkbuf_leaf_0_hclk/A over 0.500 ns
  clock_tree: func slow clock slew at most 0.596 ns over 6958 pins (clkbuf_leaf_0_hclk/A), 1 over 0.500 ns FAIL

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures are those of run signoff-5, which signoff-7 repeated.

=============================================  ==========================  ==========================
Figure                                         Release 1.0 (signoff-5)     Release 1.1 (signoff-7)
=============================================  ==========================  ==========================
``lsc_sw`` setup / hold                        0.875 / 0.061 ns            the same layout
``lsc_top`` setup / hold (partition view)      0.954 / 0.078 ns            0.954 / 0.077 ns
Flat setup / hold, slow                        0.841 / 0.148 ns            0.841 / 0.145 ns
Flat setup / hold, fast                        2.952 / 0.043 ns            2.952 / 0.043 ns
Flat shift setup, slow / fast                  2.748 / 7.110 ns            2.714 / 7.090 ns
pclk insertion, slow                           1.588 to 2.009 ns           1.589 to 2.011 ns
pclk insertion, fast                           0.695 to 0.953 ns           0.695 to 0.954 ns
pclk skew, slow / fast                         0.421 / 0.259 ns            0.422 / 0.259 ns
hclk mean arrival, slow                        1.787 ns                    1.749 ns
Clock slew, slow, worst pin                    0.596 ns                    0.306 ns (limit 0.5)
IR drop, top VDD / VDD_SW / VSS                0.134 / 0.183 / 0.242 %     0.134 / 0.183 / 0.242 %
DRC, LVS, router, antenna                      clean                       clean
Top cells (logic) / registers                  2,483 / 1,014               2,521 / 1,023
Utilization of both levels                     53.11 %                     53.14 %
Scan chains 12, 13 / 18 (other chains alike)   145, 145 / 89 flops         146, 146 / 90 flops
Coverage, top, lines / branches                99.57 / 98.63 %             99.57 / 98.65 %
Mutants, top, all / control                    28 of 30 / 18 of 20         28 of 30 / 19 of 20
Workload power, top (typical)                  67.4 mW                     67.5 mW
=============================================  ==========================  ==========================

The flat figures are the partition's paths in both releases. The hclk repeater took 38 ps off the
hclk mean arrival, which the port budgets follow. The hand-off SDCs read alone on the release's netlist
lie within 0.011 ns of the sign-off in every mode and corner (``runs/sdc_check_1.1.txt``), and the
top's views within 0.015 ns of flat timing, 126 arcs in func mode and 132 in shift mode
(``runs/lsc_top_views_compare_1.1.txt``).

The cell Liberty revisions, timed once on release 1.1's sign-off netlist and SPEF in func mode
(``runs/liberty_revision_1.1.txt``):

=======  ===================================  ===================================
Corner   Platform copy, 0.1.3 (sign-off)      Kit, 0.1.4 (flow)
=======  ===================================  ===================================
slow     setup 0.954 ns, hold 0.162 ns        setup 0.929 ns, hold 0.145 ns
fast     setup 2.924 ns, hold 0.077 ns        setup 2.905 ns, hold 0.067 ns
=======  ===================================  ===================================

Still open
----------

* Surviving mutants of release 1.1's top: 15 (the new reset synchronizer's test-mode bypass, which the
  bench never enters), 20 (the configuration crossing's clock gate stuck open, a power saving only) and
  control 112 (the table request decode, release 1.0's 111). The last loads ``selected`` in idle cycles
  where nothing reads it, since the read data is captured three states after the cycle that saw the
  request and loads it again then; no port can show it. The ``ahb`` run reads one entry of each of the
  six tables back to back in changing orders, the only port behaviour that ``selected`` feeds. Release
  1.0's control mutant 99 (``sw_idle`` terms) was a bench gap, and a port check of ``pwr_sw_idle``
  while the inputs wait with a ready output high now catches it in 11 of the 12 runs.
* Hold repair on the changed nets added five ``sg13g2_buf_1`` cells (``hold*``), not the kit's delay
  cells that the plan names; the repair picks its own cell and was not limited to delay cells. The
  ECO's hold slack is +0.077 ns at the fast corner in every mode, shift included.
* Mutant 112 is unreachable, but no bench assertion shows it: the assertion would have to watch
  ``u_tables.selected`` inside the design, which the sign-off's design check bars the bench from. The
  port-level read-back check stands in, and the reasoning above is the mutant's listed reason.
* The single-reset cases run at chosen ``hclk`` phases, not at every phase, and an AHB reset with
  ``hclk`` stopped is played only with ``hclk`` restarting within one period of the release.
* The bench assumes that an input raises its event on the edge after the word is taken, which the
  specification does not state as a latency of its own.
