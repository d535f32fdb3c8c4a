source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Layout of one level for the extraction below, as DEF and LEF in the folder given. The
# router's own extraction serves only to find shorts and opens, which it refuses.
if {[info exists ::env(FLAT_EXTRACT)]} {
  set dir $::env(FLAT_SPEF_DIR)
  file mkdir $dir
  read_db $::env(FLAT_EXTRACT)
  read_wire_rc
  set allow [expr {[info exists ::env(FLAT_ALLOW_FAULTS)] && $::env(FLAT_ALLOW_FAULTS) ne ""}]
  if {[catch {extract_parasitics -ext_model_file $kit_rc_rules} message]} {
    if {!$allow || ![string match *RCX-0577* $message]} {
      error $message
    }

    # A layout that still has shorts or opens is extracted below all the same, for
    # provisional figures. The file faulty beside them fails every session that reads them.
    set out [open $dir/faulty w]
    puts $out "$::env(FLAT_EXTRACT): $message"
    close $out
  }
  write_def $dir/layout.def
  write_lef $dir/layout.lef
  puts "layout of $::env(FLAT_EXTRACT) in $dir"
  exit 0
}

# Parasitics of one level as sign-off extracts them, one SPEF for each corner. This part
# runs in OpenROAD, because the router's extraction gives a median net 6% more capacitance
# than sign-off's OpenRCX on the same layout, which cost 20 to 35 ps on the lane's worst
# paths. The technology and cell LEFs are sign-off's, the macros' those of the database.
if {[info exists ::env(FLAT_RCX)]} {
  set dir $::env(FLAT_RCX)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [lsort [glob -nocomplain $dir/layout_*.lef]] {
    read_lef $lef
  }
  read_def $dir/layout.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rc_rules

  # the kit's rules are nominal, which is the typical corner
  write_spef $dir/typical.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $dir/typical.spef > $dir/$corner.spef
  }
  puts "parasitics of $dir/layout.def in $dir"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spefs $::env(FLAT_LANE_SPEF)
set mode_sdc [file join $::env(FLAT_SDC_DIR) $mode.sdc]
set path_count 10
foreach file [list $top_netlist $lane_netlist $top_spef {*}$lane_spefs $mode_sdc] {
  if {![file exists $file]} {
    error "missing input $file"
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

foreach spef [lsort -unique [list $top_spef {*}$lane_spefs]] {
  if {[file exists [file dirname $spef]/faulty]} {
    result ${mode}_${corner}_layout 0 "$spef is extracted from a layout with shorts or opens"
  }
}

# One corner a session, and one mode. The lane is read as its routed netlist, not as
# its timing model, so that every level's cells are timed.
set flat_srams $sram_masters
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

result lanes [expr {[dict size $lanes] == 3}] "[dict size $lanes] instances of hns3_lane: [dict values $lanes]"

read_constraints $mode_sdc

# Every driver whose net has a load needs parasitics. Drivers left without them are
# unconnected outputs, which the report lists too.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set missing {}
set listing 0
foreach line [split $text \n] {
  if {[string match "Found * unannotated drivers.*" $line]} {
    set listing 1
    continue
  }
  if {[string match "Found * partially*" $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set object [get_pins -quiet [literal $name]]
  if {![llength $object]} {
    set object [get_ports -quiet [literal $name]]
  }
  if {![llength $object]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
result ${mode}_${corner}_parasitics [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? ", first [lrange $missing 0 4]" : ""}]"

# level of a pin: a lane by index, or the hub
proc level {pin} {
  if {[regexp {^u_hns\.gen_hard_lane\[([0-9]+)\]\.u_lane/} $pin -> index]} {
    return "lane $index"
  }
  return hub
}

proc path_class {start end} {
  set from [level $start]
  set to [level $end]
  if {$from eq $to} {
    return "within $from"
  }
  return "$from to $to"
}

# worst paths over every path group, and the worst of each class of start and end
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend rows [list [get_property $path_end slack] $start $end [path_class $start $end]]
  }
  set rows [lsort -real -index 0 $rows]
  if {![llength $rows]} {
    result ${mode}_${corner}_$kind 0 "no constrained path"
    continue
  }

  puts "worst $kind paths, mode $mode, $corner corner"
  puts [format "%9s  %-22s %s" slack class "startpoint -> endpoint"]
  foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
    lassign $row slack start end class
    puts [format "%9.4f  %-22s %s -> %s" $slack $class $start $end]
  }

  set classes [dict create]
  foreach row $rows {
    set class [lindex $row 3]
    if {![dict exists $classes $class]} {
      dict set classes $class [lindex $row 0]
    }
  }
  puts "worst $kind slack by class, among the [llength $rows] worst endpoints"
  dict for {class slack} $classes {
    puts [format "  %-22s %9.4f" $class $slack]
  }

  set worst [sta::worst_slack -$delay]
  lassign [lindex $rows 0] slack start end class
  result ${mode}_${corner}_$kind [expr {$worst >= 0}] \
    [format "worst slack %.4f ns (%s, %s -> %s)" $worst $class $start $end]
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin} -digits 4

puts "check: $failures failed"
if {$failures} {
  exit 1
}
