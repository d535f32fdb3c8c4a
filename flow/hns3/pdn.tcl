source [file join [file dirname [info script]] .. settings.tcl]

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set m5 [$tech findLayer Metal5]
set tm1 [$tech findLayer TopMetal1]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# supply pins of cells and lanes
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps: centres of the lanes' supply pins, which must lie on the
# derivative's pitch from the core's west edge, continued over the hub column
set lanes [lmap name $lane_instances {$block findInst $name}]
set centres [dict create VDD {} VSS {}]
foreach inst $lanes {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net_name [[$iterm getMTerm] getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $tm1} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect dx] != [um $strap_width]} {
          error "[$inst getName] $net_name pin of width [expr {[$rect dx] / double($dbu)}] um"
        }
        dict lappend centres $net_name [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
    }
  }
}
foreach net_name {VDD VSS} shift [list 0 [expr {$strap_pitch / 2}]] {
  set found [lsort -unique -integer [dict get $centres $net_name]]
  if {![llength $found]} {
    error "the lanes have no $net_name pins on TopMetal1"
  }
  foreach centre $found {
    set steps [expr {($centre / double($dbu) - $core_x0 - $strap_offset - $shift) / $strap_pitch}]
    if {abs($steps - round($steps)) > 0.001} {
      error [format "%s lane pin at x = %.3f um is off the strap pitch" $net_name [expr {$centre / double($dbu)}]]
    }
  }
}
set pairs [expr {int(($core_x1 - $core_x0 - $strap_offset - $strap_pitch / 2 - $strap_width / 2) / $strap_pitch) + 1}]
set strap_x [dict create VDD {} VSS {}]
for {set index 0} {$index < $pairs} {incr index} {
  set centre [expr {$core_x0 + $strap_offset + $index * $strap_pitch}]
  dict lappend strap_x VDD $centre
  dict lappend strap_x VSS [expr {$centre + $strap_pitch / 2}]
}
foreach net_name {VDD VSS} {
  foreach centre [dict get $centres $net_name] {
    if {[lsearch -exact [lmap x [dict get $strap_x $net_name] {um $x}] $centre] < 0} {
      error "$net_name lane pin at $centre has no strap"
    }
  }
}

# Hub column: Metal1 rails joined in narrow stacks to its TopMetal1 straps. The hub
# has no Metal5 straps, since Metal5 carries the lane buses north to south here.
set hub_x0 [expr {$lane_x + [lindex $lane_die 0]}]
set hub_first [expr {int(ceil(($hub_x0 - $core_x0 - $strap_offset) / $strap_pitch))}]
define_pdn_grid -name hub -voltage_domains CORE
add_pdn_stripe -grid hub -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid hub -layer TopMetal1 -width $hub_strap_width -pitch $strap_pitch -starts_with POWER \
  -offset [expr {$strap_offset + $hub_first * $strap_pitch}] -number_of_straps [expr {$pairs - $hub_first}]
add_pdn_connect -grid hub -layers {Metal1 TopMetal1} -max_columns 4
pdngen -dont_add_pins

# The generator's hub straps must lie exactly on the straps drawn below from strip to
# strip. A strap that only partly overlaps its twin is one conductor in the metal, but
# the drop analysis may join the two at one end only.
set tm1_hub_centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMin] >= [um $hub_x0] && [$box getDY] > [um 1000]} {
        if {[$box getDX] != [um $hub_strap_width]} {
          error "hub strap of [$box getDX] dbu, [um $hub_strap_width] expected"
        }
        lappend tm1_hub_centres [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
foreach pair $tm1_hub_centres {
  lassign $pair net_name centre
  if {[lsearch -exact [lmap x [dict get $strap_x $net_name] {um $x}] $centre] < 0} {
    error [format "%s hub strap at x = %.3f um is off the drawn straps" $net_name [expr {$centre / double($dbu)}]]
  }
}
puts "pdn: [llength $tm1_hub_centres] hub straps of $hub_strap_width um on the drawn straps"

# TopVia1 arrays, with the enclosures of the via rule and of the cut layer's own rules
set top_via_layer [$tech findLayer TopVia1]
set top_via_rule {}
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    if {[[$rule getViaLayerRule $index] getLayer] eq $top_via_layer} {
      set top_via_rule $rule
    }
  }
}
if {$top_via_rule eq ""} {
  error "no via rule for TopVia1"
}
foreach {name value} {cut 0 m5_enclosure 0 tm1_enclosure 0} {
  set $name $value
}
for {set index 0} {$index < [$top_via_rule getViaLayerRuleCount]} {incr index} {
  set layer_rule [$top_via_rule getViaLayerRule $index]
  set layer [$layer_rule getLayer]
  if {$layer eq $top_via_layer} {
    set cut [[$layer_rule getRect] dx]
    set cut_pitch [lindex [$layer_rule getSpacing] 0]
    set cut_space [expr {$cut_pitch - $cut}]
  } elseif {[$layer_rule hasEnclosure]} {
    set enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
    if {$layer eq $m5} {
      set m5_enclosure $enclosure
    } else {
      set tm1_enclosure $enclosure
    }
  }
}
foreach rule [$top_via_layer getTechLayerCutEnclosureRules] {
  set enclosure [expr {max([$rule getFirstOverhang], [$rule getSecondOverhang])}]
  if {[$rule isBelow]} {
    set m5_enclosure [expr {max($m5_enclosure, $enclosure)}]
  } elseif {[$rule isAbove]} {
    set tm1_enclosure [expr {max($tm1_enclosure, $enclosure)}]
  }
}
set grid [expr {max(1, round([$tech getManufacturingGrid]))}]

