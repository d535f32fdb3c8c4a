source [file join [file dirname [info script]] settings.tcl]

read_libraries slow
read_db $build_dir/pdn.odb
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first placement, which orders the scan chains
global_placement -density $place_density

set scan_step stitch
source $flow_dir/scan.tcl

# The constraints are read once the chains stand, so that exceptions on the
# scan outputs find their paths.
read_sdc $sdc_file

# a buffer at every switching port, so that the pin sees one known load and driver
buffer_ports -inputs -outputs

# placement with the chains and the scan_en tree in place
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the cells added since the grid
global_connect

write_stage place

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# congestion foreseen by a global route that is not kept
global_route -allow_congestion -verbose
