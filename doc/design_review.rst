Prowler-LSC design review
=========================

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through them. A second review of the plan
followed, with cases found by reading alone. Each finding below has its
failing case, its severity, the fix (or the reason for none) and the bench run
or layout run that covers it. Bench runs are named by their ``+test=`` value. Status is closed when the
covering run passes on the current design, and open otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One configuration copy at frame start serves two overlapping frames. The
       last output lines of frame *f* are made after ``vid_frame_start`` of
       frame *f* + 1, so a ratio change resamples them with the new step.
     - medium
     - Snapshot of the whole set at ``vid_frame_start``, used by the output
       side from the same frame's first output line.
     - ``ahb`` (frames case, back-to-back frames with a change written right
       after a frame start)
     - closed
   * - R2
     - Four-tap Lagrange weights at phase 1/2 are (-1/16, 9/16, 9/16, -1/16),
       so a line (1023, 0) bins to 575 and not 512.
     - medium
     - ``H_TAPS`` is 2 or 4. At ``H_STEP`` = 0x2000 the weights are
       (0, 1/2, 1/2, 0).
     - ``binning``, against the model's exact average
     - closed
   * - R3
     - Negative weights overshoot at a full-scale edge, -40 or 1079, which wraps
       at the degamma address.
     - medium
     - The resampler saturates to 0..1023.
     - ``upscale`` with full-scale edges
     - closed
   * - R4
     - A synchronizer on ``ahb_hresetn`` makes the first transfer after its
       release end OKAY while the slave is still in reset. The write is lost.
     - high
     - ``ahb_hresetn`` is used as delivered in ``hclk``, and synchronized only
       toward ``pclk``.
     - ``resets``, access in the first cycle after each reset
     - closed
   * - R5
     - A table access while ``prst_n`` is low hangs the bus, or ends OKAY with
       the write dropped.
     - high
     - A synchronized pixel-ready flag ends such an access with ERROR.
     - ``resets``, table access during ``prst_n`` and ``prst_n`` during a
       waiting access
     - closed
   * - R6
     - The partition's cell ceiling was read as 16,000, too low for four taps.
     - none
     - No change. The partition's ceiling is 48,000 and the top's 16,000.
     - not applicable
     - closed
   * - R7
     - With gapless output lines no table cycle is free, so an AHB table read
       waits a whole frame.
     - medium
     - The resampler leaves one cycle free at every output line start.
     - ``upscale``, table reads during continuous 2x video with the wait bound
       asserted
     - closed
   * - R8
     - An asynchronous reset moves table pins inside the macro's setup and hold
       window, and an always-on table is corrupted.
     - medium
     - Partition reset made by ``pclk`` flops, a top register before every
       table pin, no asynchronous reset on pin registers or on the AHB side's
       table address and data.
     - ``resets``, each reset during table writes at several phases, tables
       read back
     - closed
   * - R9
     - The cell ceilings are twice the plan, so an oversized netlist would still
       pass the size check.
     - high
     - No change to the ceilings. The outline and the utilization check hold
       the floorplan.
     - floorplan check in CI, utilization of both levels (49 to 51 %, runs
       place-2 and layout-4)
     - closed
   * - R10
     - TopMetal2 over the L carried only VDD, so VSS taps in the south and east
       had no strap and the two grounds were apart.
     - high
     - VDD and VSS interleaved over the L, VDD_SW and VSS over the partition,
       each tap on a strap of its own net.
     - sign-off grid, LVS and IR at both levels, TopMetal2 spacing check
       (run signoff-4)
     - closed
   * - R11
     - A column of three line buffers leaves 111 um for pin channels that need
       about 160 um, and global routing fails.
     - medium
     - Two macro rows with pins toward the middle, with a gap at mid-south for
       the clock and lookup pins.
     - placement and global route of ``lsc_sw`` with no overflow (run
       layout-3)
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``prst_n`` falls just before an edge while an AHB table write is
       granted. It clears the grant asynchronously, the unreset pin registers
       take write enable with a mixed address, and an unrelated entry is
       overwritten.
     - high
     - The table logic that feeds the pin registers is reset synchronously,
       from ``prst_n`` synchronized on both edges. The partition's reset and
       the isolation enable change only on ``pclk`` edges.
     - ``resets`` and ``resets_sweep``, reset in each cycle of a table write,
       whole table read back
     - closed
   * - S2
     - ``ahb_hresetn`` during a table write that waits on the ``pclk`` side.
       The first transfer after the reset reloads the address and data
       registers, and the old request writes D1 at A2.
     - high
     - The address and data registers are held, and the first transfer waits,
       until a synchronized flag shows no request pending in ``pclk``. The
       flag's synchronizer resets to busy.
     - ``resets``, ``ahb_hresetn`` with a write pending, new write in the
       first cycle after
     - closed
   * - S3
     - Configuration copied at two points from live registers. Software writes
       just after frame *N* starts, and frame *N* runs with the old width and
       the new ratio.
     - high
     - One coherent snapshot of the whole set at ``vid_frame_start``, loaded
       into the output side at the same frame's first output line.
     - ``ahb`` (frames case)
     - closed
   * - S4
     - Input enable changed only at ``vid_frame_start``, so standby entry after
       the last frame never sees the input disabled, and a mid-frame reset
       leaves the source stuck.
     - medium
     - A cleared enable applies at once between frames. ``pwr_sw_idle`` needs
       both ready outputs low. After reset or enable the ports take and drop
       words until a frame start.
     - ``standby``
     - closed
   * - S5
     - Power-up with the partition reset low from the first ``pclk`` edge and
       the clamps closed. The partition's clock is gated, so its registers
       see no edge while their reset is low, and a simulation from a random
       start keeps a stale frame marker that advances the frame index when
       the clamps open (the first frame then dithers with the second frame's
       offset). Found by the netlist simulations from random starts.
     - medium
     - The partition's clock gate also opens while the pixel reset is low.
     - sign-off netlist simulations from three random starts; the ``stalls``
       run from 40 random starts on the RTL
     - closed

