source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)

read_views $corner
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
} else {
  set source_stage 6_final
}
read_db $build_dir/$source_stage.odb

# The views are written from the SDC without its driving cells, which would
# otherwise count the port driver into every arc of the model.
set source [open $sdc_file]
set model_sdc $build_dir/abstract_$corner.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

# Past placement the tree is built: the port budgets take their reference pins
# from it, and the views carry its latency.
set placed [expr {$source_stage in {2_floorplan 3_place}}]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $model_sdc
set_layers_and_rc
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$source_stage eq "4_cts"} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/${source_stage}_$corner.spef
    read_spef $build_dir/${source_stage}_$corner.spef
  }
}

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
