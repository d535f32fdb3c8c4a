# drop of the top with the lanes as abstracts, at the instance powers of a sign-off run;
# IR_VARIANT wideN draws the hub column's TopMetal1 straps N um wide over the drawn ones
set db_file $::env(IR_DB)
set variant $::env(IR_VARIANT)
set net_name $::env(IR_NET)
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set net [$block findNet $net_name]
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 1.2 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set in [open $::env(IR_POWER)]
gets $in
set powers [dict create]
while {[gets $in line] >= 0} { lassign [split $line \t] name cell i s l total; dict set powers $name $total }
close $in
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} { set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]; incr found }
}
puts "powers for $found instances"
set tm1 [$tech findLayer TopMetal1]
set wire [odb::dbSWire_create $net ROUTED]
# variant: widen the hub column's TopMetal1 straps of this net to W um
if {[string match wide* $variant]} {
  set width [string range $variant 4 end]
  set boxes {}
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {[$b isVia] || [$b getTechLayer] ne $tm1} continue
    if {[$b xMin] > 4200000 && [$b getDY] > 2000000} { lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
  } }
  foreach b $boxes { lassign $b x0 y0 x1 y1; set c [expr {($x0+$x1)/2}]; set h [expr {int($width*$dbu/2)}]
    odb::dbSBox_create $wire $tm1 [expr {$c-$h}] $y0 [expr {$c+$h}] $y1 STRIPE }
  puts "widened [llength $boxes] straps"
}
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
  odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
if {$net_name eq "VDD"} { set ys {1000 23000 3001000 3023000} } else { set ys {25000 42500 2981500 2999000} }
foreach x {706 726 746 2218 2238 2258 3730 3750 3770} {
  if {$net_name eq "VSS"} { set x [expr {$x + 60}] }
  foreach {y0 y1} $ys { odb::dbBox_create $pin $tm1 [expr {$x*1000-11000}] $y0 [expr {$x*1000+11000}] $y1 }
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
