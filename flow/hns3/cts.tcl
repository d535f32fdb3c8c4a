source [file join [file dirname [info script]] .. settings.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
read_sdc $sdc_file
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre_um {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# clock arrival at a pin in ns, midway between early and late, at one corner
proc arrival {pin scene} {
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no core_clk arrival at $name in $scene"
  }
  expr {($early + $late) / 2}
}

proc lane_arrivals {scene} {
  lmap pin $::lane_clock_pins {arrival $pin $scene}
}

# take a trial buffer out again, its loads back on its input net
proc undo_buffer {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The lane's own insertion delay, as its timing view at each corner gives it: the rise
# tables of the clock pin's min_clock_tree_path and max_clock_tree_path, read at the
# slew that the trunk gives, and the mean of the two, which stands for the lane's
# registers as the mean clock arrival does for the hub's.
proc tree_path {text lib type slew} {
  set at [string first "pin(\"core_clk\")" $text]
  if {$at >= 0} {
    set at [string first "timing_type : $type;" $text $at]
  }
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "$lib gives no $type at core_clk"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> slews]} {
    error "$lib has no template $template"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set s0 [lindex $slews [expr {$index - 1}]]
  set s1 [lindex $slews $index]
  set v0 [lindex $values [expr {$index - 1}]]
  set v1 [lindex $values $index]
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

proc lane_insertion {lib slew} {
  set in [open $lib]
  set text [read $in]
  close $in
  expr {([tree_path $text $lib min_clock_tree_path $slew] + [tree_path $text $lib max_clock_tree_path $slew]) / 2}
}

# the lanes' clock pins, at the middle of each lane's east edge
set lane_clock_pins {}
set lane_clock_points {}
foreach name $lane_instances {
  set iterm [[$block findInst $name] findITerm core_clk]
  lappend lane_clock_pins [get_pins $name/core_clk]
  lappend lane_clock_points [centre_um [$iterm getBBox]]
}
set hub_x0 [expr {$lane_x + [lindex $lane_die 0]}]
set hub_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# last TopMetal1 strap of each supply over the hub column
set last_strap {}
foreach net_name {VDD VSS} {
  set last 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > 1000 * $dbu} {
        set last [expr {max($last, ([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
      }
    }
  }
  if {$last < $hub_x0} {
    error "no $net_name strap over the hub column"
  }
  dict set last_strap $net_name $last
}

# The root draws the most current of any hub cell. It stands between the last VDD and VSS
# straps, where both rails meet a strap within a few microns, and not at the core's edge,
# where its VDD rail ran 40 um past the last strap.
lassign [centre_um [[$block findBTerm core_clk] getBBox]] pin_x pin_y
set root_width [expr {[[[ord::get_db] findMaster $trunk_buffer] getWidth] / double($dbu)}]
set root_x [expr {([dict get $last_strap VDD] + [dict get $last_strap VSS] - $root_width) / 2}]
set root [insert_buffer -buffer_cell $trunk_buffer -net core_clk -location [list $root_x $pin_y] \
  -buffer_name clock_root -net_name clock_trunk]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]

# one buffer beside each lane's clock pin, and one for the hub's own tree
set trunk_nets [list core_clk [$trunk_net getName]]
set lane_buffers {}
foreach pin $lane_clock_pins point $lane_clock_points lane {0 1 2} {
  lassign $point x y
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pin -location [list [expr {$hub_x0 + 12}] $y] \
    -buffer_name clock_lane$lane -net_name clock_lane$lane]
  set inst [$block findInst [get_full_name $buffer]]
  lappend lane_buffers [$inst getName]
  lappend trunk_nets [[[$inst findITerm X] getNet] getName]
}
set hub_loads {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $lane_buffers [$inst getName]] < 0 && [$inst getName] ne [get_full_name $root]} {
    lappend hub_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set hub_middle [expr {($hub_x0 + $hub_x1) / 2}]
set hub_branch [get_full_name [insert_buffer -buffer_cell $trunk_buffer -load_pins $hub_loads \
  -location [list $hub_middle $pin_y] -buffer_name clock_hub -net_name clock_hub]]

# Trunks at double width and spacing on the upper metals, held as built, from the pin
# to the root and from the root to each lane's pin.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
hold_net_layers $trunk_layers [get_nets $trunk_nets]
set trunk_cells {}
foreach net $trunk_nets {
  foreach iterm [[$block findNet $net] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend trunk_cells [[$iterm getInst] getName]
    }
  }
}
set trunk_cells [lsort -unique $trunk_cells]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets

# The hub's tree below its branch, within the kit's fanout limit of 8, and the ring clock's.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3
report_cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_touch [get_cells $trunk_cells]
unset_dont_touch [get_nets $trunk_nets]

# Equal trunks: the nearer lanes get a padding buffer ahead of their own, or a smaller
# buffer of their own, until the three arrivals at slow come within the smallest step
# of each other. A padding buffer alone is a step of about 60 ps.
set padding 0
set resized 0
for {set round 0} {$round < 6} {incr round} {
  set arrivals [lane_arrivals slow]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set best ""
  foreach pin $lane_clock_pins lane {0 1 2} time $arrivals {
    if {$latest - $time < 0.01} {
      continue
    }
    set own [$block findInst [lindex $lane_buffers $lane]]
    set own_master [[$own getMaster] getName]
    set smaller [lrange {sg13g2_buf_8 sg13g2_buf_4} [expr {[lsearch -exact {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} $own_master]}] end]
    foreach cell $smaller {
      $own swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set gain [spread [lane_arrivals slow]]
      if {$best eq "" || $gain < [lindex $best 0]} {
        set best [list $gain $lane $cell resize]
      }
      $own swapMaster [[ord::get_db] findMaster $own_master]
      estimate_parasitics -placement
    }
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lindex $lane_buffers $lane]/A] \
        -location [list [expr {$hub_x0 + 30}] [lindex $lane_clock_points $lane 1]] \
        -buffer_name clock_pad -net_name clock_pad]
      set pad_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
      assign_ndr -ndr clock_trunk -net [$pad_net getName]
      hold_net_layers $trunk_layers [get_nets [$pad_net getName]]
      estimate_parasitics -placement
      set gain [spread [lane_arrivals slow]]
      if {$best eq "" || $gain < [lindex $best 0]} {
        set best [list $gain $lane $cell pad]
      }
      undo_buffer [get_full_name $buffer]
      estimate_parasitics -placement
    }
  }
  if {$best eq "" || [lindex $best 0] >= [spread $arrivals]} {
    break
  }
  lassign $best gain lane cell kind
  if {$kind eq "resize"} {
    [$block findInst [lindex $lane_buffers $lane]] swapMaster [[ord::get_db] findMaster $cell]
    incr resized
    estimate_parasitics -placement
    continue
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lindex $lane_buffers $lane]/A] \
    -location [list [expr {$hub_x0 + 30}] [lindex $lane_clock_points $lane 1]] \
    -buffer_name clock_pad -net_name clock_pad]
  set pad_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  assign_ndr -ndr clock_trunk -net [$pad_net getName]
  hold_net_layers $trunk_layers [get_nets [$pad_net getName]]
  lappend trunk_nets [$pad_net getName]
  lappend trunk_cells [get_full_name $buffer]
  incr padding
  estimate_parasitics -placement
}
puts [format "clock trunk: %d padding buffers, %d lane buffers resized, lane pins at %s ns (slow)" $padding $resized \
  [join [lmap time [lane_arrivals slow] {format %.3f $time}] ", "]]
