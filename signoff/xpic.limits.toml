# XPIC block: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 105000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# sample and configuration clocks
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# converter inputs
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "sg13g2_buf_2"
load_ff = 20

# pilot reference
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

# demodulator outputs
[[timing.port]]
name = "dem_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in the test modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput, one output sample a cycle
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "output_msps"
value = "bench_throughput_pct * 10.0 / period_ns"
min = 160

# LMS loop length in registers
[[goal]]
figure = "bench_lms_loop_cycles"
max = 8

# outline at 63% starting utilization of the frozen netlist:
# 2117.28 x 1840.86 um bounding box with the southwest notch
[[goal]]
figure = "die_area_um2"
max = 3900000
