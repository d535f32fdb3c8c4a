set core_period 7.8125
source [file join [file dirname [info script]] clocks.sdc]

# reset synchronizers in use, SRAM enables free
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# SRAMs driven from their functional ports
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# chains stitched yet, or scan outputs still tied low
set chain_ends [get_fanin -to [get_ports scan_out*] -startpoints_only]
if {"input" in [lmap pin $chain_ends {get_property $pin direction}]} {
    # A scan output shares the last flip-flop of its chain and is read only while
    # shifting, where the shift mode times it at 25 MHz.
    set_false_path -to [get_ports scan_out*]
}
