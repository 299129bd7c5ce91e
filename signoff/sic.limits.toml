kind = "block"
kit = "asap7"

# planned size, corrected after the first synthesis at TAPS = 8
cells = 110000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.010, 0.090]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# functional port budgets
[[timing.port]]
name = "sync_pulse"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 1.880]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sched_ready crosses the die on the same route as the message and gets the same budget
[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 2.070]
output_ns = [0.0, 2.070]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift port budgets
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sync_pulse"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sched_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency
[[goal]]
figure = "bench_residual_rate_pct"
min = 100

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 6

[[goal]]
figure = "rx_latency_spread_cycles"
value = "bench_max_rx_latency_cycles - bench_min_rx_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 10

# update time grows with the square of the tap count, and the limit is stated at 12 taps
[[goal]]
figure = "update_cycles_at_12_taps"
value = "bench_max_update_cycles * 144.0 / (bench_taps * bench_taps)"
max = 200

# outline at RTL freeze: 237.98 x 150.39 um from the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35790
