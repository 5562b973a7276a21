First sign-off of the partition
===============================

The partition of run layout-3 went through the whole sign-off. The run was stopped in the DRC decks,
after every other check had reported, once the port buffer miss below was known, so DRC is unchecked
here.

::

  PASS  slack        63 of 63 items passed
  PASS  clocks       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  lvs          12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  electrical   27 of 28 items passed
        fail port_buffers: 126 ports meet logic with no buffer or pad between: bist_dout[0], ...
  FAIL  structure    5 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_src_width[10], scan_mode
  ERROR bench, design, gatesim, power, ir, coverage, rtl, mutants
        the RTL does not elaborate: rtl/lsc_clock_gate.sv:10:3: Cannot find file containing module: 'sg13g2_slgcp_1'

Cause and fix:

* Port buffers: the flow buffered no port. Both levels now buffer every switching port after the scan
  chains are stitched (run layout-4).
* ``scan_mode`` is read by nothing in the partition, which has no synchronizer to bypass; it is listed
  under ``[[allow]]`` with that reason. ``cfg_src_width[10]`` is an RTL matter and stays pending.
* The partition's RTL now instantiates ``lsc_clock_gate`` (in ``lsc_sw_bist``), but the partition's design
  file does not list ``rtl/lsc_clock_gate.sv``, so the sign-off builds no model of the kit's clock gate
  for it. Every check that builds the RTL or the bench fails until the design file lists it; power and
  IR cannot run without the bench.

The GDS merge, LVS against the final netlist and the router's rules all passed on the first run.
