set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# reset pins reach every flip-flop, SRAM enables held low
set_case_analysis 1 [get_ports test_mode]
# every clock gate open for shifting
set_case_analysis 1 [get_ports scan_en]
# the lanes' SRAMs driven from their functional ports
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
