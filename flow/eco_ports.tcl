source [file dirname [info script]]/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl

# ECO on the routed level: hold margin on the input ports
#
# The top's port budgets count from the mean clock arrival over the registers
# that the top's session sees, and the lanes' registers are hidden in their
# views. Flat timing of both levels counts from the mean over all registers,
# the lanes' too, which arrive earlier, so every input's minimum delay starts
# earlier there and its hold is smaller by that much. This stage pads each
# input path that holds less than port_hold_margin at any scene with delay
# buffers at its register, and routes only the nets that it changed. The
# 1.5 GHz grade's lane takes it too: detailed routing left a scan input into
# the first flop of its chain 2.6 ps short of hold at FF, where the global
# routes had held every path.

# Input paths hold at least port_hold_margin at every scene after this stage.
# At the top that is its repair margin of 14 ps, and the 3.3 ps by which flat
# timing counted the inputs' reference arrival earlier at FF than the top
# alone (clk; none for ring_clk), measured on the layouts of commit c33cba1
# (eco_ports.txt and flat timing's input_reference figures). A lane keeps its
# own repair margin. The rounds insert up to port_hold_headroom above the
# margin, since the new nets have no wire yet.
set port_hold_margin_of(lorcha_rast) 18
set port_hold_margin_of(rast_lane) $hold_margin_of(rast_lane)
set port_hold_margin $port_hold_margin_of($level)
set port_hold_headroom 3
set port_hold_rounds 4
set port_hold_buffer BUFx2_ASAP7_75t_L
# A run with PORT_HOLD_ROUNDS=0 pads nothing, and must fail its own check.
if {[info exists ::env(PORT_HOLD_ROUNDS)]} {
  set port_hold_rounds $::env(PORT_HOLD_ROUNDS)
}

read_corner_views $timing_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
set_dont_use $dont_use_cells
read_spef $build_dir/5_route.spef
set block [ord::get_db_block]

proc worst {kind} {
  global timed_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timed_scenes {worst_slack $kind -scene $scene}]]
}

# {endpoint pin name, worst hold slack in ps} of every input path under the
# margin, over all scenes
proc short_port_paths {margin} {
  global timed_scenes
  set ends {}
  foreach scene $timed_scenes {
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -scene $scene] {
      set pin [get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set out [open $reports_dir/eco_ports.txt w]
puts $out "port_hold_margin_ps $port_hold_margin"
puts $out [format "setup_before_ps %.1f" [worst -max]]
puts $out [format "hold_before_ps %.1f" [worst -min]]
# the input ports' reference pins and their earliest arrival over the scenes,
# to compare with flat timing's
foreach clock {clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $out [format "input_reference_%s_ps %.1f %s" $clock [get_property $reference arrival_min_rise] [get_full_name $reference]]
}
set before [short_port_paths $port_hold_margin]
puts $out "short_port_ends_before [dict size $before]"
dict for {pin slack} [lsort -stride 2 -index 0 $before] {
  puts $out [format "  %s %.1f" $pin $slack]
}

if {$level eq "rast_lane"} {
  set signal_layers $lane_signal_layers
} else {
  set signal_layers $top_signal_layers
}
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set places_before [cell_places]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# Each round puts one delay buffer before every register input still under
# the margin and its headroom. Until the new nets are routed they carry no
# wire, which the extraction after routing then judges.
set added 0
set aim [expr {$port_hold_margin + $port_hold_headroom}]
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set ends [short_port_paths $aim]
  if {[dict size $ends] == 0} {
    break
  }
  dict for {pin slack} $ends {
    incr added
    insert_buffer -buffer_cell $port_hold_buffer -load_pins [get_pins $pin] \
      -buffer_name port_hold_$added -net_name port_hold_$added
  }
  puts $out "round_$round [dict size $ends]"
}
puts $out "buffers_added $added"

# Only the new cells move in legalization, so the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net whose pins changed or moved are taken out, so the
# detailed router draws them again along the new guides.
set touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts $out "nets_rerouted $touched"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_ports_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $filler_cells
global_connect
check_placement

detailed_route -check_only -output_drc $reports_dir/eco_ports_drc_final.rpt
set drc_file [open $reports_dir/eco_ports_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set opens [check_wiring]
set antenna_violations [check_antennas -report_file $reports_dir/eco_ports_antenna.txt]

# The database is written before extraction, as in the route stage.
write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
set ends [short_port_paths $port_hold_margin]
set after $ends
puts $out [format "setup_after_ps %.1f" [worst -max]]
puts $out [format "hold_after_ps %.1f" [worst -min]]
puts $out "short_port_ends_after [dict size $after]"
dict for {pin slack} [lsort -stride 2 -index 0 $after] {
  puts $out [format "  %s %.1f" $pin $slack]
}
puts $out "router_violations $violations"
puts $out "wiring_faults $opens"
puts $out "antenna_violations $antenna_violations"
close $out
report_stage_figures $reports_dir/eco.txt
set out [open $reports_dir/eco.txt a]
puts $out "router_violations $violations"
puts $out "wiring_faults $opens"
puts $out "antenna_violations $antenna_violations"
puts $out "setup_reserve_ps $setup_reserve($level)"
close $out

if {$violations > 0 || $opens > 0 || $antenna_violations > 0} {
  error "the ECO's routing left $violations router violations, $opens wiring faults and $antenna_violations antenna violations"
}
if {[dict size $after] > 0} {
  error "[dict size $after] input paths hold less than $port_hold_margin ps after the ECO"
}
