Gate-level scan, isolation and reset runs
=========================================

Three self-checking testbenches were run on the final routed netlists of both levels, with the kit's
cell and macro models in zero delay and four states, from an unknown start. Each make target first
copies the pair of final netlists and stitch records into ``build/netsim/netlists`` and refuses a pair
whose top is older than its partition. Each target then runs its check on a bad input, which must
fail. The targets are in the simulator make include, included by the Makefile.

The pair simulated was the same in ``build/layout4`` and ``build/layout`` (partition ``92111e114ef3``,
top ``9591055ff1ce``, first 12 hex digits of SHA-256, built at 17:27).

==============  ==========================================================  ===========  ========
Target          Testbench                                                   Result       Bad input
==============  ==========================================================  ===========  ========
``scan-sim``    ``tb/lsc_scan_tb.sv``                                       SCAN PASS    fails
``iso-sim``     ``tb/lsc_iso_tb.sv`` with ``tb/lsc_sw_power.sv``            ISO PASS     fails
``xreset-sim``  ``tb/lsc_xreset_tb.sv``                                     XRESET PASS  fails
==============  ==========================================================  ===========  ========

Scan shift
----------

The top netlist with the real partition shifts a pseudo-random stream of 750 bits into all 20 chains
at once, with ``pclk`` and ``hclk`` at 40 ns, ``scan_mode`` and ``scan_en`` high. Each chain's length
is the one delay at which ``scan_out`` repeats ``scan_in``, and it is compared with the stitch record
of its level. The records hold 5,104 flops, exactly the scan flops of both netlists.

=========  ==============  ========  ========  =============
Chains     Level, clock    Stitched  Measured  Bits compared
=========  ==============  ========  ========  =============
0 to 11    partition pclk  343       343       407
12 to 15   top pclk        145       145       605
16         top pclk        141       141       609
17 to 19   top hclk        89        89        661
=========  ==============  ========  ========  =============

The bad input is chain 5 expected one flop longer::

  chain  5 (partition pclk): expected 344, measured 343, 0 unknown bits after the expected length: FAIL
  SCAN FAIL

Isolation and standby
---------------------

The top-level testbench runs its standby test inside ``tb/lsc_iso_tb.sv``, so its drivers and its
comparison with the model's cases (``small_f0`` to ``small_f3``) are reused. The partition netlist is
renamed in the copy and wrapped by ``tb/lsc_sw_power.sv``, which stands for VDD_SW. VDD_SW goes off when
``pwr_sw_rst_n`` falls with ``pwr_iso_en`` high, and on again when ``pwr_sw_rst_n`` is released. While
it is off, every partition output is driven unknown, and at the switch-off every flop and latch of the
partition (4,128) and every word of its 6 macros is set unknown. The partition's reset acts again at
power-up, so only its reset flops are known when it restarts.

This is one simulation of the real partition, not a stub and a second run. Before isolation the
testbench reads each table once over AHB, because the table request registers have no reset. All
1,025 flops and clock-gate latches of the top were then known when ``pwr_iso_en`` rose. From the
second ``pclk`` edge after that until ``pwr_iso_en`` fell, no top flop or latch and no top output bit
was unknown at any clock sample::

  iso: pwr_iso_en raised, 1025 of 1025 top flops and latches known
  iso: VDD_SW off, 4128 partition flops and latches and 6 macros lose their state
  iso: pwr_iso_en lowered after 9704 checked edges, 9691 of them with VDD_SW off
  after standby: 4 frames matched the model (2048 live pixels, 35 blank lines, 0 frames dropped whole or in part)
  iso: 0 top flops or latches and 0 output bits seen unknown while isolated
  iso: frames compared with the model: 14 matched, bench errors 0
  ISO PASS

After power-up the two frames sent before standby are followed by frames compared with the
expectations for frame index 2 and 3, so the frame index was kept through standby. The test goes on with
``OUT_EN``, ``prst_n`` and a second isolation in mid-line, which also passed with the partition losing
its state.

The bad input switches VDD_SW off as ``pwr_iso_en`` rises, before the clamps close. 155 top flops
became unknown, among them ``pwr_sw_idle``, both error toggles, the output stage's delay registers and
the table address pins, and the testbench reported ``ISO FAIL``.

Control outputs after reset
---------------------------

Both netlists start unknown. The resets are held for 8 ``pclk`` and 4 ``hclk`` edges, then
released. The testbench reads ``ID`` (0x4C530001), enables input and output and runs small frames,
with a partition reset and an isolation on the way. Over 3,249 ``pclk`` edges, with 2,305 video words
taken and 143 lines sent, none of the eight control outputs was unknown at any change or clock sample.
Without ``ahb_hresetn`` the run fails. ``ahb_hresp`` is unknown at the end of the reset, and later
``vid_ready``, ``coef_ready``, ``pwr_sw_idle`` and the serializer outputs are unknown too.

Run times
---------

``scan-sim`` and ``xreset-sim`` take a few seconds each. ``iso-sim`` took 5 to 6 minutes on a shared
machine with 3 threads, most of it for the standby test (300 us of simulated time), the rest for the run
on the bad input.

Not checked
-----------

* Timing. Every run is zero delay without SDF, so the scan check covers connectivity and order, not
  shift timing or hold.
* Scan capture, and the chains with ``scan_mode`` low.
* Supplies in the simulation. The power intent is not simulated. The wrapper's model of VDD_SW stands
  in for it, and the clamps' own supply is assumed on.
* Top macro contents. The tables' words are not checked for unknown values, only the flops behind
  them.

Rerun with 32-line frames
-------------------------

The short cases (``small_f0`` to ``small_f3``) were then made 64 x 32, so the standby test's frames are
32 lines tall. ``make iso-sim`` on the same netlist pair:

::

  iso: 2 power-downs, 2 power-ups, 49699 checked edges with VDD_SW off
  iso: 0 top flops or latches and 0 output bits seen unknown while isolated
  iso: frames compared with the model: 15 matched, bench errors 0
  ISO PASS
