# Worst setup path of each group of the design at SS, in both modes, on one
# database: GROUPS_DB, with GROUPS_PARASITICS = placement, global_route (the
# estimate from the database's own global routes is not kept, so a global
# route is made anew) or an SS parasitics file, and GROUPS_OUT for the table.
# The groups are those of the timing plan, and the last line of each mode is
# the worst path of all. Before the tree (GROUPS_IDEAL=1) the clocks stay ideal.
source [file dirname [info script]]/../flow/settings.tcl

foreach name {GROUPS_DB GROUPS_PARASITICS GROUPS_OUT} {
  if {![info exists ::env($name)]} {
    error "path groups: $name is not set"
  }
}
set timing_corners {ss}
set timed_scenes {ss}
read_corner_views $timing_corners
read_db $::env(GROUPS_DB)
set ideal [expr {[info exists ::env(GROUPS_IDEAL)] && $::env(GROUPS_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
set_mode func
read_sdc $sdc_file
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
time_shift_mode
set_layers_and_rc
switch -- $::env(GROUPS_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {$level eq "rast_lane"} {
      set_global_routing_layer_adjustment $lane_signal_layers $global_route_adjustment
    } else {
      set_global_routing_layer_adjustment $top_signal_layers $global_route_adjustment
    }
    global_route -congestion_report_file $reports_dir/path_groups_congestion.rpt
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $::env(GROUPS_PARASITICS)]} {
      error "path groups: no parasitics file $::env(GROUPS_PARASITICS)"
    }
    read_spef $::env(GROUPS_PARASITICS)
  }
}

proc clock_pins {pattern} {
  return [get_pins -quiet $pattern/CLK]
}

proc data_pins {pattern} {
  return [get_pins -quiet [list $pattern/D $pattern/SI]]
}

# name, then find_timing_paths arguments
if {$level eq "rast_lane"} {
  set groups [list \
    "in-row error loop" [list -from [clock_pins u_quant.*] -to [data_pins u_quant.*]] \
    "multipliers" [list -to [data_pins u_conv.*]] \
    "spot rendering" [list -to [data_pins u_render.*]] \
    "SRAM reads" [list -from [get_pins -quiet *u_macro/clk]] \
    "lane input ports" [list -from [all_inputs -no_clocks]] \
    "lane output ports" [list -to [all_outputs]] \
    "clock-gate enables" [list -to [get_pins -quiet */ENA]]]
} else {
  set groups [list \
    "trapezoid input stage" [list -from [get_ports trap_*]] \
    "input stage registers" [list -from [clock_pins u_input.*] -to [data_pins u_input.*]] \
    "broadcast along the strip" [list -from [clock_pins u_input.*] -to [data_pins g_column*.u_clip.*]] \
    "clip units" [list -to [data_pins g_column*.u_clip.*]] \
    "SRAM reads" [list -from [get_pins -quiet g_column*.u_queue.u_sram.u_macro/clk]] \
    "drive-code outputs" [list -to [get_ports dc_*]] \
    "lane ports, into lanes" [list -to [get_pins -quiet u_lane*/*] ] \
    "lane ports, out of lanes" [list -from [get_pins -quiet u_lane*/*]] \
    "clock-gate enables" [list -to [get_pins -quiet */ENA]]]
}

set out [open $::env(GROUPS_OUT) w]
puts $out "path groups of $level, [file tail $::env(GROUPS_DB)], parasitics [file tail $::env(GROUPS_PARASITICS)], grade [expr {$grade eq "" ? "1.4 GHz" : $grade}], clocks [expr {$ideal ? "ideal" : "propagated"}]"
puts $out [format "%-28s %-6s %9s  %s" group mode slack_ps "startpoint -> endpoint"]
foreach scene {ss shift_ss} {
  set mode [expr {$scene eq "ss" ? "func" : "shift"}]
  foreach {name arguments} $groups {
    set empty 0
    foreach {option objects} $arguments {
      if {[llength $objects] == 0} {
        set empty 1
      }
    }
    if {$empty} {
      error "path groups: group \"$name\" names no pin or port"
    }
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -scene $scene {*}$arguments] 0]
    if {$path eq ""} {
      puts $out [format "%-28s %-6s %9s  %s" $name $mode - "no constrained path"]
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-28s %-6s %9.1f  %s -> %s" $name $mode $slack $start $end]
  }
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -scene $scene] 0]
  puts $out [format "%-28s %-6s %9.1f  %s -> %s" "worst of all" $mode [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -path_delay max -scene ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $::env(GROUPS_OUT)]_paths.txt
