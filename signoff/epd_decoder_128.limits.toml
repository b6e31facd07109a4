# Bowline-EPD decoder, 128 MHz grade: limits from the specification
# clk_smp is the 1.92 GHz sample clock divided by 15; every other limit is
# that of the 120 MHz grade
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
period_ns = 7.8125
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

# Outline of the 120 MHz grade, 2332.80 x 1557.36 um: the grade takes the
# same slot
[[goal]]
figure = "die_area_um2"
min = 3620000
max = 3640000
