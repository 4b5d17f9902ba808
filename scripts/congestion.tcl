source [file dirname [info script]]/../flow/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl

# the tree stage's database, timed as the route stage times it
read_corner_views $timing_corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
set_dont_use $dont_use_cells
lassign [threshold_counts] cells slvt
if {$slvt > $slvt_share_target * $cells} {
  set_dont_use {*_ASAP7_75t_SL}
}

# global route with the route stage's layers and adjustment
if {$level eq "rast_lane"} {
  set signal_layers $lane_signal_layers
} else {
  set signal_layers $top_signal_layers
}
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set report $reports_dir/congestion_global_route.rpt
file delete $report
global_route -congestion_report_file $report -verbose
if {![file exists $report]} {
  error "the router wrote no congestion report"
}

# floorplan and nets for the classifier
set block [ord::get_db_block]
set out [open $reports_dir/congestion_layout.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [format "region %s %.3f %.3f %.3f %.3f" [$region getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "blockage %s %.3f %.3f %.3f %.3f" [expr {[$blockage isSoft] ? "soft" : "hard"}] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach net [$block getNets] {
  puts $out "net [$net getName] [$net getSigType]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    puts $out [format "pin %s %s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$iterm getIoType] [microns $x] [microns $y]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out [format "port %s %s %.2f %.2f" [$bterm getName] [$bterm getIoType] \
      [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}
close $out
