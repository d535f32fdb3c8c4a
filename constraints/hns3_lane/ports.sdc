# Port budgets of the lane. Every lane port faces the hub column across the lane's east
# edge. A hop across the boundary has the core period less the setup uncertainty, 7.58 ns,
# split three ways: at most 1.5 ns from the launching register to its port, at most 2.5 ns
# of wire and repeaters in the top, and the rest, 3.58 ns, from the receiving port to its
# register. The longest hop is the exchange ring's from lane 0 to lane 2, past the middle
# band, about 2.1 mm. Budgets count from the mean clock arrival at the lane's registers.
# Views are written from these constraints, without a driving cell (see views.sdc).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set lane_inputs [get_ports {seq_* ld_* valve_u* error_clear* ring_in* bist_en bist_start}]
set lane_outputs [get_ports {sense_* pair_sense_* lane_issue lane_idle lane_error* ring_out* bist_done bist_fail*}]
set_input_delay {*}$core -max 4.0 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 6.3 $lane_outputs
set_output_delay {*}$core -min 0.0 $lane_outputs

# scan chains, timed in the shift mode at 40% of the shift clock, as the top's scan ports
set_input_delay {*}$core -max 16.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# The straps are tied to the lane's number in the top and never change while the
# clock runs, so they get no input delay and are bounded like the reset below.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports lane_strap*]
set_false_path -hold -from [get_ports lane_strap*]

# In func and mbist the reset input is asserted asynchronously and released through the
# lane's reset synchronizer, so it is bounded like a crossing. In shift test_mode passes
# it straight to every flip-flop, so it is timed as an input of the shift clock, for
# recovery and removal: the tester's 2 ns at the top's pin and up to 2.5 ns of the top's
# wire give 4.5 ns at the lane's pin.
if {[info exists reset_timed] && $reset_timed} {
    set_input_delay {*}$core -max 4.5 [get_ports core_rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
} else {
    set_max_delay 7.8 -ignore_clock_latency -from [get_ports core_rst_n]
    # the reset pin has no hold relation to the clock; the bound above stays
    set_false_path -hold -from [get_ports core_rst_n]
}
