# Geislingen-MCE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

# Core and APB clocks in functional mode, both at 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link budgets hold both ways on each link
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["rep*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cpl*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Half the shift period each way on every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the top-level testbench. The combiner has
# 8 lanes and takes one completion every two cycles, so the reduce rates
# are bounded by 50%.
[[goal]]
figure = "bench_replica_rate_pct"
min = 98

[[goal]]
figure = "bench_reduce_rate_pct"
min = 49

[[goal]]
figure = "bench_max_first_replica_cycles"
max = 5

[[goal]]
figure = "bench_max_store_completion_cycles"
max = 4

[[goal]]
figure = "bench_slice_reduce_rate_pct"
min = 49
