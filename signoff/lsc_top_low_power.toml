# Prowler-LSC top level, release 1.4: sign-off configuration of the power recovery

include = "signoff/lsc_top.limits.toml"
design = "designs/lsc_top_low_power.json"

# Release 1.4's build with its spare sets, its sign-off runs, the layout from RTL below it, and release
# 1.3.1's build, whose routed layout the drop-in keeps to
[vars]
build = "build/low_power"
signoff_out = "build/low_power/signoff"
base = "build/low_power/base"
start = "build/metal_eco"

# The flow lays out with the kit's own technology and cell LEF, which hold its TopMetal2 spacing rule
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Release 1.4's routed top with spare sets; its synthesis is the layout's from RTL
[files]
synth = "$base/lsc_top/1_synth.v"
def = "$build/lsc_top/6_final.def"
gds = "$build/lsc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsc_top_g115_func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/lsc_top_g115_standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_top_g115_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsc_top_g115_capture.sdc"]

# The switched partition, hardened apart and placed as a block
[[macro]]
name = "lsc_sw"
lef = "$build/lsc_sw/lsc_sw.lef"
gds = "$build/lsc_sw/6_final.gds"
lib = { slow = "$build/lsc_sw/lsc_sw_slow.lib", typical = "$build/lsc_sw/lsc_sw_typ.lib", fast = "$build/lsc_sw/lsc_sw_fast.lib" }
report = "$signoff_out/lsc_sw/report.json"

# The SRAMs of both levels
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# AHB-Lite inputs that the slave takes and does not use, as the interface document lists them
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "burst type and protection are accepted and not used; a transfer is taken on htrans[1] alone, since SEQ and NONSEQ are served alike; no register holds write data above bit 26"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after placement; the RTL ties the top's scan_out bits low"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["u_ahb.ahb_reset_done"]
modes = ["func", "standby"]
reason = "the end of the AHB reset, an hclk flag that falls with ahb_hresetn at once, clears the status handshake's pclk flops through their own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["prst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, so prst_n resets the flops directly; the tester holds it steady through capture"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
modes = ["func", "standby"]
reason = "pixel reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_en", "pwr_sw_rst_n"]
reason = "power controller outputs on no clock, each through a two-flop synchronizer"

# Crossings between hclk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["coef_err_toggle", "src_err_toggle", "u_ahb.u_status_sync.stored", "pwr_sw_idle", "u_ahb.table_request", "u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_tables.table_ack", "u_tables.table_busy", "u_tables.ready_delay"]
reason = "status toggles and their returned copies, the idle flag and the request and acknowledge of the table and configuration handshakes, and the pixel side's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.table_select", "u_ahb.table_write", "u_ahb.table_address", "u_ahb.table_wdata"]
reason = "table request fields, held by the AHB side from the request until the acknowledge and loaded in pclk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.copy_set"]
reason = "configuration set, held in hclk while the request is up and loaded in pclk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tables.table_rdata"]
reason = "table read data, without reset and loaded only with a read's data on the edge that raises the acknowledge, so it holds through prst_n until the next read; taken in hclk only after the synchronized acknowledge"

# What the drop-in keeps of release 1.3.1's routed top
# (its routed DEF, since the sign-off's reader takes no database of the router's newer schema)
[frozen]
start = "$start/lsc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out again from RTL on the grade's floorplan, so cells, clock tree and wires are new; the outline, the ports and their pins and order stay as released"

# The grade's period: pclk at 115 MHz; the included limits give the longest period allowed
[[goal]]
figure = "period_ns"
max = 8.695

# Workload power of the block at the typical corner, 10 % under release 1.3.1's 75.0 mW
[[goal]]
figure = "power_mw"
max = 67.5
