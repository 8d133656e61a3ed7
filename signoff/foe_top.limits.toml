# Top level foe_top: limits from the specification
kind = "block"
kit = "asap7"
cells = 107000                      # ceiling: twice the 53,441 own cells at synthesis, the top's corrected planned size

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888                   # 1.125 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mac"]
modes = ["func"]
period_ns = 2.56                    # 390.625 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz tester clock, shift only
uncertainty_ns = [0.010, 0.030]

# Front end: 578 ps (65%) input and output delay
[[timing.port]]
name = ["tap_*", "load_*", "time_sync"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MAC streams: 1,150 ps input and output delay
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: tester budget of 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_acquisition"
max = 256

[[goal]]
figure = "bench_load_latency_cycles"
max = 80

# Outline fixed at RTL freeze: 3:1, utilization 52% (51% to 53%) at placement,
# counting every placed instance (cells, banks, partitions) over the core area
[[goal]]
figure = "die_area_um2"
min = 69400
max = 73600
