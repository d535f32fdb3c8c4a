source [file join [file dirname [info script]] .. settings.tcl]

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

# The lane's abstract carries no antenna values, so a long top wire into a lane input
# or out of a lane output could break the rule in the layout while check_antennas
# passes. A diode is placed beside each lane input and beside each gate that a lane
# drives, before the nets are routed.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
set hub_edge [expr {round(($lane_x + [lindex $lane_die 0] + $lane_halo) * $dbu)}]
foreach name $lane_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "core_clk"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $net $hub_edge [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set sink_box [$sink getBBox]
          add_diode $net [$sink_box xMin] [$sink_box yMin]
        }
      }
    }
  }
}
detailed_placement
global_connect
puts "route: $diodes antenna diodes at the lanes' pins and the gates that the lanes drive"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The hub column carries every lane bus north to south and its global routes overflow
# in places, which the detailed router is left to resolve. The routes keep to the
# tracks: routes that the global router put off them on the upper layers, once its
# first eight passes left overflow, gave the detailed router over 100,000 markers.
global_route -allow_congestion -keep_to_tracks -congestion_report_file $build_dir/logs/route_congestion.rpt -verbose

estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

# hold on the global routes, 0.05 ns in hand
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

# Timing on the extracted routes. The kit's rules are nominal and sign-off reads the
# slow corner at its maximum RC, so setup is repaired to 0.3 ns in hand, as in the
# one-lane block.
set rules $platform/rcx_patterns.rules
repair_extracted_routes 0.3 0.05 $rules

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
