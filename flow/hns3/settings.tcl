source $flow_dir/derivative.tcl

# macros: the hardened lane, by the views that make passes, in place of the SRAMs
set lane_master hns3_lane
set sram_masters {}
set sram_lefs [lmap lef $::env(MACRO_LEFS) {file normalize $lef}]

# The lane's abstract gives each pin's gate and diffusion areas with the layer at which
# the lane's own wires reach them, and the place and route tool's antenna check then
# counts no top wire on a lower layer against that gate or with that diode. Sign-off's
# check counts both on every layer, and found a top wire on Metal3 into a lane input
# over its ratio. The layout stages therefore read a copy of the abstract, made here in
# the build folder, whose areas name no layer, so that the route and ECO stages judge
# and repair the lanes' pins as sign-off does.
proc abstract_areas_on_every_layer {lef copy} {
  set in [open $lef]
  set text [read $in]
  close $in
  set count [regsub -all -line {^(\s*ANTENNA(GATE|DIFF)AREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text]
  if {!$count} {
    error "$lef gives no gate or diffusion area with a layer"
  }
  set out [open $copy.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.tmp $copy
}
# (Scripts that read only saved databases, such as the own checks, may be given no LEF.)
if {[llength $sram_lefs]} {
  file mkdir $build_dir
  set lane_lef_copy $build_dir/hns3_lane_antenna.lef
  abstract_areas_on_every_layer [lindex $sram_lefs 0] $lane_lef_copy
  set sram_lefs [lreplace $sram_lefs 0 0 $lane_lef_copy]
}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach lib $::env(MACRO_LIBS_SLOW) {
  lappend slow_libs [file normalize $lib]
}
foreach lib $::env(MACRO_LIBS_FAST) {
  lappend fast_libs [file normalize $lib]
}
foreach lib $::env(MACRO_LIBS_TYPICAL) {
  lappend typical_libs [file normalize $lib]
}

# floorplan: the derivative's die, rows in the hub column between the edge strips
set frozen_die $top_die
set core_margin $top_margin
set lane_instances {
  u_hns.gen_hard_lane[0].u_lane
  u_hns.gen_hard_lane[1].u_lane
  u_hns.gen_hard_lane[2].u_lane
}
# cells keep this far from a lane's pin edge, so that the top's wires reach every pin
set lane_halo 4.8

# Routing layers. Every lane bus runs north to south inside the hub column, so Metal5
# is turned to run that way (floorplan), the layers keep more of their tracks for
# global routing than in the one-lane block, and signals may take TopMetal1 between
# the hub column's straps. Over a lane, TopMetal1 is held to the lane's supply pins by
# obstructions between them.
set route_layer_min Metal2
set route_layer_max TopMetal1
set route_adjustments {Metal2 0.1 Metal3 0.15 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set pin_layer_hor Metal3
set pin_layer_ver Metal2

# Power grid. TopMetal1 straps of the derivative's pitch run over the whole die, on
# the lanes' own supply pins. Each edge strip holds a ring of two TopMetal1 bars,
# VDD outside and VSS inside, given as distances from the die edge in um. The VSS
# straps end in their bar. Each VDD strap stops the stub gap short of the VSS bar,
# widens to the bridge width and drops to a Metal5 bridge of that width, which passes
# under the VSS bar into the VDD bar. Metal5 also runs under the whole VDD bar, and
# under the VSS bar between the bridges, joined to its bar by TopVia1 arrays. The bars
# carry the lanes' current from the taps along the strip, and the hub's current to the
# hub column; their heights fill the 49.14 um between the die edge and the lane bands
# and come from the drop analysis of the top (runs/top.rst). At about 80 mA a tap
# (1.25 times the three-lane peak) a bar carries at most 40 mA each way from its tap,
# under half of 35% of the kit's DC limit at its height, and a bridge about 10 mA, half
# of it at 30 um of Metal5. No metal of the grid is wider than 30 um, above which the
# kit's rules ask for slits.
set ring_vdd_bar {1.0 20.0}
set ring_vss_bar {22.0 44.5}
set ring_vdd_metal5 1
set ring_vss_metal5 1
set ring_bridge_width 30.0
set ring_stub_gap 2.0
set tap_centres {0.1666667 0.5 0.8333333}
# a tap pair: VDD's landing west of the tap's centre on its bar, VSS's east of it on its own
set tap_width 60.0
# TopMetal1 straps over the hub column, which feed the hub's rails along their length;
# a VDD strap there stands inside its 30 um stub
set hub_strap_width 28.0
set rail_width 0.44
# drivers over 97% of the capacitance and slew limits after the ECO take the next size
set eco_limit_margin 0.03
# Hold kept in hand by the ECO stage. Flat timing counts the port budgets from the mean clock
# arrival over every level's registers, which stands later than the top's own, and read a
# hub output's hold 77 ps worse than the top alone (scan_out[42], -0.015 ns).
set eco_hold_margin 0.1
# weak buffers and inverters on paths that miss setup by the ECO's extraction take more drive
set eco_upsize_setup_margin 0.0

# scan: five core chains of the hub on scan bits 39 to 43, the ring clock chain on bit 44
set scan_core_chains $hub_chains
set scan_core_port [expr {3 * $lane_chains}]
set scan_ring_chain [expr {3 * $lane_chains + $hub_chains}]

# placement: the hub's cells spread over the column's height, and a strip along the
# column's west edge, where every lane bus enters, kept at half density
set place_density 0.65
set hub_entry_width 48.0
set hub_entry_density 50

# clock: trunks from the root to the lanes' clock pins and the hub's branch, at most
# 0.7 ns to each lane's pin at slow
set trunk_buffer sg13g2_buf_16
set trunk_layers Metal3-Metal5
set lane_pin_limit 0.7
set hub_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
