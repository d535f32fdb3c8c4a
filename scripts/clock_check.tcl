source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# the specification's clock limits, in ns
set limit [dict create insertion 3.0 skew 0.6 sram_lead 0.3]
foreach {name variable} {insertion CLOCK_INSERTION_LIMIT skew CLOCK_SKEW_LIMIT sram_lead CLOCK_SRAM_LEAD_LIMIT} {
  if {[info exists ::env($variable)]} {
    dict set limit $name $::env($variable)
  }
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build_dir/route.odb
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

set corners {slow typical fast}
set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
define_corners {*}$corners
foreach corner $corners libs [list $slow_libs $typical_libs $fast_libs] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# The limits bind the tree itself, so the derates for on-chip variation are left out,
# and scan_en is left free so that the sinks of a clock gate that the functional
# mode holds shut are timed too.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate
unset_case_analysis [get_ports scan_en]
read_wire_rc
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# clock network from the port: buffers, inverters and clock gates pass the clock on
proc passes_clock {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {^sg13g2_(buf|inv|dlygate)} $name] || [lsearch -exact $::clock_gate_cells $name] >= 0}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set port_net [[$block findBTerm core_clk] getNet]
set parent [dict create]
set sinks {}
set nets [list $port_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          dict set parent [$out getName] [$net getName]
          lappend next $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set nets $next
}
result sinks_found [expr {[llength $sinks] > 0}] "[llength $sinks] sinks of core_clk"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin corner} {
  set text [with_output_to_variable report [list report_arrival -scene $corner -digits 5 $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# capture flip-flops of an SRAM: registers on its outputs, through buffers or inverters
proc capture_pins {sram} {
  set nets [lmap iterm [$sram getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {$iterm getNet} else {continue}
  }]
  set pins {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins "[$inst getName]/CLK"
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  lsort -unique $pins
}

# insertion delay, skew and SRAM lead at each corner
set srams {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams [$iterm getInst]
  }
}
set srams [lsort -unique $srams]
foreach corner $corners {
  set times [dict create]
  foreach iterm $sinks {
    set time [arrival [get_pins [pin_name $iterm]] $corner]
    if {$time ne ""} {
      dict set times [pin_name $iterm] $time
    }
  }
  set untimed [expr {[llength $sinks] - [dict size $times]}]
  result untimed_$corner [expr {$untimed == 0 && [dict size $times] > 0}] "$untimed sinks without a clock arrival"
  if {![dict size $times]} {
    continue
  }
  set values [dict values $times]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  result insertion_$corner [expr {$latest <= [dict get $limit insertion]}] \
    [format "%.3f ns, limit %.3f" $latest [dict get $limit insertion]]
  result skew_$corner [expr {$latest - $earliest <= [dict get $limit skew]}] \
    [format "%.3f ns from %.3f to %.3f, limit %.3f" [expr {$latest - $earliest}] $earliest $latest [dict get $limit skew]]

  foreach sram $srams {
    set capture [capture_pins $sram]
    set sram_times [lmap iterm [$sram getITerms] {
      if {[dict exists $times [pin_name $iterm]]} {dict get $times [pin_name $iterm]} else {continue}
    }]
    set capture_times [lmap pin $capture {
      set time [arrival [get_pins $pin] $corner]
      if {$time eq ""} {continue}
      set time
    }]
    if {![llength $sram_times] || ![llength $capture_times] || [llength $capture_times] != [llength $capture]} {
      result sram_lead_$corner 0 "[$sram getName]: clock pins or capture flip-flops without an arrival"
      continue
    }
    set lead [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times] - [tcl::mathfunc::max {*}$sram_times]}]
    result sram_lead_$corner [expr {$lead <= [dict get $limit sram_lead]}] \
      [format "%s ahead of its %d capture flip-flops by %.3f ns, limit %.3f" [$sram getName] [llength $capture] $lead [dict get $limit sram_lead]]
  }
}

# Trunks run from the root, the last net that every sink shares, down to the branch
# point of each lane and of the hub, where its sinks part from all others.
proc path_to_port {net_name} {
  set path [list $net_name]
  while {[dict exists $::parent $net_name]} {
    set net_name [dict get $::parent $net_name]
    lappend path $net_name
  }
  lreverse $path
}

proc shared_path {paths} {
  set shared [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $shared] && $length < [llength $path] && [lindex $shared $length] eq [lindex $path $length]} {
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }
  return $shared
}

set group_paths [dict create]
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  set group hub
  if {[string match *u_lane* $name] && [regexp {lane[\\\[_]*([0-9]+)} $name -> lane]} {
    set group lane$lane
  }
  dict lappend group_paths $group [path_to_port [[$iterm getNet] getName]]
}
set all_paths [concat {*}[dict values $group_paths]]
set root_path [shared_path $all_paths]
set root_net [lindex $root_path end]
set root_cell [[[$block findNet $root_net] getFirstOutput] getInst]
set root_box [$root_cell getBBox]
puts [format "clock root %s at (%.1f, %.1f) um" [$root_cell getName] [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]

set group_nets [dict create]
dict for {group paths} $group_paths {
  dict set group_nets $group [lsort -unique [concat {*}$paths]]
}
set trunk_nets {}
dict for {group paths} $group_paths {
  set others [concat {*}[dict values [dict remove $group_nets $group]]]
  set trunk {}
  foreach net [lrange [shared_path $paths] [expr {[llength $root_path] - 1}] end] {
    if {[lsearch -exact $others $net] < 0} {
      break
    }
    lappend trunk $net
  }
  if {![llength $trunk]} {
    result trunk_$group 0 "no trunk between the root and the branch point of $group"
    continue
  }
  puts "trunk to $group: $trunk"
  lappend trunk_nets {*}$trunk
}

proc layer_spacing {layer} {
  set spacing [$layer getSpacing]
  if {$spacing <= 0} {
    set spacing [$layer getPitch]
  }
  return $spacing
}

# Every wire of a trunk is at least double width, but for the tapers into the pins
# of its own cells.
proc narrow_wire {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getBBox]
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
    if {!$at_pin} {
      set narrow [expr {$narrow + max([$shape getDX], [$shape getDY]) / double($::dbu)}]
    }
  }
  return $narrow
}

foreach net_name [lsort -unique $trunk_nets] {
  set net [$block findNet $net_name]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    result trunk_rule 0 "$net_name has no non-default rule"
    continue
  }
  set short {}
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [layer_spacing $layer]} {
      lappend short [$layer getName]
    }
  }
  result trunk_rule [expr {![llength $short] && [llength [$rule getLayerRules]]}] \
    "$net_name: rule [$rule getName][expr {[llength $short] ? ", under double width or spacing on $short" : ""}]"
  if {[$net getWire] eq "NULL"} {
    result trunk_wire 0 "$net_name is not routed"
    continue
  }
  set narrow [narrow_wire $net]
  result trunk_wire [expr {$narrow == 0}] [format "%s: %.1f um of wire, %.1f um under double width away from its pins" \
    $net_name [expr {[[$net getWire] getLength] / double($dbu)}] $narrow]
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
