Release 1.4 RTL patch
=====================

Release 1.4 is release 1.3.1's function with less workload power. Its RTL is release 1.3.1's patched RTL
with ``rtl.patch`` applied. ``make low-power-sources`` copies ``build/metal_eco_src/rtl`` to
``build/low_power_src/rtl`` and applies the patch there with ``patch -p1``. The bench is release 1.3.1's
with ``bench.patch``, which adds a test for each port repair below, and the model and cases stay release
1.3.1's; all are copied into ``build/low_power_src``.

The patch adds clock gates through the ``lsc_clock_gate`` wrapper and holds operands that a zero weight
cancels. Entries that sit behind gates of their own are registers of their own in generate blocks, so that
no array is written on two clocks. Every new gate takes its enable from registers, one cycle ahead, and opens for scan shift on
``scan_en``. Every SRAM clock pin stays on ``pclk``. The ports of both levels behave exactly as in
release 1.3.1, but for the port repairs below, which ``make low-power-compare`` checks on every run of the
bench.

=======================  ==================================================================================
File                     Change
=======================  ==================================================================================
``lsc_video_in.sv``      Input buffer entries gated per entry, frame snapshot, sizes and pad pixel gated
                         while they hold
``lsc_coef_in.sv``       Coefficient buffer entries gated per entry, frame sizes while no marker waits,
                         each bank's write data while that bank can take no word
``lsc_linebuf.sv``       Each buffer's write data and address gated per buffer, the second row loaded only
                         when it names another buffer
``lsc_resample.sv``      Column FIFO gated per entry with a one-hot write select, side taps and their
                         products held at phase 0, output side and line settings gated between lines, the
                         vertical filter and the stages gated while empty; a clamped row pair is weighed
                         (16, 0)
``lsc_dither.sv``        Side band and pixel flags, the last x, and the error write and its history gated
                         while they hold
``lsc_sw.sv``            Side band fields gated while no pixel is in flight, ``scan_en`` and ``sw_rst_n`` to
                         the units that gained gates
``lsc_sw_bist.sv``       Read source delay gated outside BIST reads
``lsc_ram_1024x32.sv``,  Read data captured on the edge after a read
``lsc_ram_512x64.sv``
``lsc_tables.sv``        Request state gated while idle, macro pins gated outside lookups and requests
``lsc_timing.sv``        Blank-line counters gated during live output
``lsc_output.sv``        Serial data gated outside pixels
``lsc_top.sv``           BIST read select gated outside BIST reads
=======================  ==================================================================================

The patch also repairs five port defects that release 1.3.1 has, each in the specification's and the
interface's terms (release 2.0 takes the same lines through this patch):

=======================  ==================================================================================
File                     Repair
=======================  ==================================================================================
``lsc_output.sv``,       A live line ends at the next pipeline line or once no pixel has come for a blank-line
``lsc_timing.sv``        period, never on the blank timer counted from its start
``lsc_tables.sv``        Read data has no reset and is loaded only with a read's data, so a read acknowledged
                         before ``prst_n`` returns its entry
``lsc_top.sv``           Isolation, the partition reset and its clock enable take the pixel reset through the
                         copy synchronized on both edges, so ``prst_n`` between edges moves no table pin
``lsc_coef_in.sv``,      With ``IN_EN`` low the coefficient input takes only the lines that received
``lsc_sw.sv``            ``CAL_EN`` frames still need, one word at a time, and keeps its place
``lsc_video_in.sv``      A frame whose first word is taken is received whole before the input is disabled
=======================  ==================================================================================
