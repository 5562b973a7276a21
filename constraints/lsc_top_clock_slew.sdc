# lsc_top clock slew from release 1.1

# Clock edges of 0.5 ns at most at every clock pin, as the specification derives under Floorplan and
# clocking
set_max_transition 0.5 -clock_path [all_clocks]
