set core_period 7.8125
source [file join [file dirname [info script]] clocks.sdc]

# reset synchronizers in use, SRAM enables free
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the lanes' SRAMs driven from their functional ports
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] scan_paths.sdc]
