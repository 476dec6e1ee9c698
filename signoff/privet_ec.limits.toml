# Privet-EC limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 31,000 instances
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9
max_delay_ns = 7.27

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Clock ports
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# West, to and from the synthesis filter bank
[[timing.port]]
name = "ds_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

# East, receive in from the analysis bank
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"

# East, cancelled out to the upstream receiver
[[timing.port]]
name = "ec_*"
modes = ["func"]
output_ns = [0.0, 2.9]
load_ff = 20

# North, register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Test and reset ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and latency, from the workload and every bench run
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "throughput_msps"
value = "1000.0 / (period_ns * bench_cycles_per_sample)"
min = 17.18

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 18

[[goal]]
figure = "bench_max_ds_latency_cycles"
max = 4

# Outline fixed at RTL freeze: 1964.16 x 1353.24 um, 1.45 to 1, 52% of the core
# for the frozen netlist's cells and macros
[[goal]]
figure = "die_area_um2"
min = 2657000
max = 2659000
