source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# cells and SRAMs, without the wires over them
set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
