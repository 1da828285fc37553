kind = "block"
kit = "asap7"
cells = 11000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[goal]]
figure = "bench_stream_gbps"
min = 67.8

[[goal]]
figure = "bench_load_latency_cycles"
max = 20
