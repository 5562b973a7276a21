Mutants of release 1.3: a test or a proof for every survivor
============================================================

In run signoff-8 every configuration kept mutants that the bench did not catch: in the top 15 (a reset
synchronizer), 20 (a clock gate stuck open) and the control mutant 111 or 112 (the table logic's
``selected``), in release 1.0's top also the control mutant 99 (``sw_idle``), and in the partition 4 (the
dither's line marker) and 30 (a lost reset). The bench could not change while release 1.2 was made. Release
1.3 answers each survivor with a test from the specification and the interface, or, where no port can
show it, with an equivalence proof that is kept in ``tools/``.

======================  ========  ===========================================  =====================================
Configuration           Mutant    Change                                       Answer
======================  ========  ===========================================  =====================================
``lsc_top`` (1.0)       15        ``u_prst_sync.meta`` stuck at 1              test in every run: the first blank
                                                                               line after ``prst_n``
``lsc_top`` (1.0)       99        ``vin_idle & coef_idle`` stuck at 1          test in every run: ``pwr_sw_idle`` at
                                  in ``sw_idle``                               the port; ``standby``
``lsc_top_eco`` and on  15        ``u_ahb_rst_sync.scan_mode`` stuck at 0      test, ``resets``
every top               20        ``u_cfg_cdc.u_stage_gate`` open              test, ``resets``
every top               111, 112  ``selected`` loaded in every ``IDLE`` cycle  proof, ``tables_selected``
every partition         4         ``valid_l`` stuck at 1 in                    proof, ``dither_line_start`` and
                                  ``pwm_line_start``                           ``output_line_start``
every partition         30        ``coef_bank_take`` never reset               proof, ``resample_bank_take``
======================  ========  ===========================================  =====================================

New tests
---------

**Top 15 of release 1.0.** With ``meta`` stuck at 1 the pixel reset is released on the first ``pclk``
edge after ``prst_n`` rises instead of the second. The specification (sections Resets and Output stage
and timing) releases ``prst_n`` through a two-flop synchronizer and starts the first blank line
``LINE_PERIOD`` cycles after the release, so the bench now times the first line after every rise of
``prst_n``: where it is blank, no live frame is expected and ``LINE_PERIOD`` is at its reset value, it
must come from the 530th edge (2 + 528). This holds after the power-up reset of every run, so every run
catches the mutant::

  FAIL: first blank line after prst_n starts on pclk edge 529 after the rise, expected 2 + 528

**Top 20.** With the stage gate open the staging set takes the configuration copy in every cycle, not once
per handshake. prst_n resets the staging set, with ``IN_EN`` low, while the copy on the ``hclk`` side keeps
the last set sent. The new ``resets`` episode asserts both resets during traffic and releases ``prst_n``
first: the AHB side in reset sends no set and then sends its own reset values, so neither input may raise
its ready until ``IN_EN`` is written again. The episode also requires the first line after the resets to
be the timed blank line::

  FAIL: vid_ready 1, coef_ready 1 with IN_EN low since prst_n

**Top 99 of release 1.0.** Release 1.1's bench already checked ``pwr_sw_idle`` at the port (a high ready
output makes it low two edges later, and inputs that wait for a frame are not idle). These checks concern
logic that release 1.0 has as well, so they moved from ``eco/bench.patch`` into ``tb/lsc_tb.sv``::

  FAIL: pwr_sw_idle 1 two edges after a ready output was high

**Top 15 of release 1.1 and later.** With ``scan_mode`` high the status toggles follow ``prst_n`` alone
and the AHB reset's synchronizer is bypassed (specification, section Status events). The mutant keeps the
synchronizer, so the toggles leave reset two edges after test mode starts. The new ``resets`` episode of
``eco/bench.patch`` holds ``ahb_hresetn`` low, takes a stray frame start on the last ``pclk`` edge before
``scan_mode`` rises, and requires ``SRC_ERR`` once the AHB reset ends::

  FAIL: stray frame start taken on the last pclk edge before scan_mode rises, with ahb_hresetn low: STATUS 0x00000008, expected SRC_ERR 1 and COEF_ERR 0

Proofs
------

``tools/mutant_proofs.py`` writes each mutant as a changed copy of one RTL file, synthesizes it with every
register kept, proves the netlist equal to its own RTL, and then compares it with the RTL as written:
registers free, from a reset of two cycles, with every later input sequence, resets between clock edges
and stopped clocks included, and ``scan_en`` held at 0 as in the project's equivalence of the layouts.
The verdicts are in ``tools/mutant_proofs.log``; the five proofs took about 4.5 minutes on 4 threads.
``lsc_tables``, ``lsc_dither``, ``lsc_output``, ``lsc_resample`` and ``lsc_sw`` are the same files in every
release, so the proofs hold for all of them.