Release 1.1 review
------------------

The plan for the status-event fix of release 1.1 was reviewed in the same way
before the ECO was written. E5 and E6 were found while the ECO was built and
its bench written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A ``prst_n``-only reset clears the ``pclk`` toggle from 1 to 0 while
       ``PCLK_READY`` still reads high in ``hclk``, so the edge detector
       sets ``STATUS.SRC_ERR`` with no event. With ``hclk`` stopped during
       the reset it happens every time.
     - high
     - The toggle and the returned copy's synchronizer follow only the
       ``pclk`` copy of the AHB reset. ``prst_n`` clears only the pending
       flag.
     - ``resets`` (``prst_n`` alone with the toggle at 1, ``hclk`` stopped
       and at four phases), which fails on release 1.0
     - closed
   * - E2
     - Hooking the new flops to the nearest ``pclk`` leaf can pick the
       partition's gated clock (about 1 ns less latency, so the flat skew
       passes 0.6 ns and the handshake stops in standby) or a macro's leaf.
     - medium
     - The ECO takes the leaf of the status toggles by query, or a leaf
       buffer added on the same parent net where that leaf is full. Leaves
       of gated clocks and macros are never candidates.
     - own clock tree check with the new sinks' latency; ``standby`` (an
       event pending when ``pwr_iso_en`` rises)
     - closed
   * - E3
     - The ECO steps had no hold repair, and a new scan link between flops on
       different leaves can fail hold in shift mode at the fast corner.
     - medium
     - Each new scan flop is stitched between two chained flops of its own
       leaf. Hold repair adds cells on changed nets only (five small
       buffers in run signoff-7, where the plan named delay cells).
     - ECO sign-off slack in shift and capture at the fast corner; scan
       shift simulation through every chain
     - closed
   * - E4
     - An event in the first ``pclk`` cycles after ``ahb_hresetn`` rises is
       dropped, against the rule that the next event after a reset reaches
       ``STATUS``.
     - low
     - The specification defines the end of an AHB-only reset for the
       status path and says that events before it are dropped (see E5 for
       its length).
     - ``resets`` (events on both sides of that end)
     - closed
   * - E5
     - ``ahb_hresetn`` taken straight into the ``pclk`` reset synchronizer
       cannot be timed. The port carries its AHB budget (10 ns against
       ``hclk``), and a crossing into ``pclk`` must be bounded by 9.708 ns,
       so the sign-off found 16.8 ns of arrival against 9.3 ns allowed.
     - medium
     - An ``hclk`` flag falls with ``ahb_hresetn`` and rises on the first
       ``hclk`` edge after it, and the ``pclk`` synchronizer takes the flag.
       The release then crosses from a register like every other crossing.
       The end of an AHB-only reset for the status path becomes at most one
       ``hclk`` cycle and three ``pclk`` cycles after ``ahb_hresetn`` rises,
       where the plan gave three ``pclk`` cycles.
     - ECO sign-off (constrained, crossings, slack); ``resets``
     - closed
   * - E6
     - The plan says that a coefficient word with two errors raises one
       ``coef_err_event``. ``lsc_coef_in``, which keeps its release 1.0
       layout, raises one for each error, one cycle apart, and the handshake
       delivers the second after the first's round trip, so a clear in
       between sees ``COEF_ERR`` set again.
     - low
     - None in releases 1.1 to 1.3, since the partition was frozen for
       release 1.1's ECO; their specification and interface say one event
       per error for coefficients, and one per word for video. Release
       1.3.1 fixes it in metal: the D pins of the pending-error counter move
       onto a spare tie-low net, so each word raises one event.
     - ``errors`` (the two-error coefficient word cleared early, and the
       ``coef_double`` case); from release 1.3.1 the ``errors`` and
       ``coef_pairs`` runs (every pair of errors, alone and on consecutive
       words) and release 1.3.1's sign-off (run signoff-11)
     - closed

