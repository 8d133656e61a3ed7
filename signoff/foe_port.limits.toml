# Port partition foe_port: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                       # ceiling: twice the planned 26,000 per partition

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888                   # 1.125 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz tester clock, shift only
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: utilization 58% (57% to 59%) at placement
[[goal]]
figure = "die_area_um2"
min = 6600
max = 6830
