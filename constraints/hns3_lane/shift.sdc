set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# reset pin reaches every flip-flop, SRAM enables held low
set_case_analysis 1 [get_ports test_mode]
# every clock gate open for shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] drive.sdc]
set reset_timed 1
source [file join [file dirname [info script]] ports.sdc]
