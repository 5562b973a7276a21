# Prowler-LSC switched partition, release 2.0: sign-off configuration of the 1,024-LED derivative

include = "signoff/lsc_sw_1k.limits.toml"
design = "designs/lsc_sw_1k.json"

# The derivative's build with its spare sets, and the layout from RTL below it
[vars]
build = "build/1k"
base = "build/1k/base"

# The flow lays out with the kit's own technology and cell LEF, which hold its TopMetal2 spacing rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The derivative's routed layout with spare sets; its synthesis is the layout's from RTL
[files]
synth = "$base/lsc_sw/1_synth.v"
def = "$build/lsc_sw/6_final.def"
gds = "$build/lsc_sw/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsc_sw_1k_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_sw_1k_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsc_sw_1k_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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

# The grade's period: pclk at 115 MHz; the included limits give the longest period allowed
[[goal]]
figure = "period_ns"
max = 8.695
