source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the supply straps, signal wires left out
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 $::env(PICTURE)
