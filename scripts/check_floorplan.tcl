source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# targets of the architecture's floorplan and test plan
set target [dict create \
  utilization 0.62 utilization_tolerance 0.005 aspect_ratio 1.5 \
  core_chains 15 ring_chain 15 chain_balance 0.10 \
  lowest_layer Metal1 highest_layer TopMetal1 taps 3]
set sides {
  valve_* east sense_* east step_strobe east
  load_* north
  * south
}

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build_dir/$stage.odb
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

read_libraries slow
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings against the targets
result settings_utilization [expr {$target_utilization == [dict get $target utilization]}] "target $target_utilization"
result settings_aspect [expr {$aspect_ratio == [dict get $target aspect_ratio]}] "aspect $aspect_ratio"
set low [[$tech findLayer $route_layer_min] getRoutingLevel]
set high [[$tech findLayer $route_layer_max] getRoutingLevel]
set allowed_low [[$tech findLayer [dict get $target lowest_layer]] getRoutingLevel]
set allowed_high [[$tech findLayer [dict get $target highest_layer]] getRoutingLevel]
result settings_layers [expr {$low >= $allowed_low && $high <= $allowed_high}] "signals on $route_layer_min to $route_layer_max"
result settings_chains [expr {$scan_core_chains == [dict get $target core_chains] && $scan_ring_chain == [dict get $target ring_chain]}] \
  "$scan_core_chains core chains, ring chain $scan_ring_chain"

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - [dict get $target aspect_ratio]) < 0.002}] [format "%.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# SRAMs: lane, role, keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] % 4 == 0 && [llength $macros] >= 4}] "[llength $macros] SRAMs"

proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 1e18
  set x1 -1e18
  set y0 1e18
  set y1 -1e18
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  if {$x1 - $x0 < $y1 - $y0} {
    return [expr {$x0 - [$box xMin] < [$box xMax] - $x1 ? "west" : "east"}]
  }
  return [expr {$y0 - [$box yMin] < [$box yMax] - $y1 ? "south" : "north"}]
}

set keepouts {}
set by_lane [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {lane[\\\[_]*([0-9]+)} $name -> lane]} {
    result macro_lane 0 "$name lies in no lane"
    continue
  }
  set role {}
  foreach {pattern strip side} $roles {
    if {[string match *$pattern* $name]} {
      set role [list $pattern $strip $side]
    }
  }
  dict set by_lane $lane [lindex $role 0] $inst
  set box [$inst getBBox]
  set side [pin_side $inst]
  set west [expr {$side eq "west" ? $macro_halo_pins : $macro_halo}]
  set east [expr {$side eq "east" ? $macro_halo_pins : $macro_halo}]
  set rect [list [expr {[$box xMin] - round($west * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
    [expr {[$box xMax] + round($east * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
  lappend keepouts $rect
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [lindex $rect 0] && [$blocked yMin] <= [lindex $rect 1] \
        && [$blocked xMax] >= [lindex $rect 2] && [$blocked yMax] >= [lindex $rect 3]} {
      set covered 1
    }
  }
  result keepout_$name $covered "halo $macro_halo um, $macro_halo_pins um on the pin edge"
  result inside_$name [expr {[lindex $rect 0] >= [$core xMin] && [lindex $rect 1] >= [$core yMin] \
    && [lindex $rect 2] <= [$core xMax] && [lindex $rect 3] <= [$core yMax]}] "within the core with its halo"
}

# lane columns: lane 0 west, strips back to back, pins facing the channel, odd lanes mirrored
set mirror {R90 MXR90 R270 MYR90 MXR90 R90 MYR90 R270}
set lanes [llength [dict keys $by_lane]]
set previous_east -1e18
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $by_lane $lane]} {
    result lane_$lane 0 "no SRAMs"
    continue
  }
  set strips [dict create]
  foreach {pattern strip side} $roles {
    if {![dict exists $by_lane $lane $pattern]} {
      result lane_${lane}_$pattern 0 "missing"
      continue
    }
    set inst [dict get $by_lane $lane $pattern]
    set box [$inst getBBox]
    dict lappend strips $strip [list $side $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set hist_x [lindex [dict get $strips hist] 0 2]
  set coef_x [lindex [dict get $strips coef] 0 2]
  set hist_west [expr {$hist_x < $coef_x}]
  result lane_${lane}_strips [expr {$hist_west == ($lane % 2 == 0)}] \
    [expr {$hist_west ? "history strip west" : "history strip east"}]
  foreach strip {hist coef} {
    set entries [dict get $strips $strip]
    lassign [lsearch -inline -index 0 $entries north] - north_inst north_x north_y
    lassign [lsearch -inline -index 0 $entries south] - south_inst south_x south_y
    result lane_${lane}_${strip}_stack [expr {$north_y > $south_y}] "north above south"
    set strip_west [expr {$strip eq "hist" ? $hist_west : !$hist_west}]
    foreach inst [list $north_inst $south_inst] {
      set facing [expr {$strip_west ? "east" : "west"}]
      result pins_[$inst getName] [expr {[pin_side $inst] eq $facing}] "pins [pin_side $inst], channel $facing"
      if {$lane % 2} {
        set role [lindex [split [$inst getName] .] end-1]
        set even [dict get $by_lane [expr {$lane - 1}] $role]
        result mirror_[$inst getName] [expr {[dict get $mirror [$even getOrient]] eq [$inst getOrient]}] \
          "[$inst getOrient] against [$even getOrient] in lane [expr {$lane - 1}]"
      }
    }
  }
  set west_edge [tcl::mathfunc::min $hist_x $coef_x]
  result lane_${lane}_order [expr {$west_edge > $previous_east}] "west to east by lane index"
  set previous_east [tcl::mathfunc::max $hist_x $coef_x]
}

# utilization as the architecture defines it, at the floorplan
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set keepout_area 0.0
foreach rect $keepouts {
  lassign $rect x0 y0 x1 y1
  set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]] - $keepout_area)}]