* **111 and 112** (``tables_selected``). ``selected`` only feeds ``table_rdata``, which loads in ``READ3``
  or in reset, and both designs set ``selected`` on the step from ``IDLE`` to ``PEND``. ``lsc_tables``
  with the mutant equals ``lsc_tables`` at all of its ports. A port could show it only in scan shift,
  where the test enable opens the read-data clock gate in ``IDLE`` and the scan chains own the flops.
* **4** (``dither_line_start``, ``output_line_start``). Inside the partition, after a reset with its clock
  stopped (standby), the mutated marker can be high with ``pwm_valid`` low; the control proof
  ``dither_line_start_partition`` finds that difference at the partition's own ``pwm_line_start``. The top
  reads that output only through its clamp into the output stage. The two proofs show that the mutated
  dither's marker AND ``pwm_valid`` equals the dither as written, every other output equal, and that the
  output stage with its marker input masked by ``pwm_valid`` equals the output stage as written. So no port
  of the block shows the mutant.
* **30** (``resample_bank_take``). The flop is cleared by clocking during every reset with a running
  clock. After a reset with a stopped clock it can hold 1, but the coefficient input takes a bank only when
  the bank is full, and both banks are free after the reset. ``lsc_sw`` with the mutant equals ``lsc_sw``
  at all of its ports.

The mutants check does not read these proofs, so 111 or 112, 4 and 30 still count as survivors there.

Figures
-------

Before: run signoff-8, whose releases 1.0 and 1.1 repeat run signoff-7. After: the function checks of every
configuration on the new bench, ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
--out build/bench13/so/OUT -j 4``, each ``SIGNOFF PARTIAL`` with the five checks passed. Release 1.3's
configurations run release 1.2's sources and bench, so their draw and figures are the grade's.

==================  ===========  ==========  ==============  ==========================  ==============
Configuration       All, before  All, after  Control, after  Lines, branches (%), after  Out folder
==================  ===========  ==========  ==============  ==========================  ==============
``lsc_top``         28 of 30     30 of 30    19 of 20 (18)   99.568, 98.633 (98.633)     ``top``
``lsc_top_eco``     28 of 30     30 of 30    19 of 20 (19)   99.572, 99.421 (98.649)     ``eco``
``lsc_top_g115``    28 of 30     30 of 30    19 of 20 (19)   99.572, 99.421 (98.649)     ``top_g115``
``lsc_top_spares``  (28 of 30)   30 of 30    19 of 20        99.572, 99.421              ``top_spares``
``lsc_sw``          28 of 30     28 of 30    20 of 20 (20)   99.702, 99.138 (99.138)     ``sw``
``lsc_sw_g115``     28 of 30     28 of 30    20 of 20 (20)   99.702, 99.425 (99.425)     ``sw_g115``
``lsc_sw_spares``   (28 of 30)   28 of 30    20 of 20        99.702, 99.425              ``sw_spares``
==================  ===========  ==========  ==============  ==========================  ==============

Figures in parentheses are the ones before. As before, the mutants check proves three more control
mutants of every top equivalent, and one more of the partition's 30, and sets one of each partition draw
aside. Line coverage is unchanged. The branch rise in release 1.1's top is the four test-mode arms
(``scan_mode ? ...``) that the new episode reaches. The bench's twelve runs took 7 to 11 seconds together in
the simulator, against 9 to 12 before.

What was checked and what was not
---------------------------------

``eco/bench.patch`` was written again with ``diff -ruN`` from release 1.0's tree to release 1.1's, and it
applies without fuzz; ``make eco-sources g115-sources`` gives the trees that were tested, and ``make
eco-bench-on-1.0`` still fails on release 1.0's RTL as it must, with the same report. In the four-state
simulator every run passes for release 1.0, ``resets_sweep`` from its random start included, and the
``resets`` and ``standby`` runs pass for release 1.1.

* The first proof of ``tables_selected`` gave a difference. Its trace, replayed on both RTL versions, raised
  ``scan_en`` in ``IDLE``, so the proofs now hold ``scan_en`` at 0; scan shift is not proved.
* Synthesis with its default settings took 27 unreset registers of the partition as constants, and the
  check from a reset then rejected the partition's netlist against its own RTL. The candidates are now
  synthesized with every register kept, as the flow does.
* The gate-level runs of the bench (``gatesim``) and the rest of the sign-off were not run. The bench's
  new checks read only ports and count ``pclk`` edges, which the netlists keep.
