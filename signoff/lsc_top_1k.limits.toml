# Prowler-LSC 1K top level: the specification's targets of the 1,024-LED derivative

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 8,000 cells of the top's own logic
cells = 16000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at that power, shared equally with lsc_sw
ir_drop_pct = 0.8

[timing]
# one pclk period of the 115 MHz grade bounds every crossing and asynchronous input
max_delay_ns = 8.695

# scan shift at 25 MHz
[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# 115 MHz pixel clock, capture at speed
[[timing.clock]]
name = "pclk"
modes = ["func", "standby", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

# 50 MHz AHB clock
[[timing.clock]]
name = "hclk"
modes = ["func", "standby", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# video, both directions
[[timing.port]]
name = "vid_*"
modes = ["func", "standby", "capture"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

# coefficients from the DRAM controller across the die, both directions
[[timing.port]]
name = "coef_*"
modes = ["func", "standby", "capture"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func", "standby", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# driver serializer
[[timing.port]]
name = "ser_*"
modes = ["func", "standby", "capture"]
output_ns = [0.0, 3.9]
load_ff = 20

# test controller, BIST and power control outside scan shift: 4.854 ns, as in the 103 MHz release
[[timing.port]]
name = "*"
modes = ["func", "standby", "capture"]
input_ns = [0.0, 4.854]
output_ns = [0.0, 4.854]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift: half a period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# signals on Metal1 to Metal5, the grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# 1,024 source pixels to 1,024 LEDs, sustained
[[goal]]
figure = "bench_line_cycles"
max = 1040

# 512 source pixels to 512 LEDs, sustained
[[goal]]
figure = "bench_line_cycles_512"
max = 528

# outline 1.6:1 at 53% utilization of the frozen design's cells and macros (2.312 mm2) with the
# spare sets at release 1.4's pitch (about 0.019 mm2): a die of about 2731 x 1707 um with a
# 30.24 um core inset, and room for the site grid
[[goal]]
figure = "die_area_um2"
max = 4664000
