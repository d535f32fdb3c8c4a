source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# supply pins of cells and SRAMs
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps and taps are sized for 35% of the kit's DC current limits at 1.25 times
# peak power, 310 mA a rail and 52 mA a tap. Each tap is spread over several wide
# TopMetal1 straps of its net, because a tap on one strap would drive more current
# sideways through the Metal5 straps next to it than they may carry.
set rows [$block getRows]
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# TopMetal1: tap groups at the thirds, VSS beside VDD, regular pairs between them
set tap_step [expr {$tm1_tap_width + $tm1_tap_gap}]
set tap_group [expr {2 * $tap_straps * $tap_step}]
set taps {}
foreach fraction $tap_fractions {
  lappend taps [expr {round($fraction * $die_width / 0.01) * 0.01}]
}
set tap_clear [expr {$tap_group / 2 + $tm1_tap_gap + $tm1_width / 2}]
set segments {}
set low [expr {$core_x0 + $tm1_width / 2}]
foreach tap $taps {
  lappend segments [list $low [expr {$tap - $tap_clear}] end]
  set low [expr {$tap + $tap_clear}]
}
lappend segments [list $low [expr {$core_x1 - $tm1_width / 2}] start]
set middle_span [expr {[lindex $segments 1 1] - [lindex $segments 1 0]}]
set tm1_pitch [expr {floor($middle_span / (round($middle_span / $tm1_pitch_target + 0.5) - 0.5) / 0.02) * 0.02}]

define_pdn_grid -name straps -voltage_domains CORE
foreach segment $segments {
  lassign $segment low high anchor
  set pairs [expr {int(($high - $low - $tm1_pitch / 2) / $tm1_pitch) + 1}]
  if {$anchor eq "end"} {
    set first [expr {$high - ($pairs - 0.5) * $tm1_pitch}]
  } else {
    set first $low
  }
  add_pdn_stripe -grid straps -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -starts_with POWER \
    -offset [expr {round(($first - $core_x0) / 0.01) * 0.01}] -number_of_straps $pairs -extend_to_boundary
}
foreach tap $taps {
  set first [expr {$tap - $tap_group / 2 + $tap_step / 2}]
  add_pdn_stripe -grid straps -layer TopMetal1 -width $tm1_tap_width -pitch [expr {2 * $tap_step}] -starts_with POWER \
    -offset [expr {round(($first - $core_x0) / 0.01) * 0.01}] -number_of_straps $tap_straps -extend_to_boundary
}

# SRAM supply pins run east to west on Metal4 once turned, so the TopMetal1 straps cross them
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# Cell rails go straight up to TopMetal1 in narrow stacks, which leave most
# of Metal2 to Metal4 under the wide straps to the signals.
add_pdn_stripe -grid straps -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid straps -layers {Metal1 TopMetal1} -max_columns 4
pdngen -dont_add_pins

# Metal5 straps are drawn here rather than by the grid builder, which leaves
# a rail without vias when a strap of its own net runs over it. Every strap is
# centred on a rail of its net, so the stacks of the other net stay clear of it.
# A strap is cut where a supply shape of the other net lies in its way, and
# meets each TopMetal1 strap of its net with vias beside the rail's own.
set m5 [$tech findLayer Metal5]
set tm1 [$tech findLayer TopMetal1]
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

# The via rule asks for no Metal5 enclosure, but the cut layer's own rule does.
foreach rule [$top_via_layer getTechLayerCutEnclosureRules] {
  set enclosure [expr {max([$rule getFirstOverhang], [$rule getSecondOverhang])}]
  if {[$rule isBelow]} {
    set m5_enclosure [expr {max($m5_enclosure, $enclosure)}]
  } elseif {[$rule isAbove]} {
    set tm1_enclosure [expr {max($tm1_enclosure, $enclosure)}]
  }
}

