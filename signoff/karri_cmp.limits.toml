# Karri-CMP limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# register ring clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift and capture, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel buses
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 3.75]

# stream ready
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.3]

# stream data, valid and last
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# ring input, timed against ring_clk
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 20.0]

# ring output, timed against ring_clk
[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 20.0]

# sustained workload: one frame in 32,768 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 32768

# outline fixed at RTL freeze: 52% starting utilization, north edge 1.6 times the depth
[[goal]]
figure = "die_area_um2"
min = 3045000
max = 3046000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
