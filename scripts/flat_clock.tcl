source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# the specification's insertion limit and its shares between the levels, in ns
set limit [dict create insertion 3.0 skew 0.6 to_lane 0.7 in_lane 2.2 lane_spread 0.05]
foreach {name variable} {insertion CLOCK_INSERTION_LIMIT skew CLOCK_SKEW_LIMIT to_lane CLOCK_TO_LANE_LIMIT
                         in_lane CLOCK_IN_LANE_LIMIT lane_spread CLOCK_LANE_SPREAD_LIMIT} {
  if {[info exists ::env($variable)]} {
    dict set limit $name $::env($variable)
  }
}

set failures 0
proc result {name passed detail} {
  if {$passed} {
    puts "check $name: pass $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr ::failures
  }
}

proc literal {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Trunks of the top, from the root to every lane's clock pin: each net at double
# width and spacing by its rule, and its wires at least double width but for the tapers
# into the pins of its own cells and the landings of its via stacks. A copy without the
# rule on one trunk fails.
if {[info exists ::env(FLAT_TRUNK_DB)]} {
  read_db $::env(FLAT_TRUNK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  proc passes_clock {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # nets from the port to each lane's clock pin, through buffers and inverters
  set parent [dict create]
  set lane_nets [dict create]
  set nets [list [[$block findBTerm core_clk] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "hns3_lane" && [[$iterm getMTerm] getName] eq "core_clk"} {
          regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index
          dict set lane_nets $index [$net getName]
        } elseif {[passes_clock $inst]} {
          set out [output_net $inst]
          if {$out ne "NULL" && ![dict exists $parent [$out getName]]} {
            dict set parent [$out getName] [$net getName]
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  result trunk_lanes [expr {[dict size $lane_nets] == 3}] "[dict size $lane_nets] lane clock pins reached from core_clk"

  if {[info exists ::env(FLAT_TRUNK_PLANT)]} {
    set net [$block findNet [dict get $lane_nets 1]]
    $net setNonDefaultRule NULL
    write_db $::env(FLAT_TRUNK_PLANT)
    puts "planted: [$net getName] without its rule"
    exit 0
  }

  proc layer_spacing {layer} {
    set spacing [$layer getSpacing]
    if {$spacing <= 0} {
      set spacing [$layer getPitch]
    }
    return $spacing
  }

  proc narrow_wire {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set reach [expr {2 * $::dbu}]
    set narrow 0.0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {min([$shape getDX], [$shape getDY]) >= 2 * [$layer getWidth]} {
        continue
      }
      set at_pin 0
      foreach box $pins {
        if {[$shape xMax] >= [$box xMin] - $reach && [$shape xMin] <= [$box xMax] + $reach &&
            [$shape yMax] >= [$box yMin] - $reach && [$shape yMin] <= [$box yMax] + $reach} {
          set at_pin 1
          break
        }
      }
      # a landing of a via stack, at most 1 um long, carries no current along the trunk
      set run [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
      if {!$at_pin && $run > 1.0} {
        set narrow [expr {$narrow + $run}]
      }
    }
    return $narrow
  }

  # the port's own net, from the pin to the root buffer, is not a trunk
  dict for {index net_name} $lane_nets {
    set path [list $net_name]
    while {[dict exists $parent [lindex $path 0]]} {
      set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
    }
    set path [lrange $path 1 end]
    set faults {}
    set length 0.0
    foreach name $path {
      set net [$block findNet $name]
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL" || ![llength [$rule getLayerRules]]} {
        lappend faults "$name has no rule"
      } else {
        foreach layer_rule [$rule getLayerRules] {
          set layer [$layer_rule getLayer]
          if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [layer_spacing $layer]} {
            lappend faults "$name under double width or spacing on [$layer getName]"
          }
        }
      }
      if {[$net getWire] eq "NULL"} {
        lappend faults "$name not routed"
        continue
      }
      set length [expr {$length + [[$net getWire] getLength] / double($dbu)}]
      set narrow [narrow_wire $net]
      if {$narrow > 0} {
        lappend faults [format "%s %.1f um under double width" $name $narrow]
      }
    }
    result trunk_lane$index [expr {![llength $faults]}] \
      [format "%d nets, %.0f um of wire from the root to the lane's clock pin%s" [llength $path] $length \
        [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
  }

  puts "check: $failures failed"
  if {$failures} {
    exit 1
  }
  exit 0
}

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spefs $::env(FLAT_LANE_SPEF)
set func_sdc [file join $::env(FLAT_SDC_DIR) func.sdc]
foreach file [list $top_netlist $lane_netlist $top_spef {*}$lane_spefs $func_sdc] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
foreach spef [lsort -unique [list $top_spef {*}$lane_spefs]] {
  if {[file exists [file dirname $spef]/faulty]} {
    result ${corner}_layout 0 "$spef is extracted from a layout with shorts or opens"
  }
}

# every level's routed netlist and parasitics, one corner a session
set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]

# the standard cells as sign-off reads them, from the flow platform's Liberty
foreach lib [dict get $libs $corner] {
  if {[string match sg13g2_stdcell_* [file tail $lib]]} {
    set lib $platform/lib/[file tail $lib]
  }
  if {![string match hns3_lane* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design hns3

# The limits bind the tree itself, so the derates for on-chip variation are left out,
# and scan_en is left free so that the sinks of a clock gate that the functional
# mode holds shut are timed too.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_timing_derate
unset_case_analysis [get_ports scan_en]

set lanes [dict create]
foreach inst [get_cells * -filter "ref_name == hns3_lane"] {
  if {![regexp {lane\[([0-9]+)\]} [get_full_name $inst] -> index]} {
    error "lane instance [get_full_name $inst] has no index"
  }
  dict set lanes $index [get_full_name $inst]
}
result lanes [expr {[dict size $lanes] == 3}] "[dict size $lanes] instances of hns3_lane"
if {[llength $lane_spefs] != 1 && [llength $lane_spefs] != [dict size $lanes]} {
  error "[llength $lane_spefs] lane parasitics files for [dict size $lanes] lanes"
}
read_spef $top_spef
foreach index [lsort -integer [dict keys $lanes]] {
  read_spef -path [dict get $lanes $index] [lindex $lane_spefs [expr {[llength $lane_spefs] == 1 ? 0 : $index}]]
}

# arrival of the rising edge at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc level {pin} {
  if {[regexp {^u_hns\.gen_hard_lane\[([0-9]+)\]\.u_lane/} $pin -> index]} {
    return lane$index
  }
  return hub
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Arrival at a lane's clock pin: at the cells that the pin drives inside the lane, which
# is where the lane's own tree starts.
proc pin_arrival {lane} {
  set net [get_nets -quiet [literal $lane]/core_clk]
  set times {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::max {*}$times
}

# sinks of a clock: the clock pins of its registers and SRAMs, each level's alike
proc sink_times {clock} {
  set times [dict create]
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
      incr untimed
      continue
    }
    dict lappend times [level [get_full_name $pin]] [list $time [get_full_name $pin]]
  }
  list $times $untimed
}

puts [format "flat clock at the %s corner: top %s, lane %s" $corner $top_netlist $lane_netlist]
foreach clock {core_clk ring_clk} {
  lassign [sink_times $clock] times untimed
  set count [tcl::mathop::+ 0 {*}[lmap group [dict values $times] {llength $group}]]
  result ${clock}_${corner}_sinks [expr {$count > 0 && $untimed == 0}] "$count sinks, $untimed without a clock arrival"
  if {!$count} {
    continue
  }

  puts [format "%-8s %8s %9s %9s %9s %9s" level sinks earliest latest "pin" "in level"]
  set all {}
  set pins {}
  foreach group [lsort [dict keys $times]] {
    set entries [lsort -real -index 0 [dict get $times $group]]
    set values [lmap entry $entries {lindex $entry 0}]
    lappend all {*}$values
    set earliest [lindex $entries 0]
    set latest [lindex $entries end]
    if {$group eq "hub"} {
      puts [format "%-8s %8d %9.4f %9.4f" $group [llength $values] [lindex $earliest 0] [lindex $latest 0]]
      continue
    }
    set lane [dict get $::lanes [string range $group 4 end]]
    set pin [pin_arrival $lane]
    if {$pin eq ""} {
      result ${clock}_${corner}_${group}_pin 0 "no arrival at the clock pin of $lane"
      continue
    }
    dict set pins $group $pin
    set inside [expr {[lindex $latest 0] - $pin}]
    puts [format "%-8s %8d %9.4f %9.4f %9.4f %9.4f" $group [llength $values] [lindex $earliest 0] [lindex $latest 0] $pin $inside]
    result ${clock}_${corner}_${group}_to_pin [expr {$pin <= [dict get $limit to_lane]}] \
      [format "%.4f ns from the root to the clock pin of %s, limit %.3f" $pin $lane [dict get $limit to_lane]]
    result ${clock}_${corner}_${group}_inside [expr {$inside <= [dict get $limit in_lane]}] \
      [format "%.4f ns from the pin to %s, limit %.3f" $inside [lindex $latest 1] [dict get $limit in_lane]]
  }

  if {[dict size $pins]} {
    set pin_times [dict values $pins]
    result ${clock}_${corner}_lane_pins [expr {[dict size $pins] == 3 && [spread $pin_times] <= [dict get $limit lane_spread]}] \
      [format "lane clock pins at %s ns, spread %.4f, limit %.3f" [lmap time $pin_times {format %.4f $time}] \
        [spread $pin_times] [dict get $limit lane_spread]]
  }
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  result ${clock}_${corner}_insertion [expr {$latest <= [dict get $limit insertion]}] \
    [format "%.4f ns, limit %.3f" $latest [dict get $limit insertion]]
  result ${clock}_${corner}_skew [expr {$latest - $earliest <= [dict get $limit skew]}] \
    [format "%.4f ns from %.4f to %.4f, limit %.3f" [expr {$latest - $earliest}] $earliest $latest [dict get $limit skew]]
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
