set repository [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
cd $repository

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage [setting FLAT_STAGE 3_place]
set lane_build_dir [file normalize [setting LANE_BUILD_DIR build/rast_lane]]
set top_build_dir [file normalize [setting TOP_BUILD_DIR build/lorcha_rast]]
set flat_dir [file normalize [setting FLAT_DIR $top_build_dir/flat_$stage]]
set threads [setting THREADS 4]
# rows of signoff/pending for these layouts start with this
set prefix [setting FLAT_PREFIX flat]
set part [setting FLAT_PART all]
set levels [list rast_lane $lane_build_dir lorcha_rast $top_build_dir]
set corners {ss ff}
set modes {func shift}

proc need_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat timing: cannot read $file"
  }
}

# Each level and each corner runs in a session of its own: a session holds one
# database, and timing with several corners loaded mixes their clock latencies.
proc run_part {part log args} {
  global script threads
  set assignments [list FLAT_PART=$part THREADS=$threads]
  foreach {name value} $args {
    lappend assignments $name=$value
  }
  if {[catch {
    exec env {*}$assignments [info nameofexecutable] -no_init -no_splash -threads $threads -exit -log $log $script >@ stdout 2>@ stderr
  } message]} {
    error "flat timing: $part session failed, see $log: $message"
  }
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# netlist and parasitics of one level
proc write_level {} {
  global repository stage flat_dir
  set level $::env(LEVEL)
  uplevel #0 [list source $repository/flow/settings.tcl]
  global platform build_dir
  need_file $build_dir/$stage.odb

  read_views ss
  read_db $build_dir/$stage.odb
  set_layers_and_rc
  if {[is_routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flat_dir/$level.spef
  } else {
    estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $flat_dir/$level.v
  need_file $flat_dir/$level.spef
  need_file $flat_dir/$level.v
}

# worst slack among path ends, one per path group
proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# the flat design at one corner
proc time_corner {} {
  global repository stage flat_dir
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set ::env(LEVEL) lorcha_rast
  set ::env(BUILD_DIR) $flat_dir
  uplevel #0 [list source $repository/flow/settings.tcl]
  global platform corner_tags cell_libraries threshold_flavours level_macros

  # cell and SRAM views only, so that each lane links to its own netlist
  set tag [dict get $corner_tags $corner]
  set libraries {}
  foreach flavour $threshold_flavours {
    foreach pattern $cell_libraries {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$tag] $pattern]
    }
  }
  foreach macro [concat $level_macros(rast_lane) $level_macros(lorcha_rast)] {
    if {$macro ne "rast_lane"} {
      lappend libraries $platform/lib/NLDM/$macro.lib
    }
  }
  foreach file $libraries {
    need_file $file
    read_liberty $file
  }

  foreach level {lorcha_rast rast_lane} {
    need_file $flat_dir/$level.v
    need_file $flat_dir/$level.spef
  }
  read_verilog $flat_dir/lorcha_rast.v
  read_verilog $flat_dir/rast_lane.v
  if {![link_design lorcha_rast -no_black_boxes]} {
    error "flat timing: the flat netlist does not link"
  }
  set lanes [get_cells -quiet -filter "ref_name == rast_lane" *]
  if {[llength $lanes] == 0} {
    error "flat timing: no rast_lane instance in the top's netlist"
  }

  read_spef $flat_dir/lorcha_rast.spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $flat_dir/rast_lane.spef
  }

  if {$stage ne "3_place"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
  uplevel #0 [list source $repository/constraints/lorcha_rast.sdc]
  if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
  }
  # The lanes' SRAMs have a typical view only and take the same 10% derate as in
  # the lane's own constraints, which the top's constraints do not repeat.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

  # figures
  set lane_ports {}
  foreach lane $lanes {
    lappend lane_ports {*}[get_pins [get_full_name $lane]/*]
  }
  set setup_violations [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set hold_violations [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set out [open $flat_dir/corner_${mode}_$corner.txt w]
  puts $out "lanes [llength $lanes]"
  puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $out "setup_violations [llength $setup_violations]"
  puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  puts $out "hold_violations [llength $hold_violations]"
  puts $out [format "input_hold_ps %s" [slack_of [find_timing_paths -from [all_inputs -no_clocks] -path_delay min]]]
  foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $out [format "input_reference_%s_ps %.1f" $clock [get_property $reference arrival_min_rise]]
    puts $out "input_reference_${clock}_pin [get_full_name $reference]"
  }
  puts $out [format "lane_port_setup_ps %s" [slack_of [find_timing_paths -through $lane_ports -path_delay max]]]
  puts $out [format "lane_port_hold_ps %s" [slack_of [find_timing_paths -through $lane_ports -path_delay min]]]

  # Port budgets of the top count from the mean arrival over every register of
  # the flat design, lanes included, so paths between registers are given apart.
  set registers [all_registers]
  puts $out [format "register_setup_ps %s" [slack_of [find_timing_paths -from $registers -to $registers -path_delay max]]]
  puts $out [format "register_hold_ps %s" [slack_of [find_timing_paths -from $registers -to $registers -path_delay min]]]
  puts $out [format "lane_register_setup_ps %s" [slack_of [find_timing_paths -from $registers -through $lane_ports -to $registers -path_delay max]]]
  puts $out [format "lane_register_hold_ps %s" [slack_of [find_timing_paths -from $registers -through $lane_ports -to $registers -path_delay min]]]
  close $out

  report_parasitic_annotation > $flat_dir/annotation_${mode}_$corner.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $flat_dir/setup_paths_${mode}_$corner.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $flat_dir/hold_paths_${mode}_$corner.txt
  report_checks -through $lane_ports -path_delay min_max -digits 1 > $flat_dir/lane_port_paths_${mode}_$corner.txt
  report_clock_latency -digits 1 > $flat_dir/clock_latency_${mode}_$corner.txt
}

proc read_figures {file} {
  need_file $file
  set figures {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $in
  return $figures
}

switch $part {
  level {
    write_level
  }
  corner {
    time_corner
  }
  all {
    file mkdir $flat_dir
    foreach {level build_dir} $levels {
      file delete $flat_dir/$level.v $flat_dir/$level.spef
      run_part level $flat_dir/$level.log LEVEL $level BUILD_DIR $build_dir LANE_BUILD_DIR $lane_build_dir
    }
    foreach mode $modes {
      foreach corner $corners {
        file delete $flat_dir/corner_${mode}_$corner.txt
        run_part corner $flat_dir/corner_${mode}_$corner.log FLAT_CORNER $corner FLAT_MODE $mode
      }
    }

    # report: setup at SS, hold at FF and SS, in each mode; every figure must
    # be there and be a number
    set report $flat_dir/flat_timing.txt
    set out [open $report w]
    puts $out "flat timing of lorcha_rast with its lanes, stage $stage"
    puts $out "top: $top_build_dir/$stage.odb"
    puts $out "lane: $lane_build_dir/$stage.odb"
    set missing {}
    set judged {}
    foreach mode $modes {
      set slow [read_figures $flat_dir/corner_${mode}_ss.txt]
      set fast [read_figures $flat_dir/corner_${mode}_ff.txt]
      set rows [list \
        "setup WNS (ps), SS" $slow setup_wns_ps setup_ss \
        "setup TNS (ps), SS" $slow setup_tns_ps "" \
        "setup failing endpoints, SS" $slow setup_violations "" \
        "setup through lane ports (ps), SS" $slow lane_port_setup_ps "" \
        "hold WNS (ps), FF" $fast hold_wns_ps hold_ff \
        "hold TNS (ps), FF" $fast hold_tns_ps "" \
        "hold failing endpoints, FF" $fast hold_violations "" \
        "hold through lane ports (ps), FF" $fast lane_port_hold_ps "" \
        "hold WNS (ps), SS" $slow hold_wns_ps hold_ss \
        "register to register setup (ps), SS" $slow register_setup_ps "" \
        "register to register hold (ps), FF" $fast register_hold_ps "" \
        "registers across lane ports setup (ps), SS" $slow lane_register_setup_ps "" \
        "registers across lane ports hold (ps), FF" $fast lane_register_hold_ps "" \
        "lanes linked" $slow lanes ""]
      puts $out ""
      puts $out "mode $mode"
      foreach {label figures key item} $rows {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
          lappend missing $mode.$key
          puts $out [format "%-44s %s" $label missing]
          continue
        }
        puts $out [format "%-44s %s" $label [dict get $figures $key]]
        if {$item ne ""} {
          lappend judged $prefix.${item}_$mode [dict get $figures $key]
        }
      }
    }

    # A negative slack fails unless signoff/pending lists it, and a listed
    # item that is met fails too, so that the list stays true.
    set pending {}
    set in [open $repository/signoff/pending]
    foreach line [split [read $in] \n] {
      if {[regexp "^([string map {. \\.} $prefix]\\.\\S+)" $line -> item]} {
        lappend pending $item
      }
    }
    close $in
    set failed {}
    puts $out ""
    foreach {item value} $judged {
      set listed [expr {$item in $pending}]
      if {$value >= 0 && !$listed} {
        set verdict pass
      } elseif {$value >= 0} {
        set verdict "FAIL (met, but listed in signoff/pending)"
        lappend failed $item
      } elseif {$listed} {
        set verdict pending
      } else {
        set verdict FAIL
        lappend failed $item
      }
      puts $out [format "%-44s %10s  %s" $item $value $verdict]
    }
    foreach item $pending {
      if {![dict exists $judged $item]} {
        puts $out [format "%-44s %10s  %s" $item "" "FAIL (no such item)"]
        lappend failed $item
      }
    }
    close $out
    set in [open $report]
    puts [read $in]
    close $in
    if {[llength $missing] > 0} {
      error "flat timing: report lacks $missing"
    }
    if {[llength $failed] > 0} {
      error "flat timing: failed $failed"
    }
  }
  default {
    error "flat timing: unknown part $part"
  }
}
