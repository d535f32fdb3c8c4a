source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries slow
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# SRAMs by lane and role
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![string match *u_lane* $name] || ![regexp {lane[\\\[_]*([0-9]+)} $name -> lane]} {
    error "macro $name lies in no lane"
  }
  set found {}
  foreach {role strip side} $roles {
    if {[string match *$role* $name]} {
      lappend found $role
    }
  }
  if {[llength $found] != 1} {
    error "macro $name has no single role: $found"
  }
  if {[dict exists $srams $lane $found]} {
    error "lane $lane has two macros for $found"
  }
  dict set srams $lane $found $inst
}
set lanes [llength [dict keys $srams]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {role strip side} $roles {
    if {![dict exists $srams $lane $role]} {
      error "lane $lane has no $role macro"
    }
  }
}
# trial synthesis took the lane count below the planned range of 3 to 6
if {$lanes < 1 || $lanes > 6} {
  error "$lanes lanes found, the floorplan takes 1 to 6"
}

# cell area with scan flip-flops in place of plain ones
set cell_area 0.0
set scan_increase 0.0
set flops_total 0
set flops_hub 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name] || [lsearch -exact $scan_cells $name] >= 0} {
    incr flops_total
    if {![string match *u_lane* [$inst getName]]} {
      incr flops_hub
    }
  }
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_increase [expr {$scan_increase + $twin_area - $area}]
  }
}
set scan_area [expr {$cell_area + $scan_increase}]

# strip widths and macro footprints, turned by 90 degrees
set strip_width [dict create hist 0.0 coef 0.0]
set keepout_area 0.0
dict for {lane by_role} $srams {
  foreach {role strip side} $roles {
    set master [[dict get $by_role $role] getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]
    if {$width > [dict get $strip_width $strip]} {
      dict set strip_width $strip $width
    }
    set keepout_area [expr {$keepout_area + ($width + $macro_halo + $macro_halo_pins) * ($height + 2 * $macro_halo)}]
  }
}

