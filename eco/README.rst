Release 1.1 patches
===================

Release 1.1 changes the top by a functional ECO on release 1.0's routed database, so the sources of
release 1.0 stay as they are and ``make`` still rebuilds release 1.0 from them. These patches hold the
change. ``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to ``build/eco_src/`` and
applies them there, with ``patch -p1``.

================  ==========================================================================================
Patch             Contents
================  ==========================================================================================
``rtl.patch``     The status-event handshake between ``pclk`` and ``hclk`` in ``lsc_top`` and ``lsc_ahb``,
                  the end-of-reset flag of the AHB side, and ``ID`` 0x4C530002. ``lsc_sw`` is not touched.
``bench.patch``   The bench's status bursts at eight ``hclk`` phases, the single-reset, standby and W1C cases,
                  the two-error words of both streams, the table read-back order, a status event taken
                  while ``scan_mode`` rises under the AHB reset, and the model and cases that follow the
                  specification's event rules. The port checks of ``pwr_sw_idle`` are in the bench of
                  every release.
================  ==========================================================================================

The specification, interface and design review in ``doc/`` describe release 1.1 and say where release
1.0 differs. ``make eco-bench-on-1.0`` runs the patched bench on release 1.0's RTL, where it must fail.