set top_vias [dict create]
proc top_via {rows columns} {
  global block top_via_rule m5 tm1 top_via_layer cut cut_space m5_enclosure tm1_enclosure top_vias
  set key ${rows}x$columns
  if {![dict exists $top_vias $key]} {
    set params [odb::dbViaParams]
    $params setBottomLayer $m5
    $params setCutLayer $top_via_layer
    $params setTopLayer $tm1
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut_space
    $params setYCutSpacing $cut_space
    $params setXBottomEnclosure $m5_enclosure
    $params setYBottomEnclosure $m5_enclosure
    $params setXTopEnclosure $tm1_enclosure
    $params setYTopEnclosure $tm1_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block "supply_top_via_$key"]
    $via setViaGenerateRule $top_via_rule
    $via setViaParams $params
    dict set top_vias $key $via
  }
  return [dict get $top_vias $key]
}

# a via array filling the overlap of a Metal5 and a TopMetal1 box, in dbu
proc via_array {swire x0 y0 x1 y1} {
  global cut cut_pitch m5_enclosure tm1_enclosure grid
  set enclosure [expr {max($m5_enclosure, $tm1_enclosure)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut - 2 * $grid) / $cut_pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut - 2 * $grid) / $cut_pitch + 1}]
  if {$rows < 1 || $columns < 1} {
    error "no room for a TopVia1 array in [list $x0 $y0 $x1 $y1]"
  }
  set x [expr {($x0 + $x1) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire [top_via $rows $columns] $x $y STRIPE
  return [expr {$rows * $columns}]
}

# Edge ring and straps, mirrored between the south and north strips. Each strip's
# bars run the core's width; a VSS strap runs into its bar, a VDD strap ends the
# stub gap short of the VSS bar and meets its bridge through a widened stub.
lassign $ring_vdd_bar vdd_low vdd_high
lassign $ring_vss_bar vss_low vss_high
set stub_low [expr {$vss_high + $ring_stub_gap}]
set lane_low [lindex $lane_y end]
set lane_space [tcl::mathfunc::max {*}[lmap value [$m5 getV55SpacingTable] {tcl::mathfunc::max {*}$value}]]
set bridge_high [expr {$lane_low - max(0.6, $lane_space / double($dbu))}]
if {$stub_low + 2.0 > $bridge_high} {
  error "no room for the VDD stubs between the VSS bar and the lanes"
}
proc mirrored {edge low high} {
  if {$edge eq "south"} {
    return [list [um $low] [um $high]]
  }
  return [list [um [expr {$::die_height - $high}]] [um [expr {$::die_height - $low}]]]
}

set ring_cuts 0
set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set half_width [expr {$strap_width / 2}]
set half_bridge [expr {$ring_bridge_width / 2}]
if {$hub_strap_width > $ring_bridge_width} {
  error "hub straps of $hub_strap_width um would stand wider than their $ring_bridge_width um stubs"
}
foreach edge {south north} {
  lassign [mirrored $edge $vdd_low $vdd_high] y0 y1
  odb::dbSBox_create [dict get $swires VDD] $tm1 [um $core_x0] $y0 [um $core_x1] $y1 RING
  lassign [mirrored $edge $vss_low $vss_high] y0 y1
  odb::dbSBox_create [dict get $swires VSS] $tm1 [um $core_x0] $y0 [um $core_x1] $y1 RING

  # Metal5 under the VDD bar, joined to it by TopVia1 arrays a strap pitch long
  lassign [mirrored $edge [expr {$vdd_low + 1.0}] [expr {$vdd_high - 1.0}]] bar_y0 bar_y1
  if {$ring_vdd_metal5} {
    set swire [dict get $swires VDD]
    odb::dbSBox_create $swire $m5 [um $core_x0] $bar_y0 [um $core_x1] $bar_y1 RING
    for {set x $core_x0} {$x + 2.0 < $core_x1} {set x [expr {$x + $strap_pitch}]} {
      set x_end [expr {min($x + $strap_pitch, $core_x1)}]
      incr ring_cuts [via_array $swire [um [expr {$x + 0.5}]] $bar_y0 [um [expr {$x_end - 0.5}]] $bar_y1]
    }
  }

  # Metal5 under the VSS bar between the VDD bridges, which pass under it on that layer,
  # joined to the bar by a TopVia1 array in each gap
  if {$ring_vss_metal5} {
    set swire [dict get $swires VSS]
    lassign [mirrored $edge [expr {$vss_low + 1.0}] [expr {$vss_high - 1.0}]] gap_y0 gap_y1
    set gap_x0 $core_x0
    foreach centre [concat [dict get $strap_x VDD] [expr {$core_x1 + $half_bridge + $lane_space / double($dbu)}]] {
      set gap_x1 [expr {min($core_x1, $centre - $half_bridge - $lane_space / double($dbu))}]
      if {$gap_x1 - $gap_x0 > 4.0} {
        odb::dbSBox_create $swire $m5 [um $gap_x0] $gap_y0 [um $gap_x1] $gap_y1 RING
        incr ring_cuts [via_array $swire [um [expr {$gap_x0 + 0.5}]] $gap_y0 [um [expr {$gap_x1 - 0.5}]] $gap_y1]
      }
      set gap_x0 [expr {$centre + $half_bridge + $lane_space / double($dbu)}]
    }
  }

  foreach centre [dict get $strap_x VDD] {
    set swire [dict get $swires VDD]
    set x0 [um [expr {$centre - $half_bridge}]]
    set x1 [um [expr {$centre + $half_bridge}]]
    lassign [mirrored $edge $stub_low $bridge_high] stub_y0 stub_y1
    odb::dbSBox_create $swire $tm1 $x0 $stub_y0 $x1 $stub_y1 STRIPE
    lassign [mirrored $edge [expr {$vdd_low + 1.0}] $bridge_high] y0 y1
    odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
    incr ring_cuts [via_array $swire $x0 $stub_y0 $x1 $stub_y1]
    if {!$ring_vdd_metal5} {
      incr ring_cuts [via_array $swire $x0 $bar_y0 $x1 $bar_y1]
    }
  }
}

# straps from strip to strip over the lanes and the hub column, those over the hub column
# at the hub's own width
foreach net_name {VDD VSS} low [list $stub_low $vss_low] {
  set swire [dict get $swires $net_name]
  foreach centre [dict get $strap_x $net_name] {
    set half [expr {$centre > $hub_x0 ? $hub_strap_width / 2 : $half_width}]
    odb::dbSBox_create $swire $tm1 [um [expr {$centre - $half}]] [um $low] \
      [um [expr {$centre + $half}]] [um [expr {$die_height - $low}]] STRIPE
  }
}
puts [format "pdn: %d TopMetal1 straps a net at %.2f um, edge ring with %d bridges and %d TopVia1 cuts" \
  $pairs $strap_pitch [expr {2 * $pairs}] $ring_cuts]

# taps: a pin on its bar at each of the three tap centres of both edges, six a rail
foreach net_name {VDD VSS} bar [list $ring_vdd_bar $ring_vss_bar] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach fraction $tap_centres {
    set centre [expr {round($fraction * $die_width / 0.01) * 0.01}]
    if {$net_name eq "VDD"} {
      set x0 [expr {$centre - $tap_width}]
      set x1 $centre
    } else {
      set x0 $centre
      set x1 [expr {$centre + $tap_width}]
    }
    foreach edge {south north} {
      set bpin [odb::dbBPin_create $bterm]
      lassign [mirrored $edge {*}$bar] y0 y1
      odb::dbBox_create $bpin $tm1 [um $x0] $y0 [um $x1] $y1
      $bpin setPlacementStatus FIRM
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_stage pdn
