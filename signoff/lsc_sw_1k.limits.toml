# Prowler-LSC 1K switched-domain partition: the specification's targets of the 1,024-LED derivative

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 24,000 cells
cells = 48000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at that power, shared equally with lsc_top
ir_drop_pct = 0.8

[timing]
# one pclk period of the 115 MHz grade bounds every asynchronous input
max_delay_ns = 8.695

# scan shift at 25 MHz
[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# 115 MHz pixel clock, capture at speed
[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

# signals on Metal1 to Metal5; TopMetal1 is the partition's supply pin layer
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
