kind = "block"
kit = "ihp-sg13g2"

# twice the planned 100,000 cells, since synthesis settings alone move the count by half
cells = 200000

[limits]
# 2% per rail at 1.25 times peak power, judged at the measured peak workload
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip grid
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

# scan shift at 25 MHz on the core clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# east edge, I/O conversion block with unregistered ports
[[timing.port]]
name = ["valve_*", "sense_*", "step_strobe"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 20

# north edge, host DMA
[[timing.port]]
name = "load_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# south edge, 40% of the ring clock
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "mbist_done", "mbist_fail"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# south edge, 40% of the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: one update per lane and cycle, 320 a step on every lane (1,600 at five lanes)
[[goal]]
figure = "updates_per_lane_step"
value = "bench_updates_per_step / bench_lanes"
min = 320

[[goal]]
figure = "bench_step_cycles"
max = 320

# outline fixed at RTL freeze: 2,551.68 x 1,701.00 um, 3:2 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4340000
max = 4341000
