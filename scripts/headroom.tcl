# Design-rule headroom of one database at SS, in both modes: the worst nets
# against their slew, capacitance and fanout limits, and how many stand within
# 5% and 10% of them (flow/design_rules.tcl). HEADROOM_PARASITICS names the SS
# parasitics file, or "placement" for the estimate from placement, or
# "global_route" for a global route made anew in the session.
source [file dirname [info script]]/../flow/settings.tcl
source $repository/flow/design_rules.tcl

foreach name {HEADROOM_DB HEADROOM_PARASITICS HEADROOM_OUT} {
  if {![info exists ::env($name)]} {
    error "headroom: $name is not set"
  }
}
set timing_corners {ss}
set timed_scenes {ss}
read_corner_views $timing_corners
read_db $::env(HEADROOM_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
if {$::env(HEADROOM_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(HEADROOM_PARASITICS) eq "global_route"} {
  # routed globally anew, with the flow's layers and adjustment
  if {$level eq "rast_lane"} {
    set signal_layers $lane_signal_layers
  } else {
    set signal_layers $top_signal_layers
  }
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
  global_route -congestion_report_file $reports_dir/headroom_congestion.rpt
  estimate_parasitics -global_routing
} else {
  if {![file exists $::env(HEADROOM_PARASITICS)]} {
    error "headroom: no parasitics file $::env(HEADROOM_PARASITICS)"
  }
  # read for every scene, the shift mode's too
  read_spef $::env(HEADROOM_PARASITICS)
}
set all_file ""
if {[info exists ::env(HEADROOM_ALL)]} {
  set all_file $::env(HEADROOM_ALL)
}
puts [format "headroom: setup at ss %.1f ps, hold at ss %.1f ps" [worst_slack -max -scene ss] [worst_slack -min -scene ss]]
report_design_rule_headroom $::env(HEADROOM_OUT) "$level, [file tail $::env(HEADROOM_DB)], parasitics [file tail $::env(HEADROOM_PARASITICS)], kit [file tail [file dirname [file dirname $platform]]]" \
  {ss shift_ss} 10 $all_file
