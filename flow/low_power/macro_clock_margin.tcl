# SRAM clocks further ahead of their read-data registers (release 1.4)
#
# Sourced by the clock tree stage after the grade's macro clock step, where the level's settings name it.
# The grade's margin of 0.03 ns left three tables 3 to 7 ps later than their earliest data register at the
# fast corner of the flat sign-off timing, so the same rounds run again with the level's margin.

set macro_clocks::margin $::env(MACRO_CLOCK_MARGIN)
macro_clocks::run
