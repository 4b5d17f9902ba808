source [file dirname [info script]]/settings.tcl
source $repository/flow/outline.tcl
source $repository/flow/scan.tcl
source $repository/flow/cells.tcl
source $repository/flow/clock_trunk.tcl
source $repository/flow/design_rules.tcl
source $repository/flow/flat_outputs.tcl

# an instance name as a pattern, its brackets escaped once
proc sta_pattern {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

read_corner_views $timing_corners
read_db $build_dir/3_place.odb
grade_repair_options
set_mode func
read_sdc $sdc_file
set_layers_and_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers that face them. They leave the clock net while the tree
# is built. After it, each gets a buffer of its own driven from the net of the
# nearest leaf buffer of its clock, since its 25 fF clock pin on a shared leaf
# net gave a clock slew of over 200 ps.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rast_lane"} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[is_flop [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] == 0} {
    error "no register shares the clock net of [$inst getName]"
  }
  $pin disconnect
  lappend detached [list $pin $registers $net]
}
puts "SRAM clock pins off the tree: [llength $detached]"

foreach clock $trunk_clocks($level) {
  build_clock_trunk $clock
}

# tree
# A limit on the clock paths' slew makes the builder hold every net of the tree
# to it, and not only the nets at the registers.
set_max_transition -clock_path $clock_max_slew [all_clocks]
set start [clock seconds]
# Where blocks cover most of the core, as the lanes do at the top, the builder
# would put its double-spaced rule on every level, the nets into the lanes'
# clock pins too. Those pins are reached under the M7 straps through gcells
# with room for a plain wire only, so the rule stays on the root half.
clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr half
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"
set ::clock_tree_built 1

# New clock buffers take plain numbered names, because names built from a
# hierarchical instance with brackets are written to SPEF in a form that the
# timer cannot read back.
set clock_buffer_index 0

# the tree's own nets that carry a clock edge in its own sense: driven by a
# buffer or an even number of inverters from the root net, with no gate between
proc upright_tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$inversions % 2 == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

if {$sram_clock_by_arrival($level)} {
  # Each SRAM takes its clock from the tree net whose arrival at SS, plus its
  # own buffer's delay and the wire to it, comes closest to sram_clock_lead
  # ahead of the mean clock arrival of the registers that drive its inputs. On a plain leaf it
  # was clocked about 80 ps after them, so its 50 ps hold check padded every
  # write data and address pin.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach entry $detached {
    lassign $entry pin registers root
    set sram [$pin getInst]
    set data_pins {}
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $pin && [$iterm getNet] ne "NULL"} {
        lappend data_pins [sta::db_to_sta_pin $iterm]
      }
    }
    set arrivals {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {$inst ne "NULL" && [is_flop $inst]} {
        lappend arrivals [pin_arrival [$inst findITerm CLK]]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register drives the inputs of [$sram getName]"
    }
    set source_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$source_mean - $sram_clock_lead - $sram_clock_buffer_delay}]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    foreach net [upright_tree_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [microns [expr {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y)}]]
      if {$distance > $sram_clock_search} {
        continue
      }
      set arrival [expr {[pin_arrival $driver] + $sram_clock_wire_delay * $distance}]
      if {$arrival > $target} {
        continue
      }
      if {$best eq "" || $arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock net within $sram_clock_search um of [$sram getName] arrives by [format %.1f $target] ps"
    }
    $pin connect $best
    incr clock_buffer_index
    set sram_pin [get_pins [sta_pattern [$sram getName]]/$sram_clock_pin]
    set driver_box [[[net_driver $best] getInst] getBBox]
    insert_buffer -buffer_cell $sram_clock_driver -load_pins $sram_pin \
      -location [list [microns [$driver_box xCenter]] [microns [$driver_box yCenter]]] -buffer_name sram_clock_$clock_buffer_index -net_name sram_clock_$clock_buffer_index
    puts [format "%s from %s (%.1f ps at SS, %.1f um), its %d source registers at %.1f ps" \
      [$sram getName] [$best getName] $best_arrival $best_distance [llength $arrivals] $source_mean]
  }
  set detached {}
  estimate_parasitics -placement
  foreach inst [instances_of fakeram_256x128] {
    puts [format "%s clock at %.1f ps at SS" $inst [pin_arrival [[[ord::get_db_block] findInst $inst] findITerm $sram_clock_pin]]]
  }
}

