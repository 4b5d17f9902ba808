source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)

read_views $corner
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
} else {
  set source_stage 3_place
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
read_sdc $model_sdc

set_layers_and_rc
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
