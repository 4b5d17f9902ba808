source [file dirname [info script]]/settings.tcl
source $repository/flow/scan.tcl
source $repository/flow/outline.tcl

read_views ss
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file

# outline, macros, pins and blockages
if {$level eq "rast_lane"} {
  source $repository/flow/lane_floorplan.tcl
} else {
  source $repository/flow/top_floorplan.tcl
}
set_layers_and_rc

# taps; row pieces under 14 um, as in the channels between lanes, would get none and are dropped
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# power grid
if {$level eq "rast_lane"} {
  source $repository/flow/lane_grid.tcl
} else {
  source $repository/flow/top_grid.tcl
}
pdngen
global_connect

# scan flops
set swapped [swap_scan_flops]
puts "scan flops: $swapped"

report_outline $reports_dir/floorplan.txt
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
