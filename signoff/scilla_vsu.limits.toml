# Scilla-VSU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the 28,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at peak (3% at 1.25 times peak)

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680                  # core, 1.47 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0                    # fabric, 500 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0                    # shift, 200 MHz, one clock per tile pair
uncertainty_ns = [0.008, 0.020]

# Port budgets, as a share of the period of the clock that times the port
[[timing.port]]
name = ["lane_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["issue_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["credit_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one word per lane per cycle, so a register slides in four cycles
[[goal]]
figure = "bench_register_cycles"
max = 4.0

# Latency: first result word within 14 cycles of its operand word
[[goal]]
figure = "bench_max_first_word_latency"
max = 14
