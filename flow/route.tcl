source [file dirname [info script]]/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl
source $repository/flow/design_rules.tcl
source $repository/flow/flat_outputs.tcl

read_corner_views $timing_corners
read_db $build_dir/4_cts.odb
grade_repair_options
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
keep_output_budgets
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
set_dont_use $dont_use_cells
lassign [threshold_counts] cells slvt
if {$slvt > $slvt_share_target * $cells} {
  set_dont_use {*_ASAP7_75t_SL}
}

proc worst_setup {} {
  global timed_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timed_scenes {worst_slack -max -scene $scene}]]
}

proc worst_hold {} {
  global timed_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timed_scenes {worst_slack -min -scene $scene}]]
}

# gcell edges over the adjusted capacity, as the global router's congestion report lists them
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

# global route
if {$level eq "rast_lane"} {
  set signal_layers $lane_signal_layers
} else {
  set signal_layers $top_signal_layers
}
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
file delete $reports_dir/congestion.rpt $reports_dir/global_route_repaired.txt
set start [clock seconds]
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose
puts "global_route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage_figures $reports_dir/global_route.txt

# Repair on the global routes only where they fall short of the setup aim, or
# hold within half its margin, or where a net stands within the design-rule
# margin; each repair reroutes the nets that it touched. Setup repair takes
# out buffers, some of them put in for slew, so design rules are repaired
# after it: this is the last repair before detailed routing that can make or
# lengthen a signal net.
file delete $reports_dir/global_route_design_rules.txt
if {$grade ne "" && $level eq "lorcha_rast"} {
  measure_flat_output_reference global_route global_routing
}
time_outputs_as_flat [flat_output_reference]
set timing_short [expr {[worst_setup] < $setup_aim || [worst_hold] < $hold_margin / 2.0}]
set rules_short [nets_within_margin $design_rule_margin {ss shift_ss} $reports_dir/global_route_limits.part]
puts "pins within the design-rule margin on the global routes: $rules_short"
if {$timing_short || $rules_short > 0} {
  global_route -start_incremental
  if {$timing_short} {
    repair_timing -setup -setup_margin $setup_aim
    repair_timing -hold -hold_margin $hold_margin
  }
  repair_design_rules $reports_dir/global_route_design_rules.txt $design_rule_margin $design_rule_margin {ss shift_ss}
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  time_outputs_by_budget
  report_stage_figures $reports_dir/global_route_repaired.txt
} else {
  time_outputs_by_budget
}
report_design_rule_headroom $reports_dir/global_route_headroom.txt "[file tail $build_dir] on the global routes" {ss shift_ss}

# The congestion report lists the gcell edges over the adjusted capacity,
# most of which still have free tracks. Detailed routing takes most of the
# run, so it starts only where the router's own check foretells a clean route
# and the global routes nearly meet timing.
set overflow [overflow_edges $reports_dir/congestion.rpt]
set routable [check_routability -report_file $reports_dir/routability.rpt]
set out [open $reports_dir/global_route.txt a]
puts $out "overflow_edges $overflow"
puts $out "routable $routable"
close $out
if {!$routable || [worst_setup] < $route_start_slack || [worst_hold] < $route_start_slack} {
  error [format "global routes not routable (%d gcell edges over the adjusted capacity), setup %.1f ps, hold %.1f ps: detailed routing not started" \
    $overflow [worst_setup] [worst_hold]]
}

# antennas
set antenna_violations [check_antennas -report_file $reports_dir/antenna_global_route.txt]
puts "antenna violations on the global routes: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

# fill
# Plain fillers only: the kit's decap cells carry M1 shapes that can break
# spacing to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement

detailed_route -check_only -output_drc $reports_dir/route_drc_final.rpt
set drc_file [open $reports_dir/route_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "router violations: $violations"
set opens [check_wiring]
puts "wiring faults: $opens"
set antenna_violations [check_antennas -report_file $reports_dir/antenna.txt]

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_stage_figures $reports_dir/route.txt
set out [open $reports_dir/route.txt a]
puts $out "router_violations $violations"
puts $out "wiring_faults $opens"
puts $out "antenna_violations $antenna_violations"
puts $out "setup_reserve_ps $setup_reserve($level)"
close $out
report_clock_figures $reports_dir/route_clock.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/route_hold_paths.txt