if {[tcl::mathfunc::max {*}[lane_arrivals slow]] > $lane_pin_limit} {
  error "a lane's clock pin lies beyond the trunk's share of $lane_pin_limit ns at slow"
}


set insertion [dict create]
set lane_slew [tcl::mathfunc::max {*}[lmap pin $lane_clock_pins {get_property $pin slew_max_rise}]]
foreach scene {slow fast} libs [list $slow_libs $fast_libs] {
  dict set insertion $scene [lane_insertion [lsearch -inline -glob $libs *$lane_master*] $lane_slew]
}
puts [format "clock trunk: %.3f ns of slew at the lane pins, mean lane insertion %.3f ns at slow and %.3f ns at fast" \
  $lane_slew [dict get $insertion slow] [dict get $insertion fast]]

# The hub's registers are balanced to the lanes' registers: a chain of delay cells ahead
# of the hub's branch brings their mean arrival at slow to the lanes' pins plus the
# lane's own insertion from its timing view. The tree below the branch is measured
# once, and the chain is chosen by the arrival at the branch's output.
set branch_output [get_pins $hub_branch/X]
set below [expr {[mean_clock_arrival core_clk slow] - [arrival $branch_output slow]}]
set target [expr {[tcl::mathop::+ {*}[lane_arrivals slow]] / 3 + [dict get $insertion slow] - $below}]
unset_dont_touch [get_cells [list $hub_branch]]
set delays {}
for {set step 0} {$step < 16} {incr step} {
  set short [expr {$target - [arrival $branch_output slow]}]
  set best ""
  foreach cell $hub_delay_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $hub_branch/A] \
      -location [list $hub_middle [expr {$pin_y + 10}]] -buffer_name clock_hub_delay -net_name clock_hub_delay]
    estimate_parasitics -placement
    set left [expr {abs($target - [arrival $branch_output slow])}]
    undo_buffer [get_full_name $buffer]
    estimate_parasitics -placement
    if {$best eq "" || $left < [lindex $best 0]} {
      set best [list $left $cell]
    }
  }
  puts [format "clock hub chain: %.3f ns short, %s leaves %.3f ns" $short [lindex $best 1] [lindex $best 0]]
  if {[lindex $best 0] >= abs($short)} {
    break
  }
  set buffer [insert_buffer -buffer_cell [lindex $best 1] -load_pins [get_pins $hub_branch/A] \
    -location [list $hub_middle [expr {$pin_y + 10}]] -buffer_name clock_hub_delay -net_name clock_hub_delay]
  lappend delays [get_full_name $buffer]
  estimate_parasitics -placement
}
set_dont_touch [get_cells [concat $trunk_cells $delays [list $hub_branch]]]
set_dont_touch [get_nets $trunk_nets]
foreach scene {slow fast} {
  set pins [lane_arrivals $scene]
  set lanes_mean [expr {[tcl::mathop::+ {*}$pins] / 3 + [dict get $insertion $scene]}]
  puts [format "clock balance %s: lane pins %s ns, lane registers %.3f ns (insertion %.3f), hub registers %.3f ns, %d delay cells" \
    $scene [join [lmap time $pins {format %.3f $time}] ", "] $lanes_mean [dict get $insertion $scene] \
    [mean_clock_arrival core_clk $scene] [llength $delays]]
}

# port budgets now count from the tree's mean arrival
read_sdc $sdc_file
estimate_parasitics -placement
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

# setup at the slow corner, hold at both
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

write_stage cts

# reports
estimate_parasitics -placement
report_design_area
report_cell_usage
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
