source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max

# margins in ns, from the design's settings where it has them; a run may ask for more
# to exercise the repair
set setup_margin 0.0
set hold_margin 0.0
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Sign-off holds slew and capacitance on the nets that the mode pins hold constant
# too, such as the clock gates' test enables, so limits are counted and repaired
# with those pins free. They are held again at the func mode's values after.
set mode_ports {}
foreach port {test_mode scan_en mbist_mode} {
  if {[[ord::get_db_block] findBTerm $port] ne "NULL"} {
    lappend mode_ports $port
  }
}

proc eco_figures {} {
  global mode_ports
  set figures [dict create]
  foreach scene {slow fast} {
    dict set figures setup_$scene [sta::worst_slack -max -scene $scene]
    dict set figures hold_$scene [sta::worst_slack -min -scene $scene]
  }
  foreach port $mode_ports {
    unset_case_analysis [get_ports $port]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  foreach port $mode_ports {
    set_case_analysis 0 [get_ports $port]
  }
  return $figures
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# violations on the routes, extracted as sign-off extracts them
extract_signoff_corners $build_dir/eco_parasitics
set before [eco_figures]
set cells_before [eco_cells]
puts "eco: before $before"

set needed [expr {[dict get $before slew] + [dict get $before capacitance] > 0}]
foreach scene {slow fast} {
  if {[dict get $before setup_$scene] < $setup_margin || [dict get $before hold_$scene] < $hold_margin} {
    set needed 1
  }
}

if {$needed} {
  # repairs on the placed cells, then only the touched nets are routed again
  remove_fillers
  global_route -start_incremental
  foreach port $mode_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $mode_ports {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -verbose 0
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  extract_signoff_corners $build_dir/eco_parasitics
}

# A capacitance repair buffer can stay over its limit on the extracted routes, which
# repair saw only as estimates, and sign-off's extraction reads a few percent more. Where
# the design asks for it, limits tightened by eco_limit_margin pick out the drivers of
# pins over them, each takes the next drive strength of its kind, and its nets are
# routed again.
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc limit_violators {margin} {
  global mode_ports build_dir
  foreach port $mode_ports {
    unset_case_analysis [get_ports $port]
  }
  set design [current_design]
  set_max_transition [expr {2.5 * (1.0 - $margin)}] $design
  report_check_types -max_slew -violators -digits 4 > $build_dir/logs/eco_slew.rpt
  set_max_transition 10.0 $design
  set_max_capacitance [expr {0.3 * (1.0 - $margin)}] $design
  report_check_types -max_capacitance -violators -digits 4 > $build_dir/logs/eco_capacitance.rpt
  set_max_capacitance 10.0 $design
  foreach port $mode_ports {
    set_case_analysis 0 [get_ports $port]
  }

  # the kit's capacitance limit is 0.3 pF times the drive strength in the cell's name
  set drivers {}
  foreach kind {slew capacitance} {
    set report [open $build_dir/logs/eco_$kind.rpt]
    foreach line [split [read $report] \n] {
      if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit value]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        # a held cell keeps its place and size, but a held port buffer may take a larger size
        if {[$inst isDoNotTouch] && ![drives_port $inst]} {
          continue
        }
        if {$kind eq "capacitance"} {
          if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> strength] ||
              $value < 0.3 * $strength * (1.0 - $margin)} {
            continue
          }
        }
        lappend drivers [$inst getName]
      }
    }
    close $report
  }
  return [lsort -unique $drivers]
}

# Setup repair strings weak inverters and buffers along long nets, and on the extracted
# routes some of those paths still miss. Where the design asks for it, every buffer or
# inverter of the two weakest sizes on the worst failing paths at slow takes four times
# its drive.
proc weak_cells_on_failing_paths {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$margin * 1e-9}] \
    -group_path_count 50 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_[12]$} [get_property $cell ref_name]]} {
        lappend names [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $names]
}

set upsized {}
set violators {}
if {[info exists eco_limit_margin]} {
  foreach name [limit_violators $eco_limit_margin] {
    dict set violators $name {2 4 8}
  }
}
if {[info exists eco_upsize_setup_margin]} {
  foreach name [weak_cells_on_failing_paths $eco_upsize_setup_margin] {
    if {![dict exists $violators $name]} {
      dict set violators $name {4 2}
    }
  }
}
if {[dict size $violators]} {
  remove_fillers
  global_route -start_incremental
  dict for {name steps} $violators {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
      error "eco: $name ($master) has no drive strength in its name"
    }
    set bigger NULL
    foreach step $steps {
      set bigger [[ord::get_db] findMaster $stem[expr {$strength * $step}]]
      if {$bigger ne "NULL"} {
        break
      }
    }
    if {$bigger eq "NULL"} {
      error "eco: no larger cell for $name ($master)"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $bigger
    $inst setDoNotTouch $held
    lappend upsized "$name $master [$bigger getName]"
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -verbose 0
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  extract_signoff_corners $build_dir/eco_parasitics
  set needed 1
}
foreach line $upsized {
  puts "eco: upsized $line"
}

# The routes that the rounds above redrew were not checked for antennas. Nets over a
# ratio get diodes from the repair and are routed again, a round at a time, as in the
# route stage.
set antenna_rounds 0
if {$needed} {
  set antenna_nets [check_antennas]
  while {$antenna_nets > 0} {
    if {$antenna_rounds == 3} {
      error "eco: $antenna_nets nets still break an antenna rule after $antenna_rounds rounds"
    }
    remove_fillers
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    detailed_route -verbose 0
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    incr antenna_rounds
    set antenna_nets [check_antennas]
  }
  if {$antenna_rounds} {
    extract_signoff_corners $build_dir/eco_parasitics
  }
}
puts "eco: $antenna_rounds antenna repair rounds"

# what the stage changed
set after [eco_figures]
set cells_after [eco_cells]
set added 0
set resized 0
set removed 0
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    if {![string match sg13g2_fill_* $master]} {
      incr added
    }
  } elseif {[dict get $cells_before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name] && ![string match sg13g2_fill_* $master]} {
    incr removed
  }
}
puts "eco: after $after"
puts "eco: repaired $needed, $added cells added, $resized resized, $removed removed"

set summary [open $build_dir/eco.summary w]
puts $summary "repaired $needed"
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "antenna_rounds $antenna_rounds"
foreach key [dict keys $before] {
  puts $summary [format "%s_before %s" $key [dict get $before $key]]
  puts $summary [format "%s_after %s" $key [dict get $after $key]]
}
close $summary

if {$needed} {
  detailed_route -check_only -output_drc $build_dir/logs/eco_drc.rpt
}
write_stage eco
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
