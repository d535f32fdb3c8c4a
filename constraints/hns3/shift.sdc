set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# reset pins reach every flip-flop, SRAM enables held low
set_case_analysis 1 [get_ports test_mode]
# every clock gate open for shifting
set_case_analysis 1 [get_ports scan_en]
# the lanes' SRAMs driven from their functional ports
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]
# In shift the reset pins drive every flip-flop directly and the tester releases them under
# the 40 ns shift clock, so they are bounded to 40% of it, as the scan ports are. The top's
# share to a lane's pin is what the lane's 7.8 ns leaves.
set reset_bound 16.0
source [file join [file dirname [info script]] crossings.sdc]
