# Prowler-LSC switched partition, release 1.3.1: sign-off configuration of the metal-only change

include = "signoff/lsc_sw.limits.toml"
design = "designs/lsc_sw_metal_eco.json"

# The metal change's build, and release 1.3's build that it starts from
[vars]
build = "build/metal_eco"
start = "build/spares"

# The flow lays out with the kit's own technology and cell LEF, which hold its TopMetal2 spacing rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Release 1.3's routed partition with the change in metal; the synthesis of release 1.3.1's RTL is the
# reference of the equivalence check
[files]
synth = "$build/lsc_sw/1_synth.v"
def = "$build/lsc_sw/6_final.def"
gds = "$build/lsc_sw/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsc_sw_g115_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_sw_g115_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsc_sw_g115_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's tables, which the bench around the partition instantiates
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or other test bypass, so scan_mode reaches no logic; the port keeps the scan interface alike at both levels"

[[allow]]
what = "unread_input"
names = ["cfg_src_width[10]"]
reason = "SRC_WIDTH is 1 to 1024, and the input and resampler use the width less one, which fits ten bits, so bit 10 changes nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after placement; the RTL ties scan_out low"

# Port budgets: the share of the cycle that lies outside the partition, in the top

# Error events are status outputs like the rest, whatever their prefix
[[timing.port]]
name = "*_err_event"
output_pct = [0.0, 60.0]

# Video and coefficients come straight from the top's ports, behind their own 4.4 and 5.3 ns budgets,
# and the ready outputs go on to them through a clamp
[[timing.port]]
name = "vid_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "coef_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 65.0]

# Scan inputs come straight from the top's ports, behind their half-period budget
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 60.0]

# Every other input leaves a top register; every output passes a clamp, then a top register or multiplexer
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# What the metal change keeps of release 1.3's routed partition
# (its routed DEF, since the sign-off's reader takes no database of the router's newer schema)
[frozen]
start = "$start/lsc_sw/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Via3"]
reason = "the D pins of the three pending-error flops move onto a spare tie net in Metal1 to Metal3 and their vias; every cell, fill too, stays in its place, and Metal4 and above, which hold the partition's grid and the wires that the top's LEF blocks, stay as released"

# Size of the change, set from the mapping before the sign-off run: no cell is added, removed, resized or
# moved; four nets are routed again, the spare tie net that takes the three D pins and the three old D nets
# that lose them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

# The grade's period: pclk at 115 MHz; the included limits give the longest period allowed
[[goal]]
figure = "period_ns"
max = 8.695
