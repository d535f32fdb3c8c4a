source [file join [file dirname [info script]] .. settings.tcl]

read_libraries slow
read_db $build_dir/pdn.odb
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every lane bus enters the hub column across its west edge and turns north or south
# there. The global routes overflowed in the first 60 um of the column, so a strip along
# that edge takes cells at half density.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set hub_x0 [expr {round(($lane_x + [lindex $lane_die 0] + $lane_halo) * $dbu)}]
set entry [odb::dbBlockage_create $block $hub_x0 [$core yMin] \
  [expr {$hub_x0 + round($hub_entry_width * $dbu)}] [$core yMax]]
$entry setMaxDensity $hub_entry_density

# first placement, which orders the scan chains
global_placement -routability_driven -density $place_density

set scan_step stitch
source $flow_dir/scan.tcl

# The constraints are read once the chains stand, so that exceptions on the
# scan outputs find their paths.
read_sdc $sdc_file

# a buffer at every switching port, so that the pin sees one known load and driver
buffer_ports -inputs -outputs

# buffer_ports leaves an input alone whose loads are all reset pins (ring_rst_n), so every
# input but the clocks that still meets logic gets a buffer of its own here
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name input_buffer -net_name input_buffer
}

# placement with the chains and the scan_en tree in place
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# Sign-off extracts the long nets along the hub column at 1.12 times the capacitance at
# slow, where a weakest buffer that repair put on one can pass its 300 fF. Those buffers
# take the next size, which adds no cell; repair with a margin added some 1,400 buffers
# at the lanes' pin edge, and the detailed router then failed there.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && [string match max_cap* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    incr upsized
  }
}
puts "place: $upsized capacitance repair buffers upsized"
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing repair after the tree may take a port's buffer out again, which left ring_rst_n
# on reset pins directly. Every buffer alone on a port's net is held.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr held
  }
}
puts "place: $held port buffers held"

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
global_route -allow_congestion -verbose -congestion_report_file $build_dir/logs/place_congestion.rpt
