# kilrush-prc, one flat level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 105,000 cells; twice that as the ceiling, since synthesis settings move the count by half
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input: one period of the fastest clock
max_delay_ns = 8.0

# clocks by mode; setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["clk_vid"]
modes = ["high_rate", "low_rate"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_core"]
modes = ["high_rate"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# 40 MHz +-5%, timed at 42 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["low_rate"]
period_ns = 23.8
uncertainty_ns = [0.05, 0.714]

[[timing.clock]]
name = ["clk_osc"]
modes = ["high_rate", "low_rate"]
period_ns = 23.8
uncertainty_ns = [0.05, 0.714]

[[timing.clock]]
name = ["clk_ring"]
modes = ["high_rate", "low_rate"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports: drivers and loads everywhere, budgets by interface in the functional modes
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# host stream on clk_vid, live in high-rate mode; host_ready is held to the same figure
[[timing.port]]
name = ["host_*"]
modes = ["high_rate"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# frame-memory write bus on clk_vid
[[timing.port]]
name = ["bus_in*"]
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["bus_out*"]
modes = ["high_rate", "low_rate"]
output_ns = [0.0, 4.0]

# readback on clk_core; rb_ready is held to the same figure
[[timing.port]]
name = ["rb_*"]
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# pixels and rate map on clk_core; px_ready is held to the same figure
[[timing.port]]
name = ["px_*"]
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# register ring on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# sustained throughput: one pixel per lane per core cycle, 270 cycles a line at four lanes
[[goal]]
figure = "lane_cycles_per_line"
value = "bench_line_cycles * bench_lanes"
max = 1080

# rate switching, measured at the forwarded clk_core over 200 switches each way
[[goal]]
figure = "bench_switch_osc_cycles"
max = 4.0

[[goal]]
figure = "bench_core_min_phase_ns"
min = 4.0

# outline at RTL freeze: 2,904 x 1,936 um, the 3:2 die that starts the synthesized
# cells with scan flops at 62% of the core outside the SRAMs
[[goal]]
figure = "die_area_um2"
max = 5622144