foreach entry $detached {
  lassign $entry pin registers
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set leaf_buffers {}
  foreach register $registers {
    dict set leaf_buffers [[net_driver [[$register findITerm CLK] getNet]] getInst] 1
  }
  set nearest ""
  foreach leaf_buffer [dict keys $leaf_buffers] {
    set leaf_box [$leaf_buffer getBBox]
    set distance [expr {abs([$leaf_box xCenter] - $x) + abs([$leaf_box yCenter] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf_buffer
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set sram [[$pin getInst] getName]
  set sram_pin [get_pins [sta_pattern $sram]/$sram_clock_pin]
  set box [$nearest getBBox]
  # A far SRAM takes its clock one level higher, through a buffer beside the
  # leaf buffer's driver that drives the way to it, and so keeps the same depth.
  set far [expr {[microns $best] > $sram_clock_reach}]
  if {$far} {
    set branch [[net_driver $parent] getInst]
    set parent [[$branch findITerm A] getNet]
    set box [$branch getBBox]
  }
  $pin connect $parent
  incr clock_buffer_index
  set buffer [insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $sram_pin \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock_$clock_buffer_index -net_name sram_clock_$clock_buffer_index]
  if {$far} {
    insert_buffer -buffer_cell $sram_clock_driver -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]] -buffer_name sram_clock_far_$clock_buffer_index -net_name sram_clock_far_$clock_buffer_index
  }
  puts [format "%s beside %s (%.1f um)" $sram [$nearest getName] [microns $best]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Any clock pin still over the limit, such as a clock gate at the far end of a
# long branch, gets a buffer of its own beside the branch's driver.
if {$grade eq ""} {
  foreach pin [clock_input_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_repair} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set driver [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    set box [$driver getBBox]
    set buffer_cell [[$driver getMaster] getName]
    if {![string match BUF* $buffer_cell]} {
      set buffer_cell BUFx12f_ASAP7_75t_L
    }
    puts [format "%s: clock slew %.1f ps, buffer beside %s" [get_full_name $pin] [get_property $pin slew_max] [$driver getName]]
    incr clock_buffer_index
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]] -buffer_name clock_pin_buffer_$clock_buffer_index -net_name clock_pin_buffer_$clock_buffer_index
  }
}

# On the updated kit's wires a grade's tree left up to 38 pins of one leaf net
# over the limit, and a copy of the leaf driver beside it for each of them
# loaded that driver until its other pins went over too. In a grade, a
# register's or gate's pin over the limit gets a small buffer halfway along
# the wire to it, which halves that wire and adds little load, and an SRAM's
# clock pin, of 25 fF, gets the SRAM clock buffer right at the pin. A pin is
# looked at again just before its buffer goes in, since earlier buffers of the
# same pass can bring it under the limit; there are up to two passes.
if {$grade ne ""} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set over {}
    foreach pin [clock_input_pins] {
      if {[get_property $pin slew_max] > $clock_slew_repair} {
        lappend over $pin
      }
    }
    set added 0
    foreach pin $over {
      if {[get_property $pin slew_max] <= $clock_slew_repair} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set driver [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
      set driver_box [$driver getBBox]
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set pin_box [[sta::sta_to_db_pin $pin] getBBox]
        set buffer_cell $sram_clock_driver
        set x [$pin_box xCenter]
        set y [$pin_box yCenter]
      } else {
        set buffer_cell BUFx4f_ASAP7_75t_L
        set x [expr {([$box xCenter] + [$driver_box xCenter]) / 2}]
        set y [expr {([$box yCenter] + [$driver_box yCenter]) / 2}]
      }
      puts [format "pass %d, %s: clock slew %.1f ps, %s from %s" $pass [get_full_name $pin] [get_property $pin slew_max] $buffer_cell [$driver getName]]
      incr clock_buffer_index
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name clock_pin_buffer_$clock_buffer_index -net_name clock_pin_buffer_$clock_buffer_index
      incr added
    }
    estimate_parasitics -placement
    if {$added == 0} {
      break
    }
  }
}
estimate_parasitics -placement
report_clock_figures $reports_dir/cts_tree.txt

set hops [restitch_by_clock_tree $reports_dir/scan_chains.txt]
puts "scan shifts by shared clock path: $hops"

# Port budgets count from the mean clock arrival, which the tree has only now
# set, so the constraints are read again before timing is repaired.
read_sdc $sdc_file
keep_output_budgets
time_shift_mode
estimate_parasitics -placement

if {$grade ne "" && $level eq "lorcha_rast"} {
  measure_flat_output_reference cts placement
}
time_outputs_as_flat [flat_output_reference]
repair_timing -setup -setup_margin $setup_aim
repair_timing -hold -hold_margin $hold_margin
lassign [threshold_counts] cells slvt
if {$slvt > $slvt_share_target * $cells} {
  limit_threshold_share $slvt_share_target
  set_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin $setup_aim
  repair_timing -hold -hold_margin $hold_margin
}

# Design rules: placement repaired them against the flow's 150 ps, but the
# timing repairs above take out buffers that it put in (1,238 at the top in
# release 1.1, one of them on the net from lane 2's scan_out[17] to its port
# buffer), and the restitch makes new links. Nothing after this stage repairs
# design rules before routing, so they are repaired here with the margin that
# routing and the kit update take.
repair_design_rules $reports_dir/cts_design_rules.txt $design_rule_margin $design_rule_margin {ss shift_ss}
time_outputs_by_budget

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage_figures $reports_dir/cts.txt
report_design_rule_headroom $reports_dir/cts_headroom.txt "[file tail $build_dir] after the tree, placement estimate" {ss shift_ss}
report_clock_figures $reports_dir/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/cts_hold_paths.txt

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
