set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# reset pins reach every flip-flop, SRAM enables held low
set_case_analysis 1 [get_ports test_mode]
# every clock gate open for shifting
set_case_analysis 1 [get_ports scan_en]
# the lanes' SRAMs driven from their functional ports
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]

# In shift, test_mode passes each reset pin past every synchronizer, the hub's and the
# lanes', straight to the flip-flops of its own clock. The tester drives each within 2 ns
# of that clock's edge, and each is timed as an input of that clock, for recovery and
# removal at every flip-flop, in place of the crossing bound of func and mbist. Where a
# pin reaches a flip-flop of the other clock it stays a crossing, whose 7.8 ns bound then
# counts from the clock edge and takes the 2 ns with it.
set resets_timed 1
set_input_delay {*}$core -max 2.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 2.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

source [file join [file dirname [info script]] crossings.sdc]