Release 1.2 review
------------------

Rows G1 to G5 are the findings on the plan of release 1.2, the 115 MHz
grade, each with the change it made and the check or run that covers it.
Three of the five changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The grade adds flops and repair cells to a core that release 1.1
       already fills to 53.14 %, and only about 13,400 um2 (about 210 scan
       flops) is left below 53.5 %. One register stage cut at the partial
       products (2 x 90 bits in the resampler, 207 bits in the calibration)
       is 387 flops, about 24,600 um2, and reaches 53.6 %.
     - medium
     - The specification derives the area budget. Stages are cut where the
       path is narrowest (after an adder tree), and cells off the critical
       paths are downsized to pay for repairs. The partition's 12 chains have
       684 free places, so no scan pin is added.
     - trial synthesis and placement of the grade with the utilization
       script; scan shift simulation through every chain at the grade
       (signoff-8)
     - closed
   * - G2
     - With the BIST, power-control and scan ports budgeted at half the
       period, the test controller's budget falls from 4.854 to 4.348 ns, so
       a 4.6 ns chip path that met release 1.1 fails at the grade.
     - low
     - The ports that have no budget in ns in the requirements keep release
       1.1's delays in ns (4.854 ns for BIST, scan and test inputs outside
       shift), and the integration notes say so.
     - hand-off SDC check of the grade; Prowler-LSC integration notes,
       section Release 1.2: the 115 MHz grade
     - closed
   * - G3
     - A grade with more LEDs per line cannot be built, because the
       coefficient banks and the error macro hold 512 words.
     - low
     - The grade's purpose is faster refresh (a 512-LED line in 4.59 us
       instead of 5.13 us). Lines stay at most 512 LEDs.
     - not applicable
     - closed
   * - G4
     - A workload run at 9.708 ns would give the grade's power and static
       drop 1.117 times too low.
     - low
     - None in the design, because the bench takes its period from the
       design files, which give 8.695 ns for the grade. The run record gives
       the workload power at both periods. Release 1.1's worst drop
       (0.242 %) is under a third of the limit.
     - sign-off ir of the grade; workload power at both periods in the
       grade's sign-off record
     - closed
   * - G5
     - ``coef_ready`` looks short of its 5.3 ns output budget. From the
       ideal edge it has 8.695 - 5.3 - 0.3 = 3.095 ns, and 2.5 ns of launch
       latency, then its clock to output and the clamp, leave -0.26 ns.
     - none
     - None. Port budgets count from the mean clock arrival at the port
       registers, so the launch latency is not spent from the 3.095 ns. The
       specification gives the budgets of both ready outputs.
     - trial timing, run trial-g115-1 (``coef_ready`` +0.180 ns and
       ``vid_ready`` +0.267 ns at 8.695 ns on release 1.1's layout); the
       grade's sign-off port paths
     - closed

Release 1.3 review
------------------

Rows S1 to S5 are the findings on the plan of release 1.3, spare cells for
metal-only changes, each with the change it made and the check or run that
covers it. To keep them apart from the second review's rows of the same
names, cite them as release 1.3 rows S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spare scan flops on no chain. The chain-length record of the scan
       shift simulation counts every scan flop in both netlists and fails
       when the count exceeds the stitched flops, and the floorplan check
       fails any scan flop off a chain.
     - high
     - Spares stay scan flops, so that a used spare can be stitched and the
       block stays full scan. Both checks count unused spares apart (named
       ``spare_*``, clock tied low) and still fail on any other scan flop off
       a chain.
     - the scan shift simulation's chain-length record and the floorplan
       check on release 1.3, each seen to fail once on a spare with its
       clock connected (run signoff-9)
     - closed
   * - S2
     - A spare flop with its clock tied low and its reset inactive stays
       unknown in the four-state isolation run, which fails on any unknown
       top flop before isolation.
     - high
     - The spare flop's reset is tied low (asserted), so its output is a
       known 0. A metal change that uses the flop reties it.
     - isolation simulation with 32-line frames on release 1.3's final
       netlists (run signoff-9)
     - closed
   * - S3
     - A set within 160 um of every cell is not possible in the top. The
       channel of clamps and lookup registers above the tables is full, so
       its cells are up to about 700 um from the nearest top set, and 14
       sets over about 0.75 mm2 of the L give a pitch of about 230 um.
     - medium
     - 20 top sets, two columns in the east leg and two at each end of the
       table row, and parts of sets where sites are free in the channel and
       above the partition. The spare report gives each cell's distance to
       its nearest spare.
     - the spare report (run signoff-9)
     - closed
   * - S4
     - The set arithmetic was short. A set is 15 cells and 201.4 um2, not 14
       cells and 190 um2, so 62 sets are 12,487 um2 and give 53.29 %.
     - low
     - Figures corrected to 68 sets, 1,020 cells and 13,695 um2 (0.37 % of
       the core), plus the parts of sets (Prowler-LSC specification, section
       Release 1.3: spare cells for metal-only changes).
     - utilization script on release 1.3 (run signoff-9)
     - closed
   * - S5
     - The ``ID`` change of release 1.3.1 ORs a bare decode of index 0 into
       the read-data register's input, so a table read that completes while
       the bus shows index 0 would return bit 0 set.
     - low
     - The decode carries the whole register-read condition (state, accept,
       register region, no error, read, index 0). The mapping on release
       1.3's final netlists uses an existing register-read decode net and
       two spare cells.
     - release 1.3.1's bench: ``ID`` reads after reset, beside writes and
       behind a table read at 0x4000 that completes while the ``ID`` read
       waits (``ahb`` and ``id`` runs), failing on release 1.3
       (``runs/metal_eco_bench_on_1.3.txt``); release 1.3.1's sign-off (run
       signoff-11)
     - closed