set bottom_row [lindex $rows 0]
foreach row $rows {
  if {[lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} {
    set bottom_row $row
  }
}
# an unflipped bottom row has VSS below
if {[$bottom_row getOrient] eq "R0"} {
  set vdd_rail [expr {[$core yMin] + round($row_height * $dbu)}]
} else {
  set vdd_rail [$core yMin]
}
set m5_pitch [expr {round($m5_rows * $row_height * $dbu)}]
set m5_half [expr {round($m5_width * $dbu / 2)}]
set m5_space [expr {round(0.3 * $dbu)}]
set bin [expr {round(10 * $dbu)}]
set grid [expr {max(1, round([$tech getManufacturingGrid]))}]

set obstacles [dict create]
set cuts [dict create]
set tm1_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m5} {
          set shapes [list [list $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } elseif {[$box getTechLayer] eq $tm1 && [$box dy] > [$box dx]} {
          dict lappend tm1_straps $net_name [list [$box xMin] [$box xMax]]
          continue
        } else {
          continue
        }
      } else {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
          continue
        }
        set shapes {}
        foreach shape [$box getViaBoxes] {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        for {set b [expr {$y0 / $bin}]} {$b <= $y1 / $bin} {incr b} {
          if {$layer eq $m5} {
            dict lappend obstacles $b [list $net_name $x0 $y0 $x1 $y1]
          } elseif {$layer eq $top_via_layer} {
            dict lappend cuts $b [list $net_name $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
}

proc subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc near {table y0 y1} {
  set found {}
  for {set b [expr {$y0 / $::bin - 1}]} {$b <= $y1 / $::bin + 1} {incr b} {
    if {[dict exists $table $b]} {
      lappend found {*}[dict get $table $b]
    }
  }
  return [lsort -unique $found]
}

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

set m5_segments 0
set m5_vias 0
foreach net_name {VDD VSS} first [list $vdd_rail [expr {$vdd_rail + $m5_pitch / 2}]] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set centre $first} {$centre < [$core yMax]} {incr centre $m5_pitch} {
    set y0 [expr {$centre - $m5_half}]
    set y1 [expr {$centre + $m5_half}]
    set free [list [list [$die xMin] [$die xMax]]]
    foreach obstacle [near $obstacles [expr {$y0 - $m5_space}] [expr {$y1 + $m5_space}]] {
      lassign $obstacle owner x0 oy0 x1 oy1
      if {$owner ne $net_name && $oy1 > $y0 - $m5_space && $oy0 < $y1 + $m5_space} {
        set free [subtract $free [expr {$x0 - $m5_space}] [expr {$x1 + $m5_space}]]
      }
    }
    set nearby_cuts [near $cuts [expr {$y0 - $cut_space}] [expr {$y1 + $cut_space}]]
    foreach segment $free {
      lassign $segment sx0 sx1
      set placed {}
      foreach strap [dict get $tm1_straps $net_name] {
        lassign $strap tx0 tx1
        if {$tx0 < $sx0 || $tx1 > $sx1} {
          continue
        }
        set spans [list [list $y0 $y1]]
        foreach other $nearby_cuts {
          lassign $other owner x0 cy0 x1 cy1
          if {$x1 > $tx0 && $x0 < $tx1 && $cy1 > $y0 - $cut_space && $cy0 < $y1 + $cut_space} {
            set spans [subtract $spans [expr {$cy0 - $cut_space}] [expr {$cy1 + $cut_space}]]
          }
        }
        set columns [expr {($tx1 - $tx0 - 2 * $tm1_enclosure - $cut - 2 * $grid) / $cut_pitch + 1}]
        foreach span $spans {
          lassign $span py0 py1
          set rows [expr {($py1 - $py0 - 2 * $m5_enclosure - $cut - 2 * $grid) / $cut_pitch + 1}]
          if {$rows < 1 || $columns < 1} {
            continue
          }
          # array centres on the manufacturing grid, so that every cut edge is on it too
          set x [expr {($tx0 + $tx1) / 2 / $grid * $grid}]
          set y [expr {($py0 + $py1) / 2 / $grid * $grid}]
          lappend placed [list [top_via $rows $columns] $x $y]
        }
      }
      if {[llength $placed] == 0} {
        continue
      }
      odb::dbSBox_create $swire $m5 $sx0 $y0 $sx1 $y1 STRIPE
      incr m5_segments

      # A macro stack of the same net that stops just short of the strap is
      # joined to it, because the gap would break the Metal5 spacing rule.
      foreach obstacle [near $obstacles [expr {$y0 - $m5_space}] [expr {$y1 + $m5_space}]] {
        lassign $obstacle owner x0 oy0 x1 oy1
        set x0 [expr {max($x0, $sx0)}]
        set x1 [expr {min($x1, $sx1)}]
        if {$owner ne $net_name || $x1 <= $x0} {
          continue
        }
        if {$oy0 >= $y1 && $oy0 < $y1 + $m5_space} {
          odb::dbSBox_create $swire $m5 $x0 [expr {$y1 - $m5_space}] $x1 [expr {$oy0 + $m5_space}] STRIPE
        } elseif {$oy1 <= $y0 && $oy1 > $y0 - $m5_space} {
          odb::dbSBox_create $swire $m5 $x0 [expr {$oy1 - $m5_space}] $x1 [expr {$y0 + $m5_space}] STRIPE
        }
      }
      foreach via $placed {
        lassign $via definition x y
        odb::dbSBox_create $swire $definition $x $y STRIPE
        incr m5_vias
      }
    }
  }
}
puts "pdn: $m5_segments Metal5 strap pieces, $m5_vias via arrays to TopMetal1"

# taps: one pin a group, six a rail
set layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] == 0 && [$box dx] == round($tm1_tap_width * $dbu)} {
        lappend straps $box
      }
    }
  }
  foreach tap $taps {
    foreach edge {south north} {
      set bpin [odb::dbBPin_create $bterm]
      set count 0
      foreach box $straps {
        if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $tap) < $tap_group / 2} {
          if {$edge eq "south"} {
            odb::dbBox_create $bpin $layer [$box xMin] 0 [$box xMax] [$box dx]
          } else {
            odb::dbBox_create $bpin $layer [$box xMin] [expr {[$die yMax] - [$box dx]}] [$box xMax] [$die yMax]
          }
          incr count
        }
      }
      if {$count != $tap_straps} {
        error [format "%d %s straps at the %s tap at x = %.2f um, %d expected" $count $net_name $edge $tap $tap_straps]
      }
      $bpin setPlacementStatus FIRM
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

puts [format "pdn: TopMetal1 %.2f um at %.2f um a rail, taps of %d straps of %.2f um; Metal5 %.2f um at %.2f um a rail" \
  $tm1_width $tm1_pitch $tap_straps $tm1_tap_width $m5_width [expr {$m5_pitch / double($dbu)}]]

write_stage pdn
