source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc macro_of {role} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$role* [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM of $role"
}

# The south SRAM of the history strip is moved north until its top edge lies half a halo
# below the north SRAM, on the row grid. Its keep-out stays where the floorplan put it.
set north [macro_of u_hist_char]
set south [macro_of u_hist_flow]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set target [expr {[[$north getBBox] yMin] - round($macro_halo / 2 * $dbu)}]
set rows [expr {($target - [[$south getBBox] yMax]) / $row_height}]
set status [$south getPlacementStatus]
$south setPlacementStatus PLACED
lassign [$south getLocation] x y
$south setLocation $x [expr {$y + $rows * $row_height}]
$south setPlacementStatus $status
puts [format "moved [$south getName] north by %.2f um, %.2f um below [$north getName]" \
  [expr {$rows * $row_height / double($dbu)}] [expr {([[$north getBBox] yMin] - [[$south getBBox] yMax]) / double($dbu)}]]

write_db $::env(FAULT_DB_OUT)
