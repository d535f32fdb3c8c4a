source [file join [file dirname [info script]] settings.tcl]

set view abstract
if {[info exists ::env(MODEL_VIEW)]} {
  set view $::env(MODEL_VIEW)
}
set model_dir $build_dir/model
file mkdir $model_dir

if {$view eq "abstract"} {

  # layout abstract, netlist and the constraints of every mode
  read_libraries slow
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $model_dir/$design.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $model_dir/$design.v
  file mkdir $model_dir/sdc
  foreach file [glob [file dirname $sdc_file]/*.sdc] {
    file copy -force $file $model_dir/sdc
  }

} else {

  # One corner a session: with several loaded, the fast view takes the slow
  # clock-to-output and hides hold at the next level up.
  set libs [dict create slow $slow_libs fast $fast_libs]
  dict set libs typical [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach master $sram_masters {
    dict lappend libs typical $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  if {![dict exists $libs $view]} {
    error "no corner $view"
  }
  foreach lib [dict get $libs $view] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb

  # The constraints are read without their driving cells, which the model would
  # otherwise count into every arc from a port.
  set sdc_dir $build_dir/model_sdc/$view
  file mkdir $sdc_dir
  foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set in [open $file]
    set out [open $sdc_dir/[file tail $file] w]
    foreach line [split [read $in] \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }
  set ::clock_tree_built 1
  read_sdc $sdc_dir/[file tail $sdc_file]

  # The kit's extraction rules have one nominal model, so every corner's
  # parasitics come from it.
  source $rc_file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $model_dir/${design}_$view.spef
  read_spef $model_dir/${design}_$view.spef
  write_timing_model -library_name ${design}_$view $model_dir/${design}_$view.lib
}
