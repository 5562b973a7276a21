Release 1.3.1 patches
=====================

Release 1.3.1 changes release 1.3 in the metal and via masks only, so the sources of release 1.3 stay as
they are. These two patches hold the change of the RTL and of the bench. ``make metal-eco-sources`` copies
release 1.3's ``rtl/``, ``tb/``, ``model/`` and ``tests/`` from ``build/g115_src/`` to
``build/metal_eco_src/`` and applies ``rtl.patch`` and then ``bench.patch`` there, with ``patch -p1``.

================  ==========================================================================================
Patch             Contents
================  ==========================================================================================
``rtl.patch``     ``ID`` 0x4C530003 in ``lsc_ahb_regs``, and one ``coef_err_event`` per coefficient word in
                  ``lsc_coef_in``, where the next value of ``error_pending`` is 0.
``bench.patch``   The bench reads ``ID`` as 0x4C530003, and so does the reset check of the final netlists.
                  The word that cuts a long coefficient line with a frame start on it now raises one event.
                  New cases in the ``errors`` test (``coef_pairs`` runs them alone) take every pair of
                  errors that one coefficient word can carry, alone and on consecutive words. Each word must
                  set ``COEF_ERR`` with one event, so a clear right after it leaves the bit clear, and two
                  consecutive words with one error each must raise two events. New reads in the ``ahb``
                  test (``id`` runs them alone) check ``ID`` in the first cycle after ``ahb_hresetn``,
                  next to register writes, after byte and halfword reads that end with ERROR, and behind a
                  table read at 0x4000 that ends while the ``ID`` read waits in its address phase. The
                  wrapper ``tb/lsc_port_tb.sv`` counts ``coef_err_event`` at the partition, and the model
                  checks the six pairs.
================  ==========================================================================================

The cases in ``tests/cases`` come out of the generator unchanged, because the model already listed one
event per word. Only their description changes.

The sign-off runs ``lsc_tb`` alone, which sees the partition only through ``STATUS``. A clear at a set
point after the event tells one event from two, but not two consecutive words with two errors each from
the same words with one error each, since the status handshake joins the events that come while a
toggle is in flight. The wrapper counts the pulses themselves. ``make metal-eco-bench-on-1.3`` runs it
with the ``errors``, ``ahb``, ``coef_pairs`` and ``id`` tests on release 1.3's RTL, where each must
fail, and on release 1.3.1's RTL, where each must pass, and with the ``coef_pairs`` and ``id`` tests on
release 1.3's final netlists, where each must fail. It writes the failing lines to
``runs/metal_eco_bench_on_1.3.txt``.