# outline: 3:2 die whose core gives the target utilization
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
if {[llength $frozen_die] == 2} {
  set core_width [expr {round(([lindex $frozen_die 0] - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(([lindex $frozen_die 1] - 2 * $margin_y) / $row_height) * $row_height}]
} else {
  set core_needed [expr {$scan_area / $target_utilization + $keepout_area}]
  set margins [expr {2 * $aspect_ratio * $margin_y - 2 * $margin_x}]
  set core_height [expr {(-$margins + sqrt($margins * $margins + 4 * $aspect_ratio * $core_needed)) / (2 * $aspect_ratio)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {$aspect_ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {$scan_area / ($core_width * $core_height - $keepout_area)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# hub column: its share of the flip-flops at the block's utilization, and room for the load pins
set load_pins 0
foreach bterm [$block getBTerms] {
  if {[string match load_* [$bterm getName]]} {
    incr load_pins
  }
}
set hub_width [expr {double($flops_hub) / $flops_total * $scan_area / ($utilization * $core_height)}]
set hub_pins_width [expr {$load_pins * 4 * $site_width + 2 * $macro_halo_pins}]
if {$hub_width < $hub_pins_width} {
  set hub_width $hub_pins_width
}
set hub_x0 [snap_down [expr {$core_x1 - $hub_width}] $core_x0 $site_width]
set lane_width [expr {($hub_x0 - $core_x0) / $lanes}]
set channel_width [expr {$lane_width - [dict get $strip_width hist] - [dict get $strip_width coef] - 2 * $macro_halo - 2 * $macro_halo_pins}]
if {$channel_width < $channel_min} {
  error [format "lane channel of %.1f um is under %.1f um" $channel_width $channel_min]
}

# SRAM strips: north macros against the north edge, south ones against the south edge
set band_low $core_y0
set band_high $core_y1
set channels {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column_x0 [expr {$core_x0 + $lane * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  set parity [expr {$lane % 2 ? "odd" : "even"}]
  set west_strip [expr {$parity eq "even" ? "hist" : "coef"}]
  foreach {role strip side} $roles {
    set inst [dict get $srams $lane $role]
    set master [$inst getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]
    set orient [dict get $strip_orient $parity,$strip]
    if {$strip eq $west_strip} {
      set x [snap_up [expr {$column_x0 + $macro_halo}] $core_x0 $site_width]
    } else {
      set x [snap_down [expr {$column_x1 - $macro_halo - $width}] $core_x0 $site_width]
    }
    if {$side eq "south"} {
      set y [snap_up [expr {$core_y0 + $macro_halo}] $core_y0 $row_height]
      set band_low [expr {max($band_low, $y + $height + $macro_halo)}]
    } else {
      set y [snap_down [expr {$core_y1 - $macro_halo - $height}] $core_y0 $row_height]
      set band_high [expr {min($band_high, $y - $macro_halo)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # keep-out: the wider halo on the pin edge, which faces the channel
    set pins_east [expr {$strip eq $west_strip}]
    set west_halo [expr {$pins_east ? $macro_halo : $macro_halo_pins}]
    set east_halo [expr {$pins_east ? $macro_halo_pins : $macro_halo}]
    odb::dbBlockage_create $block [um [expr {$x - $west_halo}]] [um [expr {$y - $macro_halo}]] \
      [um [expr {$x + $width + $east_halo}]] [um [expr {$y + $height + $macro_halo}]]
  }
  set hist_width [dict get $strip_width hist]
  set coef_width [dict get $strip_width coef]
  if {$parity eq "even"} {
    set channel_x0 [expr {$column_x0 + $macro_halo + $hist_width + $macro_halo_pins}]
    set channel_x1 [expr {$column_x1 - $macro_halo - $coef_width - $macro_halo_pins}]
  } else {
    set channel_x0 [expr {$column_x0 + $macro_halo + $coef_width + $macro_halo_pins}]
    set channel_x1 [expr {$column_x1 - $macro_halo - $hist_width - $macro_halo_pins}]
  }
  lappend channels [list $channel_x0 $channel_x1]
}
set band_height [expr {$band_high - $band_low}]
if {$band_height < $band_min} {
  error [format "middle band of %.1f um is under %.1f um" $band_height $band_min]
}
cut_rows -halo_width_x $macro_halo_pins -halo_width_y $macro_halo

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set constrained {}
proc pin_region {edge low high names} {
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $low $high] -pin_names $names
  lappend ::constrained {*}$names
}

# east edge: stream ports across the middle band, valve above sense
set band_middle [expr {($band_low + $band_high) / 2}]
pin_region right [expr {$band_middle + 5}] $band_high [ports_matching valve_*]
pin_region right $band_low [expr {$band_middle - 5}] [ports_matching sense_*]
pin_region right [expr {$band_middle - 5}] [expr {$band_middle + 5}] step_strobe
foreach bus {valve_tdata* sense_tdata*} {
  set_io_pin_constraint -group -order -pin_names [ports_matching $bus]
}

# north edge: model load over the hub column
pin_region top [expr {$hub_x0 + $macro_halo_pins}] $core_x1 [ports_matching load_*]
set_io_pin_constraint -group -order -pin_names [ports_matching load_tdata*]

# south edge: ring clock domain under the hub column
set ring_ports [ports_matching [list ring_* mbist_* "scan_in\[$scan_ring_chain\]" "scan_out\[$scan_ring_chain\]"]]
pin_region bottom [expr {$hub_x0 + $macro_halo_pins}] $core_x1 $ring_ports

# south edge: core clock, reset and test controls in the channel nearest the centre
set centre [expr {$die_width / 2}]
set nearest {}
foreach channel $channels {
  lassign $channel low high
  if {$nearest eq "" || abs(($low + $high) / 2 - $centre) < abs([tcl::mathop::+ {*}$nearest] / 2 - $centre)} {
    set nearest $channel
  }
}
lassign $nearest low high
set middle [expr {($low + $high) / 2}]
pin_region bottom [expr {max($low, $middle - 30)}] [expr {min($high, $middle + 30)}] {core_clk core_rst_n test_mode scan_en}

# south edge: each core scan chain under the flip-flops that it will take, spread as the lanes and hub hold them
set flops_lane [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name] && [lsearch -exact $scan_cells $name] < 0} {
    continue
  }
  set lane hub
  regexp {lane[\\\[_]*([0-9]+)} [$inst getName] -> lane
  dict incr flops_lane $lane
}
set segments {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend segments [concat [lindex $channels $lane] [dict get $flops_lane $lane]]
}
lappend segments [list [expr {$hub_x0 + $macro_halo_pins}] $core_x1 $flops_hub]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set target [expr {($chain + 0.5) / $scan_core_chains * $flops_total}]
  set seen 0
  foreach segment $segments {
    lassign $segment low high count
    if {$seen + $count >= $target} {
      set x [expr {$low + ($high - $low) * ($target - $seen) / $count}]
      break
    }
    set seen [expr {$seen + $count}]
  }
  pin_region bottom [expr {max($low, $x - 15)}] [expr {min($high, $x + 15)}] [list scan_in\[$chain\] scan_out\[$chain\]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $constrained [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without an edge: $unplaced"
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# scan flip-flops in place of plain ones
set scan_step swap
source $flow_dir/scan.tcl

puts [format "floorplan: %d lanes, die %.2f x %.2f um, core %.2f x %.2f um" $lanes $die_width $die_height $core_width $core_height]
puts [format "floorplan: cell area %.0f um2, scan adds %.0f um2, SRAMs with halos %.0f um2" $cell_area $scan_increase $keepout_area]
puts [format "floorplan: utilization %.2f%%, lane column %.1f um, channel %.1f um, hub %.1f um, band %.1f um" \
  [expr {100 * $utilization}] $lane_width $channel_width [expr {$core_x1 - $hub_x0}] $band_height]

write_stage floorplan
