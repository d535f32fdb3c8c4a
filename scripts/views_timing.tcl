source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(VIEWS_CORNER)
set views_dir $build_dir/views
set liberty $views_dir/${design}_$corner.lib
if {[info exists ::env(VIEWS_LIB)]} {
  set liberty [file normalize $::env(VIEWS_LIB)]
}

# Agreement asked of the model, in ns. Its tables are linear between their
# loads, which alone leaves about 2 ps on an output arc.
set tolerance_ns 0.005

# the constraints' output load, in pF
set output_load 0.020

# Liberty model: templates, pin capacitances and timing groups
proc read_model {file} {
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {\\\n} $text {} text

  set templates [dict create]
  set capacitance [dict create]
  set arcs {}
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch $group {
        lu_table_template {
          set template [dict create]
        }
        timing {
          set arc [dict create pin [lindex $stack end-1 1] related "" type "" early 0 tables {}]
        }
        default {
          set table $group
          set table_template $name
        }
      }
      continue
    }
    if {$line eq "\}"} {
      set closed [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch [lindex $closed 0] {
        lu_table_template {
          dict set templates [lindex $closed 1] $template
        }
        timing {
          lappend arcs $arc
        }
      }
      continue
    }
    set group [lindex $stack end 0]
    if {$group eq "lu_table_template"} {
      if {[regexp {^(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?} $line -> key value]} {
        dict set template $key [split [string map {" " ""} $value] ,]
      }
    } elseif {$group eq "pin"} {
      if {[regexp {^capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
        dict set capacitance [lindex $stack end 1] $value
      }
    } elseif {$group eq "timing"} {
      if {[regexp {^related_pin\s*:\s*"?([^";]*)"?;} $line -> value]} {
        dict set arc related $value
      } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> value]} {
        dict set arc type $value
      } elseif {[regexp {^sdf_cond\s*:} $line]} {
        # the writer puts its early tables in the groups with an sdf_cond
        dict set arc early 1
      }
    } elseif {[regexp {^values\((.*)\);$} $line -> body]} {
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        lappend rows [split [string map {\" "" " " ""} $row] ,]
      }
      dict set arc tables $table [list $table_template $rows]
    }
  }
  return [dict create templates $templates capacitance $capacitance arcs $arcs]
}

# linear in each variable, extrapolated beyond the ends of the index
proc interpolate {index value} {
  if {[llength $index] == 1} {
    return [list 0 0 0.0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  list $i [expr {$i + 1}] [expr {($value - $low) / double($high - $low)}]
}

proc table_value {model arc table point} {
  if {![dict exists $arc tables $table]} {
    error "no $table in the [dict get $arc type] arc of [dict get $arc pin]"
  }
  lassign [dict get $arc tables $table] name rows
  if {$name eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set template [dict get $model templates $name]
  set first [interpolate [dict get $template index_1] [dict get $point [dict get $template variable_1]]]
  if {![dict exists $template variable_2]} {
    lassign $first i j share
    set row [lindex $rows 0]
    return [expr {[lindex $row $i] + $share * ([lindex $row $j] - [lindex $row $i])}]
  }
  set second [interpolate [dict get $template index_2] [dict get $point [dict get $template variable_2]]]
  lassign $first i j share
  lassign $second k l across
  set values {}
  foreach r [list $i $j] {
    set row [lindex $rows $r]
    lappend values [expr {[lindex $row $k] + $across * ([lindex $row $l] - [lindex $row $k])}]
  }
  expr {[lindex $values 0] + $share * ([lindex $values 1] - [lindex $values 0])}
}

proc model_arc {model pin related type early} {
  foreach arc [dict get $model arcs] {
    if {[dict get $arc pin] eq $pin && [dict get $arc related] eq $related
        && [dict get $arc type] eq $type && [dict get $arc early] == $early} {
      return $arc
    }
  }
  error "no $type arc of $pin from $related in the model"
}

if {$design eq "hns3"} {

  # The derivative's top is read back against flat timing of both levels, on the design
  # that its models were written from: each level's routed netlist and OpenRCX parasitics,
  # the lane's on every lane instance, and the platform's cell Liberty.
  set flat_srams $::env(VIEWS_FLAT_MACROS)
  set top_netlist $::env(VIEWS_FLAT_TOP)/layout.v
  set lane_netlist $::env(VIEWS_FLAT_LANE)/layout.v
  set top_spef $::env(VIEWS_FLAT_TOP)/$corner.spef
  set lane_spefs [list $::env(VIEWS_FLAT_LANE)/$corner.spef]
  source [file join [file dirname [file normalize [info script]]] flat_session.tcl]
  if {[dict size $lanes] != 3} {
    error "[dict size $lanes] instances of hns3_lane"
  }
  read_constraints $build_dir/views_sdc/$corner/[file tail $sdc_file]
  puts "flat: [dict size $lanes] lanes of $lane_netlist with $top_spef and $lane_spefs"

} else {

  # corner libraries, layout, the model's own constraints and this corner's parasitics
  set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach master $sram_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  set libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
  foreach lib [dict get $libs $corner] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $build_dir/views_sdc/$corner/[file tail $sdc_file]
  set spef $views_dir/${design}_$corner.spef
  if {[info exists ::env(VIEWS_SPEF)]} {
    set spef [file normalize $::env(VIEWS_SPEF)]
  }
  read_spef $spef
}

# The model's setup and hold keep the derates for on-chip variation, while its
# delay arcs leave them to the next level, which derates the model's delays
# itself. Neither holds the clock uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set model [read_model $liberty]
puts "model: $liberty"

set rows {}
proc compare {name block modelled} {
  global rows tolerance_ns
  set difference [expr {$modelled - $block}]
  set passed [expr {abs($difference) <= $tolerance_ns}]
  lappend rows [list $name $block $modelled $difference $passed]
}

proc path_end {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} {
    error "no path for [lmap arg $args {expr {[catch {get_full_name $arg} name] ? $arg : $name}}]"
  }
  lindex $ends 0
}

# clock to output: arrival at the port against the model's arc at the port's load
proc output_arc {port clock {delays {max min}}} {
  global model output_load
  set load [expr {[dict get $model capacitance $port] + $output_load}]
  set point [dict create input_net_transition 0.0 total_output_net_capacitance $load]
  foreach delay $delays {
    set arc [model_arc $model $port $clock rising_edge [expr {$delay eq "min"}]]
    foreach edge {rise fall} {
      set end [path_end -to [get_ports $port] -path_delay ${delay}_$edge]
      compare "$port $delay $edge" [get_property $end arrival] [table_value $model $arc cell_$edge $point]
    }
  }
}

# Setup or hold at an input: the path from the port to its register against the
# capture edge, as the model gives it for a data edge at the port.
proc input_figure {port clock check edge} {
  if {$check eq "setup"} {
    set end [path_end -${edge}_from [get_ports $port] -path_delay max]
    set edge_time [get_property [get_clocks $clock] period]
  } else {
    set end [path_end -${edge}_from [get_ports $port] -path_delay min]
    set edge_time 0.0
  }
  set start [lindex [get_property $end points] 0]
  set delay [expr {[get_property $end arrival] - [get_property $start arrival]}]
  set required [expr {[get_property $end required] - $edge_time}]
  if {$check eq "setup"} {
    return [expr {$delay - $required}]
  }
  expr {$required - $delay}
}

proc input_checks {port clock checks {edges {rise fall}}} {
  global model
  set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0]
  foreach check $checks {
    set arc [model_arc $model $port $clock ${check}_rising 0]
    foreach edge $edges {
      compare "$port $check $edge" [input_figure $port $clock $check $edge] \
        [table_value $model $arc ${edge}_constraint $point]
    }
  }
}

# insertion delay, earliest and latest register, rising edge
proc insertion {clock} {
  global model
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "no latency of $clock in the report"
  }
  set point [dict create input_net_transition 0.0]
  compare "$clock insertion min" $early [table_value $model [model_arc $model $clock "" min_clock_tree_path 0] cell_rise $point]
  compare "$clock insertion max" $late [table_value $model [model_arc $model $clock "" max_clock_tree_path 0] cell_rise $point]
}

# one port of each group, setup and hold first, the resets' release, the clocks'
# insertion delays and one output of each group, for each level that has views
if {$design eq "hns3_lane"} {
  set inputs {{{ld_data[0]} core_clk {setup hold}} {seq_issue core_clk {setup hold}}
    {{ring_in[0]} core_clk {setup hold}} {{valve_u[0]} core_clk {setup hold}} {{scan_in[0]} core_clk {hold}}}
  set resets {core_rst_n core_clk}
  set clocks {core_clk}
  set outputs {{sense_valid core_clk} {{sense_value[0]} core_clk} {{ring_out[0]} core_clk} {bist_done core_clk}
    {{scan_out[0]} core_clk {min}}}
} elseif {$design eq "hns3"} {
  # scan bits 0 and 26 run through lanes 0 and 2, bit 39 through the hub
  set inputs {{{valve_tdata[0]} core_clk {setup hold}} {load_tvalid core_clk {setup hold}}
    {{ring_in_data[0]} ring_clk {setup hold}} {{scan_in[0]} core_clk {hold}} {{scan_in[26]} core_clk {hold}}
    {{scan_in[39]} core_clk {hold}}}
  set resets {core_rst_n core_clk ring_rst_n ring_clk}
  set clocks {core_clk ring_clk}
  set outputs {{{sense_tdata[0]} core_clk} {load_tready core_clk} {{ring_out_data[0]} ring_clk}
    {mbist_done ring_clk} {mbist_fail ring_clk} {{scan_out[0]} core_clk {min}} {{scan_out[26]} core_clk {min}}
    {{scan_out[39]} core_clk {min}}}
} else {
  set inputs {{{valve_tdata[0]} core_clk {setup hold}} {load_tvalid core_clk {setup hold}}
    {{ring_in_data[0]} ring_clk {setup hold}} {{scan_in[0]} core_clk {hold}}}
  set resets {core_rst_n core_clk ring_rst_n ring_clk}
  set clocks {core_clk ring_clk}
  # scan outputs are timed for hold only outside shift
  set outputs {{{sense_tdata[0]} core_clk} {load_tready core_clk} {{ring_out_data[0]} ring_clk}
    {mbist_done ring_clk} {mbist_fail ring_clk} {{scan_out[0]} core_clk {min}}}
}
foreach input $inputs {
  input_checks {*}$input
}

# The constraints bound a reset's release without the clock latency, and the
# model turns that bound into a setup check against the clock at the port, so
# the release is timed here the same way.
foreach {port clock} $resets {
  set end [path_end -rise_from [get_ports $port] -path_delay max]
  set delay [expr {[get_property $end arrival] - [get_property [lindex [get_property $end points] 0] arrival]}]
  puts [format "note: %s release path %.4f ns, slack %.4f ns against its bound" $port $delay [get_property $end slack]]
  unset_path_exceptions -from [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
  input_checks $port $clock {setup} {rise}
}

unset_timing_derate
foreach clock $clocks {
  insertion $clock
}
foreach output $outputs {
  output_arc {*}$output
}

set failures 0
puts [format "%-28s %9s %9s %9s" arc block model difference]
foreach row $rows {
  lassign $row name block modelled difference passed
  puts [format "%-28s %9.4f %9.4f %9.4f %s" $name $block $modelled $difference [expr {$passed ? "" : "off"}]]
  if {!$passed} {
    incr failures
  }
}
set detail "[llength $rows] figures at the $corner corner, $failures off by more than $tolerance_ns ns"
if {$failures == 0} {
  puts "check views_timing_$corner: pass $detail"
} else {
  puts "check views_timing_$corner: FAIL $detail"
  exit 1
}