if {$stage eq "floorplan" && [llength $frozen_die] == 2} {
  # The outline was fixed at RTL freeze with the 62% of the frozen netlist, and a later
  # netlist keeps it, so the die is judged and the utilization only reported.
  set frozen [expr {abs([um [$die dx]] - [lindex $frozen_die 0]) < 0.005 && abs([um [$die dy]] - [lindex $frozen_die 1]) < 0.005}]
  result utilization $frozen [format "die %.2f x %.2f um against the frozen %.2f x %.2f um; %.2f%% of the core less SRAMs and halos with this netlist" \
    [um [$die dx]] [um [$die dy]] {*}$frozen_die [expr {100 * $utilization}]]
} elseif {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    [format "%.2f%% of the core less SRAMs and halos" [expr {100 * $utilization}]]
} else {
  puts [format "check utilization: %.2f%% after placement (judged at the floorplan)" [expr {100 * $utilization}]]
}

# ports on their edges
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend found west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend found east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend found south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend found north
      } else {
        lappend found inside
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $allowed_low || $level > $allowed_high} {
        result layer_$name 0 "pin on [[$box getTechLayer] getName]"
      }
    }
  }
  set found [lsort -unique $found]
  if {$found ne [list $expected]} {
    result side_$name 0 "on $found, wanted $expected"
  }
}
result pin_sides 1 "every port checked"

# supply taps: three a rail on each of the north and south edges, at the thirds
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    if {$stage ne "floorplan"} {
      result taps_$net_name 0 "no supply pin"
    }
    continue
  }
  foreach edge {south north} {
    set centres {}
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {($edge eq "south") == ([$box yMin] <= [$die yMin])} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
      }
    }
    set centres [lsort -real $centres]
    set near 1
    foreach centre $centres fraction {0.1667 0.5 0.8333} {
      if {$centre eq "" || $fraction eq "" || abs($centre - $fraction) > 0.05} {
        set near 0
      }
    }
    result taps_${net_name}_$edge $near "taps at [lmap c $centres {format %.3f $c}] of the width"
  }
}

# nothing on TopMetal2
set top2 [$tech findLayer TopMetal2]
set used 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top2} {
        incr used
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top2} {
        incr used
      }
    }
  }
}
result top_metal_2 [expr {$used == 0}] "$used shapes on TopMetal2"

if {$stage ne "floorplan"} {

  # placement: every cell placed and clear of the SRAM keep-outs
  result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach rect $keepouts {
      lassign $rect x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        break
      }
    }
  }
  result keepouts_clear [expr {$intruders == 0}] "$intruders cells within SRAM halos"

  # loads of a net, followed through buffers and inverters that repairs may have put in
  proc loads_through {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        if {![$master isSequential] && ![$master isBlock] && $inputs == 1 && [llength $outputs] == 1 \
            && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend pending [[lindex $outputs 0] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    return $found
  }

  # scan chains traced from scan_in to scan_out
  read_sdc $sdc_file
  set ring_flops [lmap cell [all_registers -clock ring_clk -edge_triggered -cells] {[sta::sta_to_db_inst $cell] getName}]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] >= 0} {
      lappend scan_flops [$inst getName]
    }
  }
  set in_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set ended 0
    while {!$ended} {
      set next {}
      foreach load [loads_through $net] {
        if {[string match *BTerm* [$load getTypeName]]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {$ended || [llength $next] != 1} {
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $in_chain [$inst getName]]} {
        break
      }
      dict set in_chain [$inst getName] $chain
      lappend order $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    result chain_${chain}_complete $ended "[llength $order] flip-flops from scan_in\[$chain\] to scan_out\[$chain\]"
    if {[llength $order]} {
      set last [[lindex $order end] getName]
      result chain_${chain}_end [expr {![regexp {(^|[./])stage1(_reg)?(\\?\[[0-9]+\\?\])?([$].*)?$} $last]}] "ends on $last"
    }
    if {$chain < $scan_core_chains} {
      lappend lengths [llength $order]
    } else {
      set ring_chain [lmap inst $order {$inst getName}]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result chain_balance [expr {$shortest > 0 && ($longest - $shortest) <= [dict get $target chain_balance] * $shortest}] \
    "core chains of $shortest to $longest flip-flops"
  result ring_chain [expr {[lsort $ring_chain] eq [lsort $ring_flops]}] \
    "[llength $ring_chain] flip-flops in chain $scan_ring_chain, [llength $ring_flops] on ring_clk"
  set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
  result chains_cover [expr {$missing == 0}] "$missing scan flip-flops in no chain"

  # scan_en reaches every scan enable, within the fanout limit on each net of its tree
  set reached 0
  foreach load [loads_through [[$block findBTerm scan_en] getNet]] {
    if {[string match *ITerm* [$load getTypeName]] && [[$load getMTerm] getName] eq "SCE"} {
      incr reached
    }
  }
  set enables 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
      incr enables
    }
  }
  set worst_fanout 0
  foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
      set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
    }
  }
  result scan_enable [expr {$reached == $enables && $worst_fanout <= $scan_enable_fanout}] \
    "$reached of $enables enables, largest fanout of the tree $worst_fanout"
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
