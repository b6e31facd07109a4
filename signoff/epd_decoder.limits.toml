# Bowline-EPD decoder: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk_smp*"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_scan*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Peak stream, west edge
[[timing.port]]
name = ["pk_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Readout, east edge
[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Window pass of a full conflict-free frame, scaled to 64 pulses
[[goal]]
figure = "pass_cycles_at_64_pulses"
value = "bench_pass_cycles * 64 / bench_depth"
max = 8700

# Schedule depth
[[goal]]
figure = "bench_depth"
min = 48
max = 96

# Outline at RTL freeze: a 3:2 die at 53% starting utilization,
# 2332.80 x 1557.36 um
[[goal]]
figure = "die_area_um2"
min = 3620000
max = 3640000
