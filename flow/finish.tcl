source [file join [file dirname [info script]] settings.tcl]

read_libraries slow
read_db $build_dir/eco.odb
check_placement -verbose

write_stage final

# netlist without the fill cells, which have no function
set fill_cells [get_lib_cells sg13g2_fill_*]
write_verilog -remove_cells $fill_cells $build_dir/final.v

report_design_area
report_cell_usage
