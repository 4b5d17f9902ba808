if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage 3_place
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $level_macros($level) {
  if {$macro eq "rast_lane"} {
    read_lef $lane_build_dir/rast_lane.lef
  } else {
    read_lef $platform/lef/$macro.lef
  }
}
read_def $build_dir/$stage.def

if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
} else {
  set resolution 0.1
}

# the grid would hide the cells, so supply nets are left out of the picture
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/$stage.png
