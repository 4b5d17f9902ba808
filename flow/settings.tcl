set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set_thread_count $threads
suppress_message PPL 70

set repository [file normalize [file dirname [info script]]/..]
set reports_dir $build_dir/reports
file mkdir $reports_dir
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $repository/constraints/$level.sdc
}
if {[info exists ::env(LANE_BUILD_DIR)]} {
  set lane_build_dir $::env(LANE_BUILD_DIR)
} else {
  set lane_build_dir [file dirname $build_dir]/rast_lane
}

# kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# corners by Liberty tag; the SRAMs have a typical view only, read at every corner
set corner_tags {ss SS tt TT ff FF}
set cell_libraries {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz}
set threshold_flavours {LVT SLVT}

# macros by level
set level_macros(rast_lane) {fakeram_256x64 fakeram7_128x64}
set level_macros(lorcha_rast) {fakeram_256x128 rast_lane}

# floorplan targets
set target_utilization 0.62
set lane_aspect [expr {174.0 / 140.0}]
set top_aspect [expr {650.0 / 268.0}]
set core_margin 1.08
set macro_halo 2.16
set lane_channel 10.0
set lane_channel_limit 12.0
set keepout_size 20.0
set keepout_lane 1

# routing layers
set lane_signal_layers M2-M6
set lane_clock_layers M4-M6
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set lane_pin_layer M5
set lane_power_pin_layer M6
set top_west_pin_layer M4
set top_south_pin_layer M5
set top_north_pin_layer M7
set signal_layers_all {M1 M2 M3 M4 M5 M6 M7}

# top grid above the lanes; VDD and VSS alternate 5 um apart on M8 and M9, so a
# strap of each net runs under the centre of each of its bumps
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.8
set m7_offset 2.0
set m7_clearance 0.3
set upper_width 2.0
set upper_spacing 3.0
set upper_pitch 10.0
set bump_pitch 50.0

# placement
set slvt_share_target 0.23
set density_margin 0.08
set density_floor 0.55
set repair_max_transition 150

proc corner_libraries {corner} {
  global platform corner_tags cell_libraries threshold_flavours level_macros level lane_build_dir
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $threshold_flavours {
    foreach pattern $cell_libraries {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$tag] $pattern]
    }
  }
  foreach macro $level_macros($level) {
    if {$macro eq "rast_lane"} {
      lappend files $lane_build_dir/rast_lane_$corner.lib
    } else {
      lappend files $platform/lib/NLDM/$macro.lib
    }
  }
  return $files
}

proc read_views {corner} {
  global tech_lef cell_lefs platform level_macros level lane_build_dir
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
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

proc set_layers_and_rc {} {
  global platform level lane_signal_layers lane_clock_layers top_signal_layers top_clock_layers
  source $platform/setRC.tcl
  # The platform's clock wire value assumes thin layers; the tree runs on M5 and above.
  set_wire_rc -clock -layer M5
  if {$level eq "rast_lane"} {
    set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers
  } else {
    set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
  }
}
