kind = "block"
kit = "ihp-sg13g2"

# top of the three-lane derivative: hub, lane wiring and repeaters, with the lanes as
# hardened copies; twice the 30,000 cells estimated from the one-lane hub's 20,697
cells = 60000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the workload, shared between the
# levels: 1.2% here, from the taps to the lanes' pins and the hub's rails, and 0.4% in the
# lane, whose own share measured 0.28% at most on the flat grid at the sign-off powers
ir_drop_pct = 1.2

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

# sustained workload on three lanes: one update per lane and cycle, 320 a step on every lane
[[goal]]
figure = "updates_per_lane_step"
value = "bench_updates_per_step / bench_lanes"
min = 320

[[goal]]
figure = "bench_updates_per_step"
min = 960

[[goal]]
figure = "bench_lanes"
min = 3
max = 3

[[goal]]
figure = "bench_step_cycles"
max = 320

# outline fixed at the derivative's RTL freeze: 4,536.00 x 3,024.00 um, 3:2 at 62.4%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 13716500
max = 13717300
