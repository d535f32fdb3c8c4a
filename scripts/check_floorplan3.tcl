source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {![info exists top_die]} {
  source $flow_dir/derivative.tcl
}

# targets of the derivative's floorplan and test plan; the top's die is the 3:2 outline
# fixed at the RTL freeze
set target [dict create aspect_ratio 1.5 chain_length 1600 lowest_layer Metal1 highest_layer TopMetal1 \
  lane_highest_layer Metal5 clock_pin_window 5.0]
set top_sides {
  valve_* east sense_* east step_strobe east core_clk east
  load_* north
  * south
}
# SRAMs of a lane by role: the history pair at the west end, the coefficient and node
# pair nearer the hub, each pair stacked north over south with pins facing the logic
set lane_roles {
  u_hist_char west north
  u_hist_flow west south
  u_coef east north
  u_node east south
}

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build_dir/place.odb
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
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set die [$block getDieArea]

# the core as the outline defines it, inside the level's margin; the rows' own box
# shrinks where SRAMs and lanes cut them
set margin [expr {$design eq "hns3" ? $top_margin : $lane_margin}]
set core [odb::Rect [expr {[$die xMin] + [dbu $margin]}] [expr {[$die yMin] + [dbu $margin]}] \
  [expr {[$die xMax] - [dbu $margin]}] [expr {[$die yMax] - [dbu $margin]}]]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

puts "floorplan check of $design on $database"

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set outline [expr {$design eq "hns3" ? $top_die : $lane_die}]
result outline [expr {abs([um [$die dx]] - [lindex $outline 0]) < 0.005 && abs([um [$die dy]] - [lindex $outline 1]) < 0.005}] \
  [format "%.2f x %.2f um (ratio %.4f), the derivative's %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $ratio {*}$outline]
if {$design eq "hns3"} {
  result aspect [expr {abs($ratio - [dict get $target aspect_ratio]) < 0.002}] [format "ratio %.4f" $ratio]
}

# routing layers of the flow settings
set low [[$tech findLayer $route_layer_min] getRoutingLevel]
set high [[$tech findLayer $route_layer_max] getRoutingLevel]
set allowed_low [[$tech findLayer [dict get $target lowest_layer]] getRoutingLevel]
# the lane leaves TopMetal1 to its straps; the top may use it in the hub column alone
set highest [dict get $target [expr {$design eq "hns3" ? "highest_layer" : "lane_highest_layer"}]]
set allowed_high [[$tech findLayer $highest] getRoutingLevel]
result settings_layers [expr {$low >= $allowed_low && $high <= $allowed_high}] \
  "signals on $route_layer_min to $route_layer_max, at most $highest"

# a pin's edge and whether its layer runs along that edge
proc pin_edges {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$::die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      set direction [[$box getTechLayer] getDirection]
      set across [expr {$edge in {east west} ? "HORIZONTAL" : "VERTICAL"}]
      lappend found [list $edge [[$box getTechLayer] getName] [expr {$direction eq $across}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# signal wires on a layer, within a box if given
proc wires_on {layer {area {}}} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      if {[llength $area]} {
        lassign $area x0 y0 x1 y1
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
          continue
        }
      }
      incr count
    }
  }
  return $count
}

