# The caller sets corner, flat_srams, top_netlist, lane_netlist, top_spef and lane_spefs,
# which holds one file for every lane or one a lane.

foreach file [list $top_netlist $lane_netlist $top_spef {*}$lane_spefs] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# The standard cells are read from the flow platform's Liberty (revision 0.1.3), as sign-off
# reads them. The kit's revision 0.1.4 gives their input pins a capacitance range, whose top
# the late analysis takes, about 11% more load. The SRAM views are the kit's in both.
set corner_suffixes [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typical {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_suffixes $corner]} {
  error "no corner $corner"
}
lassign [dict get $corner_suffixes $corner] cell_suffix sram_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $flat_srams {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design hns3

# a name as a pattern that matches only itself
proc literal {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# lane instances by index, each with its own copy of the lane's parasitics
set lanes [dict create]
foreach inst [get_cells * -filter "ref_name == hns3_lane"] {
  if {![regexp {lane\[([0-9]+)\]} [get_full_name $inst] -> index]} {
    error "lane instance [get_full_name $inst] has no index"
  }
  dict set lanes $index [get_full_name $inst]
  if {![llength [get_cells -quiet [literal [get_full_name $inst]]/*]]} {
    error "lane instance [get_full_name $inst] holds no cells"
  }
}
if {[llength $lane_spefs] != 1 && [llength $lane_spefs] != [dict size $lanes]} {
  error "[llength $lane_spefs] lane parasitics files for [dict size $lanes] lanes"
}

proc read_parasitics {} {
  global top_spef lane_spefs lanes
  read_spef $top_spef
  foreach index [lsort -integer [dict keys $lanes]] {
    set spef [lindex $lane_spefs [expr {[llength $lane_spefs] == 1 ? 0 : $index}]]
    read_spef -path [dict get $lanes $index] $spef
  }
}

# The port budgets take the register nearest the mean clock arrival as their reference,
# which needs the wires, so the parasitics come ahead of the constraints, as in sign-off.
# They are read again after them, since a load that the constraints set is timed wrongly
# until then.
proc read_constraints {sdc} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  read_parasitics
}
