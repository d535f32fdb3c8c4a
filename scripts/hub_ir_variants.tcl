# Static drop of the top with the lanes as abstracts, at the instance powers of a sign-off
# run, solved by OpenROAD's analyze_power_grid as the sign-off run solves it, so that a grid
# change can be judged before the layout is rebuilt. Run in openroad on a database that it
# has read from the layout's DEF:
#   IR_DB          the database
#   IR_NET         VDD or VSS
#   IR_POWER       power/instances.tsv of a sign-off run
#   IR_SOURCES     source boxes on TopMetal1, "x0,y0,x1,y1" in um, separated by spaces
#   IR_OUT         the voltage file written
#   IR_LANE_W      optional: power of each lane in W, put on the lane instances
#   IR_HUB_WIDTH   optional: each of the net's TopMetal1 straps over the hub column drawn
#                  this wide (um) on its centre, from strip to strip
#   IR_EXTRA       optional: further boxes of the net, "layer,x0,y0,x1,y1" in um, separated
#                  by spaces; boxes on different layers are not joined by vias here
set net_name $::env(IR_NET)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set net [$block findNet $net_name]
set tm1 [$tech findLayer TopMetal1]
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 1.2
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# instance powers, and the lanes' own where asked
set in [open $::env(IR_POWER)]
gets $in
set powers [dict create]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
}
close $in
if {[info exists ::env(IR_LANE_W)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set powers [string map {\\ {}} [$inst getName]] $::env(IR_LANE_W)
    }
  }
}
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr found
  }
}
puts "powers for $found instances"

# the hub column starts at the lanes' east edge; its straps are the long TopMetal1 boxes there
set lane_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  }
}
set wire [odb::dbSWire_create $net ROUTED]
if {[info exists ::env(IR_HUB_WIDTH)]} {
  set half [expr {round($::env(IR_HUB_WIDTH) * $dbu / 2)}]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMin] >= $lane_east && [$box getDY] > 1000 * $dbu} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set span [list [$box yMin] [$box yMax]]
        if {[dict exists $straps $centre]} {
          lassign [dict get $straps $centre] low high
          set span [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        }
        dict set straps $centre $span
      }
    }
  }
  dict for {centre span} $straps {
    lassign $span y0 y1
    odb::dbSBox_create $wire $tm1 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
  }
  puts "hub straps drawn $::env(IR_HUB_WIDTH) um wide: [dict size $straps]"
}

if {[info exists ::env(IR_EXTRA)]} {
  foreach extra $::env(IR_EXTRA) {
    lassign [split $extra ,] layer x0 y0 x1 y1
    odb::dbSBox_create $wire [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
  }
  puts "extra boxes: [llength $::env(IR_EXTRA)]"
}

# the net's pins become wires and the sources become its pin, as in the sign-off run
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $::env(IR_SOURCES) {
  lassign [split $source ,] x0 y0 x1 y1
  odb::dbBox_create $pin $tm1 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
