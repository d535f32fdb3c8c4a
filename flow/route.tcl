source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max

# A hardened block's input pin meets wires of the level above that this layout cannot
# see. Where the settings ask for it, each signal input gets a diode in the row beside
# its pin, so that the pin's net has diffusion close to the edge and the abstract states
# it for the level above.
if {[info exists input_pin_diodes] && $input_pin_diodes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]
  set pin_diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $diode_height)}]
    set diode [odb::dbInst_create $block $diode_master "pin_antenna_$pin_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr pin_diodes
  }
  detailed_placement
  global_connect
  puts "route: $pin_diodes antenna diodes beside the input pins"
}

# Metal2 and Metal3 carry most pin access, so their global capacity is cut
# hardest to leave the detailed router room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/logs/route_congestion.rpt -verbose

estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

# Hold on the global routes, 0.05 ns in hand and 0.1 ns at the SRAM inputs, whose
# clock pins carry the difference as hold uncertainty in this session.
set_clock_uncertainty -hold 0.1 [get_pins *u_macro/*CLK]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

# antennas on the global routes; the detailed router bridges the rest
repair_antennas sg13g2_antennanp
detailed_placement
check_placement -verbose
detailed_route -verbose 1

# Timing on the extracted routes. The kit's rules are nominal, and sign-off reads
# the slow corner at its maximum RC, which cost long slot-decode nets into the FP32
# pipeline 0.26 ns, so setup is repaired to 0.3 ns in hand.
set rules $platform/rcx_patterns.rules
repair_extracted_routes 0.3 0.05 $rules
unset_clock_uncertainty -hold [get_pins *u_macro/*CLK]

# Fill cells without decap cells, which break Metal1 spacing. The router's checker
# then counts the markers of the finished layout.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -check_only -output_drc $build_dir/logs/route_drc.rpt
check_antennas

# router markers left, on signal nets and on the supply grid alone
set markers 0
set signal_markers 0
set report [open $build_dir/logs/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source] && [lsearch -exact {net:VDD net:VSS} $source] < 0} {
        incr signal_markers
        break
      }
    }
  }
}
close $report
puts "route: $markers router markers, $signal_markers of them on signal nets"

write_stage route

# summary for the continuous integration check, slack in ns on the extracted routes
extract_parasitics -for_timing -ext_model_file $rules
set summary [open $build_dir/route.summary w]
puts $summary "router_markers $markers"
puts $summary "signal_markers $signal_markers"
foreach scene {slow fast} {
  puts $summary [format "setup_slack_%s %.4f" $scene [sta::worst_slack -max -scene $scene]]
  puts $summary [format "hold_slack_%s %.4f" $scene [sta::worst_slack -min -scene $scene]]
}
close $summary

# reports
report_design_area
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
