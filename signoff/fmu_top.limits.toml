kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram7_128x64 = 5.0 }

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[goal]]
figure = "bench_cycles_per_key"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 191857
