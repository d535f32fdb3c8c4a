# core_clk and ring_clk have no fixed phase. Each path between them ends in a two-flop
# synchronizer or carries payload held stable under a synchronized request, so setup is
# bounded to one core period instead of being timed.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same bound from the ring side into the core
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks, the bounds above stay
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold has no meaning between unrelated clocks, the bounds above stay
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# In func and mbist the resets are asserted asynchronously and released through reset
# synchronizers, so their pins are bounded like a crossing. In shift, where they pass the
# synchronizers, shift.sdc times each as an input of its own clock.
if {!([info exists resets_timed] && $resets_timed)} {
    set_max_delay 7.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
    # a reset pin has no hold relation to either clock; the bound above stays
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}
