source [file dirname [info script]]/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl
source $repository/flow/design_rules.tcl

# The updated kit comes in through FLOW_HOME: its platform gives the router's
# RC and the extraction rules, and its folder the banned cells and their
# replacements.
set kit_home [file dirname [file dirname $platform]]
if {[info exists ::env(ECO_START)]} {
  set start_db $::env(ECO_START)
} else {
  set start_db $build_dir/6_final.odb
}

read_corner_views $timing_corners
read_db $start_db
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# the functional output budgets, which the shift mode's constraints overwrite
if {$level eq "lorcha_rast"} {
  set func_reference $::core_reference
  set func_code_budget $::code_budget
  set func_trap_budget $::trap_budget
}
time_shift_mode
set_layers_and_rc
set block [ord::get_db_block]

# kit lists
set banned {}
set source [open $kit_home/banned_cells.txt]
foreach name [split [string trim [read $source]] \n] {
  dict set banned $name 1
}
close $source
set replacements {}
set source [open $kit_home/replacements.tsv]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name form firsts pins seconds split_pin
  dict set replacements $name [list $form [split $firsts ,] $pins [split $seconds ,] $split_pin]
}
close $source

set dont_use_now [concat $dont_use_cells [dict keys $banned]]
set_dont_use $dont_use_now
lassign [threshold_counts] cells slvt
if {$slvt > $slvt_share_target * $cells} {
  set_dont_use {*_ASAP7_75t_SL}
}