Release 1.4 review
------------------

Rows P1 to P4 are the findings on the plan of release 1.4, power recovery on
the 115 MHz grade, each with the change it made and the check or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The largest lever of the first plan was already in release 1.3.1. At
       a vertical phase of 0 both line selects name one buffer, so one macro
       is read per pixel, and tables, error reads and coefficient reads are
       enabled only when used. The macros come to about 492 pJ per pixel
       (47.5 mW), all needed but the error write on a frame's last line, so
       the 7.5 mW must come from the logic and the clock (about 41 mW in the
       sign-off's figure).
     - high
     - The breakdown of release 1.3.1 was measured first, with the SRAM
       accesses counted. The levers are clock gates on registers that hold,
       operand holding in the four-tap filter at phase 0 and in cycles
       without valid data, the clock tree, and sizing.
     - run record power-1 (``runs/power_breakdown_1.3.1.txt``,
       ``runs/macro_access_1.3.1.txt``)
     - closed
   * - P2
     - Gating the SRAM clocks lowers the sign-off's figure by about 7.2 mW
       with no real saving. The figure books a macro's energy as the enable
       state's probability times the clock pin's toggle rate, and a disabled
       edge already costs almost nothing.
     - high
     - Every SRAM clock pin (``A_CLK``, ``B_CLK`` and the BIST clocks) stays
       on the ungated tree. The macro figure of release 1.4 is set beside
       the access count priced at the Liberty's state energies.
     - own clock tree check (all 12 macro clocks ahead of their read-data
       registers at both corners in run signoff-12, by 0.068 to 0.187 ns
       slow and 0.022 to 0.080 ns fast); access counts of both releases,
       equal at 47.5 mW, against macro figures of 36.07 and 36.08 mW
     - closed
   * - P3
     - The locked bench checks the ready outputs only in reset, isolation,
       idle and after a frame start, so a gated register that delays
       ``vid_ready`` by one cycle in a stall passes it.
     - medium
     - The ports of release 1.3.1's and release 1.4's RTL are compared on
       every cycle through every run of the locked bench, at both levels,
       X included (``make low-power-compare``).
     - the port comparison, which fails on a one-cycle delay of
       ``vid_ready`` (``make low-power-compare-probe``) while the bench
       passes it; 12 of 12 runs equal at both levels (run signoff-12)
     - closed
   * - P4
     - A standby power report from the sign-off would add the partition's
       own workload power (56.2 mW) at the top and read only the workload
       run.
     - low
     - The standby power of the VDD domain comes from the project's own
       script, with VDD_SW counted as 0 and the standby test's activity in
       its first VDD_SW-off window.
     - standby power reports of releases 1.3.1 and 1.4
       (``make standby-power``; 2.12 and 1.74 mW, run signoff-12)
     - closed

Release 2.0 review
------------------

Rows D1 to D4 are the findings on the plan of release 2.0, the 1,024-LED
derivative, each with the change it made and the check or run that covers it.
The review recomputed the derivative's budgets from the requirements, the
plan, the locked limits, release 1.4's RTL and records and the kit's SRAM
Liberty and LEF. The macro areas, the row widths, the outline at 53 %, the
SRAM reads at 8.695 ns, the scan chains and the BIST widths held. Each of
these rows was closed by the run named in it, on the derivative's frozen RTL.
D5 was found when the outline was fixed from the frozen netlist, and D6 by the
derivative's mutant check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The 528-cycle limit of a 512-LED line was checked nowhere. The limits
       held only the 1,024-LED goal of 1,040 cycles, and the bench measured
       line time in the workload run alone, so 512-LED lines of 1,036 cycles
       would pass.
     - medium
     - The 512-to-512 run prints ``FIGURE line_cycles_512 N``. The top's
       derivative limits hold ``bench_line_cycles_512`` at most 528 beside
       ``bench_line_cycles`` at most 1,040, and the bench has a limit for
       each line size.
     - both goals in the sign-off of ``lsc_top_1k``, and the bench's
       512-to-512 run (``line_512``). Run derivative-1 met both, 1,036 and
       524 cycles, and a binning case put in place of the 512-LED run fails
       the bench's limit (``make bench-1k-probe-line-512``).
     - closed
   * - D2
     - Only the LED counters were widened, but the taps of a line reach
       ``DST_WIDTH`` x ``H_STEP``. At 1,024 LEDs, ``H_STEP`` 0x1FFF and four
       taps the last read is position 2,048, which wraps to -2,048 in release
       1.4's 12-bit signed position and reads pixel 0 instead of the line's
       last pixel (LED 1023 shows 532 instead of 512).
     - medium
     - The read position is one bit wider (13-bit signed), and reads past
       the line return its last pixel. The frame's set-up terms (first-tap
       positions, 12-bit signed), the read counter (12 bits) and the frame
       multiply's accumulator (23 bits) keep release 1.4's widths, which
       departs from the planned fix of one more bit in every accumulator and
       counter. They are kept because the range fits them: ``H_STEP`` is
       held to 0x0800 to 0x2000, so at 1,024 LEDs the last first tap is at
       most 2,046, a line reads at most 2,050 positions and the accumulator
       reaches at most 1023 x 0x2000 = 8,380,416 (23 bits hold 8,388,607).
       The specification gives the line time at each ratio (2 x
       ``DST_WIDTH`` + 2 cycles for a full-width line binned along its
       length, 3,077 cycles for one binned 2x2).
     - the bench's run at 1,024 LEDs and ``H_STEP`` 0x1FFF and 0x2000
       against the model (``step_max``), which takes each of these fields to
       its largest value and passed in run derivative-1. The RTL with a
       12-bit read position fails it at LED 1023
       (``make bench-1k-probe-wrap``). Copies with one of the kept fields a
       bit narrower fail it too: the accumulator at 22 bits at pixel 512
       (``make bench-1k-probe-narrow-accumulator``), the last first-tap
       position at 11 bits and the read counters at 11 bits at the frame
       start (``make bench-1k-probe-narrow-first-tap`` and
       ``bench-1k-probe-narrow-reads``).
     - closed
   * - D3
     - The table wait of 453 ``hclk`` cycles left out the crossing. One line
       plus the handshake is about 1,056 ``pclk`` cycles (about 459
       ``hclk``), and a binned full-width line is about twice as long.
     - low
     - The specification derives the wait for each ratio from the longest
       run of pixels plus the crossing, about 1,045 ``pclk`` cycles at ratio
       1 and 1:2, about 22 for binned lines, which leave a table cycle free
       on every other cycle. The bound is one line plus the crossing, 1,056
       ``pclk`` cycles at 1,024 LEDs, and the integration notes give it.
     - the bench's runs of table access during video with their longest
       wait, held to one line and the crossing (1,035 ``pclk`` cycles at 1:2,
       21 at a step near 2, run derivative-1), and the integration notes,
       section Release 2.0.
     - closed
   * - D4
     - The channel between the tables and the partition was given as 87 um,
       measured from the die edge. Release 1.4's is 56.7 um from the core
       edge, and 87 um does not fit a 1704 um die with a 1200 um partition.
     - low
     - The floorplan keeps at least release 1.4's 56.7 um, about 79 um at the
       planned die, and an east leg of about 365 um (Prowler-LSC
       specification, section Release 2.0: the 1,024-LED derivative).
     - the floorplan check of the derivative (``make checks``), which found
       a channel of 75.56 um and an east leg of 365.92 um on the placed
       layout of run derivative-1; a 100 um channel fails it
       (``make checks-probe``).
     - closed
   * - D5
     - The die that 53 % gave after run derivative-1, 2720.6 x 1700.4 um,
       counted the frozen netlist's cells and macros (2.312 mm2) but not the
       spare sets that this release holds. Release 1.4's 82 sets took
       15,539 um2, 0.42 points of utilization, so the final layout would sit
       near 53.45 %, 0.05 points below the check's limit before any cell
       that closure adds.
     - medium
     - The outline counts cells, spare sets and macros, about 2.331 mm2.
       At 53 % that gives a die of about 2731.2 x 1707.0 um, which was laid
       out first. Its core holds a 435th row, and the ground rail of that
       row in the strip north of the partition met no TopMetal2 strap, so
       the sign-off's drop check failed it at 1.39 % of VSS. The die is
       therefore 2726.4 x 1704.0 um (1.6:1, core 30.24 um inside it, 434
       rows), the planned die of run derivative-1, which holds cells, spare
       sets and macros at 53.36 %. Its 4,645,786 um2 meet the die area goal
       of ``lsc_top_1k`` (at most 4,664,000 um2).
     - the utilization check on the final layout (53 % +- 0.5 of the top's
       core, cells, spare sets and macros of both levels, without fill),
       which found 53.36 % in run closure-1. With a die 1 % smaller in each
       direction the check fails at 54.47 % (``make utilization-probe``).
       The die area goal and the drop limits in the sign-off of
       ``lsc_top_1k``.
     - closed
   * - D6
     - Top mutant 96 (the partition's BIST read flag set without
       ``bist_en``) survives, as in release 1.4. It shows only where a read
       finds the partition's clock stopped, and the design gives such reads
       wrong data too. A partition macro read sampled on the second or third
       ``pclk`` edge after ``prst_n`` rises returns the partition's last
       read, or undefined data after power-up, and not the word addressed.
     - low
     - BIST starts no earlier than four ``pclk`` cycles after ``prst_n`` and
       ``pwr_sw_rst_n`` rise and ``pwr_iso_en`` falls (Prowler-LSC
       interface, section BIST port). The reason is that the two-flop
       synchronizer of ``prst_n`` and the isolation synchronizer behind it
       keep the partition's clock gate shut on the third and fourth edges
       after ``prst_n`` rises, so the partition's BIST registers, which have
       no reset, first take a read sampled on edge 4. Four cycles leave one
       edge for a synchronizer that misses the first edge. The partition's
       reset (``pwr_sw_rst_n`` through two flops and a ``pclk`` register,
       released after edge 5 when both resets rise together and after edge 3
       when it rises alone) does not reach the BIST path.
       ``bist_dout`` is cleared by ``prst_n`` and reads 0 until a read's
       data arrives, but the data of a partition read sampled before edge 4
       is not defined by the design. Table reads are correct from edge 2.
     - release 1.4's mutant proofs (``make mutant-proofs-1.4``): the mutant
       equals the design as the top takes the partition's return, four
       edges after each read, and differs at ``bist_dout`` when a read may
       fall on the edges after ``prst_n``. The BIST path and the reset and
       isolation synchronizers of release 2.0 are release 1.4's. The bench's
       test of the first read after the resets (``bist_first_read`` in the
       BIST run of every release) holds ``bist_dout`` at 0 from ``prst_n``
       and takes a read on the fourth edge. It passes in all thirteen
       configurations; a read on the third edge fails it, and mutant 96
       passes it, as the proof says it must. Release 2.0's own proof of the
       mutant (``make mutant-proofs-2.0``) gives the same answer.
     - closed

The review also pointed out that the read-data registers are scan flops with
about 0.32 ns of setup at the slow corner, which leaves the two-port 1024 x 32
read about 0.30 ns for its wire and clock difference at a sharp clock and
none at the Liberty's largest slew and load. The specification therefore asks
for a sharp, early clock at the error macro and names the fallback, the error
line over two two-port 512 x 32 macros each read on every other cycle.