proc supply_shapes {net_name layer} {
  set boxes {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# cell area of the netlist, without the fill, decap and antenna cells that have no function
proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# loads of a net, followed through buffers and inverters that repairs may have put in
proc loads_through {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # antenna diodes beside the lanes' pins load a net without passing anything on
      if {[string match sg13g2_antenna* [$master getName]]} {
        continue
      }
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

# A chain from its scan input, flip-flop to flip-flop through the scan data pins. It ends
# where no scan data pin follows, and names every scan output that it passed.
proc trace_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set order {}
  set outputs {}
  set seen [dict create]
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads_through $net] {
      if {[string match *BTerm* [$load getTypeName]]} {
        if {[string match scan_out* [$load getName]]} {
          lappend outputs [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} {
      break
    }
    set inst [lindex $next 0]
    dict set seen [$inst getName] 1
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  list $order $outputs
}

proc chain_result {name port order outputs} {
  set last [expr {[llength $order] ? [[lindex $order end] getName] : "none"}]
  result ${name}_ports [expr {$outputs eq [list $port]}] \
    "[llength $order] flip-flops, reaches [expr {[llength $outputs] ? $outputs : "no scan output"}], last $last"
  result ${name}_length [expr {[llength $order] > 0 && [llength $order] <= [dict get $::target chain_length]}] \
    "[llength $order] flip-flops, limit [dict get $::target chain_length]"
  if {[llength $order]} {
    result ${name}_end [expr {![regexp {(^|[./])stage1(_reg)?(\\?\[[0-9]+\\?\])?([$].*)?$} $last]}] "ends on $last"
  }
}

# a macro's pin edge: the side where its signal pins lie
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

# Planted faults for the failing run, written to a copy of the database: a lane off its
# band and a port on the wrong edge at the top; a pin on the west edge and two chains
# joined into one at the lane.
proc move_pin {name edge} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {min([$box dx], [$box dy])}]
  set length [expr {max([$box dx], [$box dy])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  if {$edge eq "west"} {
    odb::dbBox_create $bpin $layer [$::die xMin] [expr {$y - $width / 2}] [expr {[$::die xMin] + $length}] [expr {$y + $width / 2}]
  } else {
    set x [expr {([$::die xMin] + [$::die xMax]) / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] [$::die yMin] [expr {$x + $width / 2}] [expr {[$::die yMin] + $length}]
  }
  $bpin setPlacementStatus PLACED
}

if {[info exists ::env(FLOORPLAN_PLANT)]} {
  if {$design eq "hns3"} {
    set inst [$block findInst {u_hns.gen_hard_lane[1].u_lane}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [dbu [expr {$strap_pitch / 2}]]}] [expr {$y + [dbu 120.0]}]
    $inst setPlacementStatus $status
    move_pin load_tvalid south
    puts "planted: lane 1 moved 40.32 um east and 120 um north, load_tvalid on the south edge"
  } else {
    move_pin {valve_u[0]} west
    set last [[$block findBTerm {scan_out[0]}] getNet]
    set first {}
    foreach iterm [loads_through [[$block findBTerm {scan_in[1]}] getNet]] {
      if {[string match *ITerm* [$iterm getTypeName]] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend first $iterm
      }
    }
    if {[llength $first] != 1} {
      error "scan_in\[1\] reaches [llength $first] scan inputs"
    }
    set iterm [lindex $first 0]
    $iterm disconnect
    $iterm connect $last
    puts "planted: valve_u\[0\] on the west edge, chain 1 fed from the end of chain 0"
  }
  write_db $::env(FLOORPLAN_PLANT)
  exit 0
}

set stage_placed 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    set stage_placed 0
    break
  }
}
set chains_stitched [expr {[$block findBTerm {scan_in[0]}] ne "NULL" && [llength [loads_through [[$block findBTerm {scan_in[0]}] getNet]]] > 0}]

if {$design eq "hns3_lane"} {

  # every signal pin on the east edge, on a layer that runs across it; the clock pin at
  # the middle of the edge
  set misplaced {}
  set layers {}
  foreach bterm [signal_bterms] {
    foreach pin [pin_edges $bterm] {
      lassign $pin edge layer across y
      lappend layers $layer
      if {$edge ne "east" || !$across} {
        lappend misplaced "[$bterm getName] ($edge, $layer)"
      }
      if {[$bterm getName] eq "core_clk"} {
        set offset [expr {[um $y] - [um [$die dy]] / 2}]
        result clock_pin [expr {abs($offset) <= [dict get $target clock_pin_window]}] \
          [format "core_clk %.2f um from the middle of the east edge, window %.1f" $offset [dict get $target clock_pin_window]]
      }
    }
  }
  result pin_sides [expr {![llength $misplaced]}] \
    "[llength [signal_bterms]] signal pins on [lsort -unique $layers], [llength $misplaced] off the east edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

  # supply pins: TopMetal1 straps over the full height, VDD at the offset, VSS half a pitch on
  foreach net_name {VDD VSS} start [list $strap_offset [expr {$strap_offset + $strap_pitch / 2}]] {
    set bterm [$block findBTerm $net_name]
    set boxes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $tm1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set source pins
    if {![llength $boxes]} {
      # before the pins are made, the straps that will carry them
      set source straps
      foreach box [supply_shapes $net_name $tm1] {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 > $x1 - $x0} {
          lappend boxes $box
        }
      }
    }
    set centres {}
    set short 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend centres [expr {($x0 + $x1) / 2 - [$die xMin]}]
      if {$y0 > [$die yMin] || $y1 < [$die yMax] || abs($x1 - $x0 - [dbu $strap_width]) > 1} {
        incr short
      }
    }
    set centres [lsort -integer $centres]
    set off 0
    foreach centre $centres index [lsearch -all $centres *] {
      if {abs($centre - [dbu [expr {$start + $index * $strap_pitch}]]) > 1} {
        incr off
      }
    }
    set wanted [expr {int(([um [$die dx]] - $start - $strap_width / 2) / $strap_pitch) + 1}]
    result supply_pins_$net_name [expr {[llength $centres] > 0 && $off == 0 && $short == 0}] \
      [format "%d TopMetal1 %s from x = %s um on a pitch of %.2f, %d off the pitch, %d short of the full height or width" \
        [llength $centres] $source [expr {[llength $centres] ? [format %.2f [um [lindex $centres 0]]] : "-"}] $strap_pitch $off $short]
    if {[llength $centres] && [llength $centres] != $wanted} {
      puts [format "note: %d %s straps, %d fit the lane at this pitch" [llength $centres] $net_name $wanted]
    }
  }

  # SRAMs along the band: the history pair west of the coefficient and node pair, north
  # over south, pins facing the logic between them, each with its keep-out
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach {role end side} $lane_roles {
        if {[string match *$role.* [$inst getName]]} {
          dict set srams $role $inst
        }
      }
    }
  }
  result sram_count [expr {[dict size $srams] == 4}] "[dict size $srams] SRAMs: [dict keys $srams]"
  set keepout_area 0.0
  set centre [dict create]
  foreach {role end side} $lane_roles {
    if {![dict exists $srams $role]} {
      continue
    }
    set inst [dict get $srams $role]
    set box [$inst getBBox]
    dict set centre $role [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set facing [expr {$side eq "north" ? "south" : "north"}]
    set pins [pin_side $inst]
    result sram_$role [expr {$pins eq $facing && [$box dx] > [$box dy] && [$inst isFixed]}] \
      "[$inst getOrient] at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]), pins $pins, along the band, [$inst getPlacementStatus]"
    set rect [list [expr {[$box xMin] - [dbu $macro_halo]}] \
      [expr {[$box yMin] - [dbu [expr {$pins eq "south" ? $macro_halo_pins : $macro_halo}]]}] \
      [expr {[$box xMax] + [dbu $macro_halo]}] \
      [expr {[$box yMax] + [dbu [expr {$pins eq "north" ? $macro_halo_pins : $macro_halo}]]}]]
    lassign $rect x0 y0 x1 y1
    set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$blocked xMin] <= $x0 && [$blocked yMin] <= $y0 && [$blocked xMax] >= $x1 && [$blocked yMax] >= $y1} {
        set covered 1
      }
    }
    set inside [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    result keepout_$role [expr {$covered && $inside}] \
      [format "halo %.1f um, %.1f um on the pin edge, from (%.2f, %.2f) to (%.2f, %.2f), %s, %s" $macro_halo $macro_halo_pins \
        [um $x0] [um $y0] [um $x1] [um $y1] [expr {$covered ? "blocked" : "not blocked"}] [expr {$inside ? "within the core" : "outside the core"}]]
  }
  if {[dict size $srams] == 4} {
    set west [tcl::mathfunc::max [lindex [dict get $centre u_hist_char] 0] [lindex [dict get $centre u_hist_flow] 0]]
    set east [tcl::mathfunc::min [lindex [dict get $centre u_coef] 0] [lindex [dict get $centre u_node] 0]]
    result sram_order [expr {$west < $east}] "history pair west of the coefficient and node pair"
    result sram_stack [expr {[lindex [dict get $centre u_hist_char] 1] > [lindex [dict get $centre u_hist_flow] 1] &&
                            [lindex [dict get $centre u_coef] 1] > [lindex [dict get $centre u_node] 1]}] "u_hist_char over u_hist_flow, u_coef over u_node"
  }

  # utilization as the one-lane block defines it, inside the band
  set area [cell_area]
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]] - $keepout_area)}]
  puts [format "check utilization: %.2f%% of the lane core less SRAMs and halos (%.0f um2 of cells, %.0f um2 of keep-outs)" \
    [expr {100 * $utilization}] $area $keepout_area]

  # no signal on TopMetal1 or TopMetal2
  result top_metal [expr {[wires_on $tm1] == 0 && [wires_on $tm2] == 0}] "[wires_on $tm1] signal shapes on TopMetal1, [wires_on $tm2] on TopMetal2"

  # scan chains, each between its own pins
  set chain_count 0
  set flops 0
  if {$stage_placed && $chains_stitched} {
    set covered [dict create]
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
      lassign [trace_chain "scan_in\[$chain\]"] order outputs
      chain_result chain_$chain "scan_out\[$chain\]" $order $outputs
      foreach inst $order {
        dict set covered [$inst getName] 1
      }
      incr chain_count
    }
    set extra [$block findBTerm "scan_in\[$lane_chains\]"]
    result chain_count [expr {$extra eq "NULL"}] "$chain_count chains on the lane's scan ports"
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] >= 0} {
        incr scan_flops
      }
    }
    result chains_cover [expr {$scan_flops == [dict size $covered]}] \
      "[dict size $covered] of $scan_flops scan flip-flops in a chain"
    set flops $scan_flops
  } else {
    puts "note: chains not stitched in $database, not traced"
  }

  if {[info exists ::env(FLOORPLAN_FIGURES)]} {
    set out [open $::env(FLOORPLAN_FIGURES) w]
    puts $out "cell_area $area"
    puts $out "keepout_area $keepout_area"
    puts $out "scan_flops $flops"
    close $out
  }

} else {

  # lanes: three copies of the lane, lane 0 north, on their bands and the strap pitch,
  # east edges on the hub column
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hns3_lane" && [regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  result lane_count [expr {[dict size $lanes] == 3}] "[dict size $lanes] instances of hns3_lane"
  set hub_x0 [expr {[lindex $top_die 0] - $top_margin - $hub_width}]
  dict for {index inst} $lanes {
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set on_band [expr {abs($x - $lane_x) < 0.005 && abs($y - [lindex $lane_y $index]) < 0.005}]
    set pitch_offset [expr {fmod($x - $top_margin + 1e-6, $strap_pitch)}]
    set on_pitch [expr {$pitch_offset < 0.005 || $pitch_offset > $strap_pitch - 0.005}]
    set east_edge [um [$box xMax]]
    result lane_$index [expr {$on_band && $on_pitch && abs($east_edge - $hub_x0) < 0.005 && [$inst getOrient] eq "R0" && [$inst isFixed]}] \
      [format "at (%.2f, %.2f) um %s, band at (%.2f, %.2f), %.2f um past the strap pitch, east edge %.2f against the hub column at %.2f" \
        $x $y [$inst getOrient] $lane_x [lindex $lane_y $index] [expr {$pitch_offset > $strap_pitch / 2 ? $pitch_offset - $strap_pitch : $pitch_offset}] \
        $east_edge $hub_x0]
  }
  if {[dict size $lanes] == 3} {
    set heights [lmap index {0 1 2} {um [[[dict get $lanes $index] getBBox] yMin]}]
    set lane_height [um [[[dict get $lanes 0] getBBox] dy]]
    result lane_stack [expr {abs([lindex $heights 0] - [lindex $heights 1] - $lane_height) < 0.005 &&
                             abs([lindex $heights 1] - [lindex $heights 2] - $lane_height) < 0.005 &&
                             [lindex $heights 2] >= $top_margin + $edge_strip - 0.005 &&
                             [lindex $heights 0] + $lane_height <= [lindex $top_die 1] - $top_margin - $edge_strip + 0.005}] \
      "bands at y = [lmap y $heights {format %.2f $y}] um, abutting north to south between the edge strips"
  }

  # the top's TopMetal1 straps on every lane's supply pins
  set straps [dict create]
  foreach net_name {VDD VSS} {
    dict set straps $net_name [supply_shapes $net_name $tm1]
  }
  if {[llength [dict get $straps VDD]]} {
    set missing 0
    set pins 0
    dict for {index inst} $lanes {
      set transform [odb::dbTransform]
      $transform setOrient [$inst getOrient]
      $transform setOffset [odb::Point [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
      foreach mterm [[$inst getMaster] getMTerms] {
        set net_name [$mterm getName]
        if {$net_name ni {VDD VSS}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $tm1} {
              continue
            }
            set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $rect
            incr pins
            set found 0
            foreach strap [dict get $straps $net_name] {
              lassign $strap x0 y0 x1 y1
              if {$x0 == [$rect xMin] && $x1 == [$rect xMax] && $y0 <= [$rect yMin] && $y1 >= [$rect yMax]} {
                set found 1
                break
              }
            }
            if {!$found} {
              incr missing
            }
          }
        }
      }
    }
    result lane_straps [expr {$pins > 0 && $missing == 0}] "$pins TopMetal1 supply pins of the lanes, $missing without a top strap of their net on them"
    set over_lanes 0
    dict for {index inst} $lanes {
      set box [$inst getBBox]
      incr over_lanes [wires_on $tm1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    result lane_top_metal [expr {$over_lanes == 0}] "$over_lanes signal shapes on TopMetal1 over the lanes"
  } else {
    puts "note: no supply straps in $database, lane pins against straps not judged"
  }
  result top_metal_2 [expr {[wires_on $tm2] == 0 && ![llength [supply_shapes VDD $tm2]] && ![llength [supply_shapes VSS $tm2]]}] \
    "[wires_on $tm2] signal shapes on TopMetal2, and no supply"

  # top ports on their edges, on a layer that runs across the edge; core_clk beside
  # the middle band
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set expected {}
    foreach {pattern edge} $top_sides {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    foreach pin [pin_edges $bterm] {
      lassign $pin edge layer across y
      if {$edge ne $expected || !$across} {
        lappend misplaced "$name ($edge, $layer, wanted $expected)"
      }
      if {$name eq "core_clk"} {
        set middle_low [lindex $lane_y 1]
        set middle_high [expr {[lindex $lane_y 1] + [lindex $lane_die 1]}]
        result clock_port [expr {[um $y] >= $middle_low && [um $y] <= $middle_high}] \
          [format "core_clk at y = %.2f um, middle band %.2f to %.2f" [um $y] $middle_low $middle_high]
      }
    }
  }
  result pin_sides [expr {![llength $misplaced]}] \
    "[llength [signal_bterms]] ports, [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

  # supply taps: three a rail in each of the north and south edge strips, at the sixths
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      if {[llength [dict get $straps VDD]]} {
        result taps_$net_name 0 "no supply pin"
      }
      continue
    }
    foreach edge {south north} {
      set centres {}
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set reach [dbu [expr {$top_margin + $edge_strip}]]
        if {($edge eq "south" && [$box yMax] <= [$die yMin] + $reach) || ($edge eq "north" && [$box yMin] >= [$die yMax] - $reach)} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
        }
      }
      set centres [lsort -real $centres]
      set near [expr {[llength $centres] == 3}]
      foreach centre $centres fraction {0.1667 0.5 0.8333} {
        if {$centre eq "" || $fraction eq "" || abs($centre - $fraction) > 0.05} {
          set near 0
        }
      }
      result taps_${net_name}_$edge $near "taps at [lmap c $centres {format %.3f $c}] of the width"
    }
  }

  # Utilization as the one-lane block defines it: the cells of the hub and of three
  # lanes over the core less the twelve SRAMs and their halos, with the lane's
  # figures from its own check.
  set hub_area [cell_area]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set core_area [expr {([lindex $top_die 0] - 2 * $top_margin) * ([lindex $top_die 1] - 2 * $top_margin)}]
  set figures [dict create]
  if {[info exists ::env(LANE_FIGURES)] && [file exists $::env(LANE_FIGURES)]} {
    set in [open $::env(LANE_FIGURES)]
    set figures [read $in]
    close $in
  }
  if {[dict exists $figures cell_area] && [dict exists $figures keepout_area]} {
    set total [expr {$hub_area + 3 * [dict get $figures cell_area]}]
    set utilization [expr {$total / ($core_area - 3 * [dict get $figures keepout_area])}]
    puts [format "check utilization: %.2f%% of the core less 12 SRAMs and halos (hub %.0f um2, lanes 3 x %.0f um2, hub rows %.2f%%)" \
      [expr {100 * $utilization}] $hub_area [dict get $figures cell_area] [expr {100 * $hub_area / $row_area}]]
  } else {
    result utilization 0 "no lane figures to count the lanes' cells"
  }

  # scan: lane k's chains on bits 13k to 13k + 12 through its own pins, the hub's core
  # chains and the ring clock chain inside the hub
  if {$stage_placed && $chains_stitched} {
    dict for {index inst} $lanes {
      set wrong {}
      for {set chain 0} {$chain < $lane_chains} {incr chain} {
        set bit [expr {$index * $lane_chains + $chain}]
        set loads [loads_through [[$block findBTerm "scan_in\[$bit\]"] getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0] ne [$inst findITerm "scan_in\[$chain\]"]} {
          lappend wrong "scan_in\[$bit\]"
        }
        set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set loads [expr {$out eq "NULL" ? {} : [loads_through $out]}]
        if {[llength $loads] != 1 || [lindex $loads 0] ne [$block findBTerm "scan_out\[$bit\]"]} {
          lappend wrong "scan_out\[$bit\]"
        }
      }
      result chains_lane_$index [expr {![llength $wrong]}] \
        "bits [expr {$index * $lane_chains}] to [expr {($index + 1) * $lane_chains - 1}] to and from the lane's own scan pins[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
    }
    read_sdc $sdc_file
    set ring_flops [lmap cell [all_registers -clock ring_clk -edge_triggered -cells] {[sta::sta_to_db_inst $cell] getName}]
    set covered [dict create]
    for {set chain 0} {$chain <= $hub_chains} {incr chain} {
      set bit [expr {3 * $lane_chains + $chain}]
      lassign [trace_chain "scan_in\[$bit\]"] order outputs
      chain_result chain_$bit "scan_out\[$bit\]" $order $outputs
      foreach inst $order {
        dict set covered [$inst getName] 1
      }
      if {$chain == $hub_chains} {
        set names [lmap inst $order {$inst getName}]
        result ring_chain [expr {[lsort $names] eq [lsort $ring_flops]}] \
          "[llength $names] flip-flops in chain $bit, [llength $ring_flops] on ring_clk"
      }
    }
    set extra [$block findBTerm "scan_in\[[expr {3 * $lane_chains + $hub_chains + 1}]\]"]
    result chain_count [expr {$extra eq "NULL"}] "[expr {3 * $lane_chains + $hub_chains + 1}] scan ports"
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] >= 0} {
        incr scan_flops
      }
    }
    result chains_cover [expr {$scan_flops == [dict size $covered]}] \
      "[dict size $covered] of $scan_flops scan flip-flops of the hub in a chain"
  } else {
    puts "note: chains not stitched in $database, not traced"
  }
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