proc usable {name} {
  global dont_use_now
  foreach pattern $dont_use_now {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

proc first_usable {names} {
  foreach name $names {
    if {[usable $name]} {
      return [[ord::get_db] findMaster $name]
    }
  }
  return ""
}

proc banned_instances {} {
  global banned
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc count_by_master {insts} {
  set counts {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return [lsort -stride 2 -index 0 $counts]
}

proc output_term {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "no output on [$master getName]"
}

# each signal net's pins, with the master and place of every cell on it
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Only cells that are new or were changed move in legalization, so the
# rest of the routing stands.
proc legalize {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# cells that are not in the snapshot, or have another master or place
proc changed_cells {before} {
  set changed {}
  dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      dict set changed $name 1
    }
  }
  return $changed
}

# The wires of every net whose pins changed or moved are taken out, so the
# detailed router draws them again along the new guides.
proc reroute {before} {
  global reports_dir route_time_limit
  set after [net_pins]
  set touched 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "nets to reroute: $touched"
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  return $touched
}

proc fill_and_connect {} {
  global filler_cells
  filler_placement $filler_cells
  global_connect
  check_placement
}

proc router_violations {} {
  global reports_dir
  set file $reports_dir/eco_route_drc.rpt
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

proc measure {name rules} {
  global build_dir reports_dir
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/eco_$name.spef
  read_spef $build_dir/eco_$name.spef
  report_stage_figures $reports_dir/eco_$name.txt
  set out [open $reports_dir/eco_${name}_endpoints.txt w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -scene ss] {
    puts $out [format "%s %.1f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  close $out
  puts [format "%s: setup at ss %.1f ps, hold at ff %.1f ps" $name [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
}

# outline, pins and macros at the start
proc fixed_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set shapes [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [list [$inst getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $shapes]
}
set start_geometry [fixed_geometry]

# before the update
# The installed kit's rules, where given, time the database as it was routed.
if {[info exists ::env(ECO_BASE_PLATFORM)]} {
  measure base $::env(ECO_BASE_PLATFORM)/rcx_patterns.rules
}
measure rc $platform/rcx_patterns.rules

set found [banned_instances]
set out [open $reports_dir/eco_banned.txt w]
puts $out "banned_instances_before [llength $found]"
dict for {master_name number} [count_by_master $found] {
  puts $out "  $master_name $number"
}
close $out
puts "banned instances: [llength $found]"

# swap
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

set swapped 0
foreach inst $found {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $replacements $master_name]} {
    error "no exact replacement for $name ($master_name)"
  }
  lassign [dict get $replacements $master_name] form firsts pin_map seconds split_pin
  set first [first_usable $firsts]
  if {$first eq ""} {
    error "no usable replacement among $firsts for $name"
  }
  set second ""
  if {$form ne "resize"} {
    set second [first_usable $seconds]
    if {$second eq ""} {
      error "no usable second cell among $seconds for $name"
    }
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output_net [dict get $nets [output_term [$inst getMaster]]]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block $first $name]
  foreach pair [split $pin_map ,] {
    lassign [split $pair :] old_pin new_pin
    [$gate findITerm $new_pin] connect [dict get $nets $old_pin]
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$second eq ""} {
    [$gate findITerm [output_term $first]] connect $output_net
  } else {
    set middle [odb::dbNet_create $block ${name}_inner]
    [$gate findITerm [output_term $first]] connect $middle
    set follower [odb::dbInst_create $block $second ${name}_out]
    [$follower findITerm A] connect $middle
    if {$split_pin ne "-"} {
      [$follower findITerm B] connect [dict get $nets $split_pin]
    }
    [$follower findITerm [output_term $second]] connect $output_net
    $follower setOrient $orient
    $follower setLocation [expr {$x + [$first getWidth]}] $y
    $follower setPlacementStatus PLACED
  }
  incr swapped
}
global_connect
puts "instances swapped: $swapped"

legalize [changed_cells $places_before]
set touched [reroute $pins_before]
fill_and_connect
set out [open $reports_dir/eco_banned.txt a]
puts $out "banned_instances_after_swap [llength [banned_instances]]"
puts $out "nets_rerouted_swap $touched"
puts $out "router_violations_swap [router_violations]"
close $out
measure swap $platform/rcx_patterns.rules
report_design_rule_headroom $reports_dir/eco_swap_headroom.txt "[file tail $build_dir] after the swap, updated extraction" {ss shift_ss}

# design rules
# The updated kit's wires carry 10% more capacitance, and the installed kit's
# layouts were held to their limits by the slews of its own extraction. Slew,
# capacitance and fanout are repaired on the updated extraction, by buffering
# and sizing only, before timing, since buffers change the delays that timing
# repair then sees. A run with ECO_DESIGN_RULE_REPAIR=0 repairs nothing here
# and must fail the check at the end of this stage wherever a net is over.
set rules_repair 1
if {[info exists ::env(ECO_DESIGN_RULE_REPAIR)]} {
  set rules_repair $::env(ECO_DESIGN_RULE_REPAIR)
}
set places_before [cell_places]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
if {$rules_repair} {
  lassign [repair_design_rules $reports_dir/eco_design_rules.txt $eco_design_rule_margin $eco_design_rule_margin $timed_scenes] \
    rules_added rules_resized
} else {
  set out [open $reports_dir/eco_design_rules.txt w]
  puts $out "design-rule repair skipped (ECO_DESIGN_RULE_REPAIR=0)"
  close $out
  lassign {0 0} rules_added rules_resized
}
legalize [changed_cells $places_before]
set touched [reroute $pins_before]
fill_and_connect
set out [open $reports_dir/eco_design_rules.txt a]
puts $out "nets_rerouted $touched"
puts $out "router_violations [router_violations]"
close $out
puts "design rules: $rules_added buffers added, $rules_resized cells resized, $touched nets rerouted"
measure rules $platform/rcx_patterns.rules

# repair
# Repair keeps to sizing and buffering on the new RC and rebuilds no logic.
# Hold is repaired only where an end misses it. The higher capacitance slows
# the fast paths too, and a repair to a margin padded thousands of ends that
# already met hold.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  set setup_margin 0
}
puts [format "setup margin of the repair: %.1f ps" $setup_margin]
set places_before [cell_places]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
# Flat timing counts the top's output budgets from a lane register nearest
# the mean arrival over all registers. The top alone counts them from one of
# its own pins and gains the common clock path with it. The repair therefore
# times the core-clock outputs from the clock edge eco_flat_output_reference
# late, flat timing's reference arrival at SS on the updated kit, re-derived
# on the layouts of release 1.2 (settings), with no common-path credit, and
# their budgets are set back after it.
set flat_reference $eco_flat_output_reference
if {$level eq "lorcha_rast"} {
  set_output_delay -clock clk -max [expr {$func_code_budget - $flat_reference}] [get_ports dc_*]
  set_output_delay -clock clk -max [expr {$func_trap_budget - $flat_reference}] [get_ports trap_ready]
  set path_end [lindex [find_timing_paths -to [get_ports {dc_* trap_ready}] -path_delay max -scene ss] 0]
  puts [format "outputs timed as flat: setup at ss %.1f ps" [expr {[$path_end slack] * 1e12}]]
}
# Setup repair takes out no buffers, since some of them were put in for slew.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
if {$level eq "lorcha_rast"} {
  set path_end [lindex [find_timing_paths -to [get_ports {dc_* trap_ready}] -path_delay max -scene ss] 0]
  puts [format "outputs timed as flat, repaired: setup at ss %.1f ps" [expr {[$path_end slack] * 1e12}]]
  set_output_delay {*}$func_reference -max $func_code_budget [get_ports dc_*]
  set_output_delay {*}$func_reference -max $func_trap_budget [get_ports trap_ready]
}
set eco_hold [tcl::mathfunc::min {*}[lmap scene $timed_scenes {worst_slack -min -scene $scene}]]
puts [format "hold before its repair: %.1f ps" $eco_hold]
if {$eco_hold < 0} {
  repair_timing -hold -hold_margin 0
}
legalize [changed_cells $places_before]
set touched [reroute $pins_before]
fill_and_connect
set antenna_violations [check_antennas -report_file $reports_dir/eco_antenna.txt]
measure repair $platform/rcx_patterns.rules
set opens [check_wiring]
set out [open $reports_dir/eco_repair.txt a]
puts $out "router_violations [router_violations]"
puts $out "wiring_faults $opens"
puts $out "antenna_violations $antenna_violations"
close $out

# Sign-off fails a pin over a slew, capacitance or fanout limit: the stage
# stops on one at any scene, after the report.
report_design_rule_headroom $reports_dir/eco_headroom.txt "[file tail $build_dir] after the ECO, updated extraction" {ss shift_ss}
set over_limits [nets_within_margin 0 $timed_scenes $reports_dir/eco_limits.part]
set out [open $reports_dir/eco_repair.txt a]
puts $out "pins_over_limits $over_limits"
close $out

set remaining [banned_instances]
set out [open $reports_dir/eco_banned.txt a]
puts $out "banned_instances_after [llength $remaining]"
puts $out "nets_rerouted_repair $touched"
puts $out "router_violations [router_violations]"
puts $out "antenna_violations $antenna_violations"
close $out

if {[fixed_geometry] ne $start_geometry} {
  error "the outline, a pin or a macro moved"
}
if {[llength $remaining] > 0} {
  error "banned instances left: [llength $remaining]"
}
if {$over_limits > 0} {
  error "$over_limits pins over a slew, capacitance or fanout limit after the ECO ([file tail $reports_dir]/eco_headroom.txt)"
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog -remove_cells $physical $build_dir/6_eco.v
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/eco_hold_paths.txt
