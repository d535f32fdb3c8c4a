kind = "block"
kit = "ihp-sg13g2"

# one lane of the three-lane derivative, hardened once and placed three times; twice
# the 124,161 cells of the lane in the one-lane block's release synthesis
cells = 250000

[limits]
# the lane's share of the 1.6% at the workload, from its supply pins to its cells
ir_drop_pct = 0.4

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# the lane's reset input, released through its own synchronizer
max_delay_ns = 7.8

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

# scan shift at 25 MHz on the lane's clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]
