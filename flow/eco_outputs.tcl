source [file dirname [info script]]/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl
source $repository/flow/flat_outputs.tcl

# ECO on the routed top of a speed grade: the drive-code outputs against flat
# timing's reference
#
# The tree and global-route stages repair the outputs against the flat
# reference that they measure on estimated wires. On release 1.4's layout of
# the 1.5 GHz grade the routed reference came out 22 ps earlier than the
# global routes' estimate, and flat timing failed six drive-code outputs by
# up to 14.1 ps. This stage measures the reference and flat setup on the
# routed top itself, times the outputs from that reference, and repairs them
# with the cells left where they stand. The top alone reads the outputs more
# pessimistically than flat timing, which credits the clock path that the
# reference register shares with the drive maps, so the repair aims at the
# margin less that measured difference. Only new and resized cells are
# legalized, and only the nets whose pins changed are routed again.

set output_setup_margin 12
set script $repository/scripts/flat_timing.tcl

# flat timing of the top in hand with the final lane, at SS in functional
# mode, in sessions of its own as flat timing runs them: {reference setup}
proc routed_flat {stage dir} {
  global build_dir lane_build_dir script threads
  file delete -force $dir
  file mkdir $dir
  foreach {part log assignments} [list \
    level $dir/rast_lane.log [list LEVEL=rast_lane BUILD_DIR=$lane_build_dir FLAT_STAGE=6_final] \
    level $dir/lorcha_rast.log [list LEVEL=lorcha_rast BUILD_DIR=$build_dir FLAT_STAGE=$stage] \
    corner $dir/corner.log [list FLAT_STAGE=$stage FLAT_CORNER=ss FLAT_MODE=func]] {
    if {[catch {
      exec env FLAT_PART=$part FLAT_DIR=$dir LANE_BUILD_DIR=$lane_build_dir TOP_BUILD_DIR=$build_dir THREADS=$threads \
        {*}$assignments [info nameofexecutable] -no_init -no_splash -threads $threads -exit -log $log $script \
        >@ stdout 2>@ stderr
    } message]} {
      error "output ECO: the flat $part session failed, see $log: $message"
    }
  }
  set source [open $dir/corner_func_ss.txt]
  set text [read $source]
  close $source
  if {![regexp -line {^input_reference_clk_ps (\S+)$} $text -> reference] || ![string is double -strict $reference]} {
    error "output ECO: $dir/corner_func_ss.txt gives no input_reference_clk_ps"
  }
  if {![regexp -line {^setup_wns_ps (\S+)$} $text -> setup] || ![string is double -strict $setup]} {
    error "output ECO: $dir/corner_func_ss.txt gives no setup_wns_ps"
  }
  return [list $reference $setup]
}

if {$level ne "lorcha_rast" || $grade eq ""} {
  error "output ECO: for a speed grade's top alone"
}

lassign [routed_flat 5_eco $build_dir/flat_reference_routed] reference flat_before
set out [open $reports_dir/eco_outputs.txt w]
puts $out "flat_output_reference_ps $reference"
puts $out "flat_setup_before_ps $flat_before"

read_corner_views $timing_corners
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
keep_output_budgets
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
read_spef $build_dir/5_eco.spef

# The functional mode is the one whose outputs flat timing judges.
proc output_slack {} {
  set path_end [lindex [find_timing_paths -to [get_ports {dc_* trap_ready}] -path_delay max -scene ss] 0]
  return [expr {[$path_end slack] * 1e12}]
}

time_outputs_as_flat $reference
set before [output_slack]
puts $out [format "output_setup_before_ps %.1f" $before]
lassign [threshold_counts] cells slvt_before
set aim [expr {$output_setup_margin - ($flat_before - $before)}]
puts $out [format "repair_aim_ps %.1f" $aim]

proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $records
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
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set block [ord::get_db_block]
set changed 0
set touched 0
if {$before < $aim} {
  # The drive maps' output registers may take a stronger scan flip-flop of
  # the same kind, which the stages before keep out of every repair.
  set_dont_use $dont_use_cells
  unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
  set records_before [cell_records]
  set pins_before [net_pins]
  set_global_routing_layer_adjustment $top_signal_layers $global_route_adjustment
  remove_fillers
  global_route -start_incremental
  # The outputs are few, so area counts for little against their slack.
  set_opt_config -area_per_period 30
  repair_timing -setup -setup_margin $aim -skip_cell_moves

  # Cells that the repair left as they were keep their places.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $records_before $name]
                    && [lindex [dict get $records_before $name] 0] eq [[$inst getMaster] getName]}]
    if {!$kept} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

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
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_outputs_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/5_outputs.spef
  read_spef $build_dir/5_outputs.spef
} else {
  file copy -force $build_dir/5_eco.spef $build_dir/5_outputs.spef
}
set after [output_slack]
lassign [threshold_counts] cells slvt_after
time_outputs_by_budget
puts $out "cells_changed $changed"
puts $out "nets_rerouted $touched"
puts $out [format "output_setup_after_ps %.1f" $after]
puts $out [format "slvt_share_before_pct %.1f" [expr {100.0 * $slvt_before / $cells}]]
puts $out [format "slvt_share_after_pct %.1f" [expr {100.0 * $slvt_after / $cells}]]
puts $out [format "setup_after_ps %.1f" [worst_slack -max]]
puts $out [format "hold_after_ps %.1f" [tcl::mathfunc::min {*}[lmap scene $timed_scenes {worst_slack -min -scene $scene}]]]

detailed_route -check_only -output_drc $reports_dir/eco_outputs_drc.rpt
set drc_file [open $reports_dir/eco_outputs_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set opens [check_wiring]
puts $out "router_violations $violations"
puts $out "wiring_faults $opens"

write_db $build_dir/5_outputs.odb
write_def $build_dir/5_outputs.def

lassign [routed_flat 5_outputs $build_dir/flat_reference_outputs] reference_after flat_after
puts $out "flat_output_reference_after_ps $reference_after"
puts $out "flat_setup_after_ps $flat_after"
close $out

if {$violations > 0 || $opens > 0} {
  error "output ECO: $violations router violations and $opens wiring faults after the repair"
}
if {$flat_after < 0} {
  error [format "output ECO: flat setup %.1f ps after the repair" $flat_after]
}
