set repository [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
cd $repository

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set lane_build_dir [file normalize [setting LANE_BUILD_DIR build/rast_lane]]
set top_build_dir [file normalize [setting TOP_BUILD_DIR build/lorcha_rast]]
set out_dir [file normalize [setting OCV_DIR $top_build_dir/lane_port_ocv]]
set threads [setting THREADS 4]
set part [setting OCV_PART all]
set checks {setup ss hold ff}
# paths per group and query, far above the crossing endpoints of one lane
set path_limit 100000

proc need_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "lane port OCV: cannot read $file"
  }
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# early and late arrival of the rising clock edge at a clock pin
proc clock_arrival {clock pin edge} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "lane port OCV: no arrival of $clock at $pin in: $text"
  }
  set times [expr {$edge eq "^" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  foreach time $times {
    if {![string is double -strict $time]} {
      error "lane port OCV: no $edge arrival of $clock at $pin in: $text"
    }
  }
  return $times
}

# One path of a full_clock_expanded report with input pins: the clock points
# of launch and capture as {pin edge time}, the slack and the pessimism credit.
proc parse_path {block} {
  set point {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$}
  set edge_line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$}
  set skipped {^\s*(-?\d+\.\d+\s+)?-?\d+\.\d+\s+(clock source latency|clock uncertainty|library (setup|hold) time|data (required|arrival) time)\s*$}
  set lines [split $block \n]
  if {![regexp {^Startpoint: (\S+)} [lindex $lines 0] -> start]} {
    error "lane port OCV: no startpoint in: [lindex $lines 0]"
  }
  set state header
  set path [dict create start $start crpr 0.0 launch {} capture {}]
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    }
    if {$state eq "header"} {
      if {[regexp {^Endpoint: (\S+)} $line -> end]} {
        dict set path end $end
      } elseif {[regexp {^Path Group: (\S+)} $line -> group]} {
        dict set path group $group
      } elseif {[regexp {^Path Type: (\S+)} $line -> type]} {
        dict set path type $type
      } elseif {[regexp {^\s*Delay\s+Time\s+Description} $line]} {
        set state before_launch
      } else {
        error "lane port OCV: unparsed header line: $line"
      }
      continue
    }
    if {[regexp $edge_line $line -> delay time clock direction]} {
      if {$direction ne "rise"} {
        error "lane port OCV: path of $start on a falling edge"
      }
      switch $state {
        before_launch {
          set state launch
          dict set path clock $clock
          dict set path launch_edge $time
        }
        data {
          set state capture
          if {$clock ne [dict get $path clock]} {
            error "lane port OCV: $start launches on [dict get $path clock] and is captured on $clock"
          }
          dict set path capture_edge $time
        }
        default {
          error "lane port OCV: clock edge out of place: $line"
        }
      }
      continue
    }
    if {[regexp $skipped $line]} {
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism\s*$} $line -> delay]} {
      dict set path crpr [expr {abs($delay)}]
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set path slack $slack
      set state done
      continue
    }
    if {[regexp $point $line -> delay time edge pin cell]} {
      switch $state {
        launch {
          dict lappend path launch [list $pin $edge $time]
          if {[string first "$start/" $pin] == 0} {
            set state data
          }
        }
        capture {
          dict lappend path capture [list $pin $edge $time]
          if {[string first "[dict get $path end]/" $pin] == 0} {
            set state tail
          }
        }
        data {
        }
        default {
          error "lane port OCV: point out of place: $line"
        }
      }
      continue
    }
    error "lane port OCV: unparsed line of the path from $start: $line"
  }
  if {$state ne "done"} {
    error "lane port OCV: path from $start ends in state $state"
  }
  foreach key {end type clock launch capture slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} {
      error "lane port OCV: path from $start lacks its $key"
    }
  }
  return $path
}

# where the clock paths of launch and capture part
proc common_index {launch capture} {
  set index -1
  foreach left $launch right $capture {
    if {$left eq "" || $right eq ""} {
      break
    }
    if {[lindex $left 0] ne [lindex $right 0]} {
      break
    }
    if {[lindex $left 1] ne [lindex $right 1]} {
      error "lane port OCV: launch and capture pass [lindex $left 0] on opposite edges"
    }
    incr index
  }
  return $index
}

proc lane_of {pin lanes} {
  foreach lane $lanes {
    if {[string first "$lane/" $pin] == 0} {
      return $lane
    }
  }
  return ""
}

# crossing paths of one check in the flat design at its corner
proc measure_check {} {
  global repository top_build_dir lane_build_dir out_dir path_limit
  set check $::env(OCV_CHECK)
  set corner $::env(OCV_CORNER)
  set delay_type [dict get {setup max hold min} $check]
  set ::env(LEVEL) lorcha_rast
  set ::env(BUILD_DIR) $out_dir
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
  set netlists [list $top_build_dir/6_final.v $lane_build_dir/6_final.v]
  set top_spef $top_build_dir/6_final_$corner.spef
  set lane_spef $lane_build_dir/6_final_$corner.spef
  foreach file [concat $libraries $netlists $top_spef $lane_spef] {
    need_file $file
  }
  foreach file $libraries {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  if {![link_design lorcha_rast -no_black_boxes]} {
    error "lane port OCV: the flat netlist does not link"
  }
  set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == rast_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] == 0} {
    error "lane port OCV: no rast_lane instance in the top's netlist"
  }
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  uplevel #0 [list source $repository/constraints/lorcha_rast.sdc]
  set_propagated_clock [all_clocks]
  # the lanes' SRAM derate, as in flat timing
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

  # registers by clock and place
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clocks {
    set all($clock) {}
    foreach lane $lanes {
      set inside($clock,$lane) {}
    }
    foreach cell [all_registers -clock $clock] {
      lappend all($clock) $cell
      set lane [lane_of [get_full_name $cell] $lanes]
      if {$lane ne ""} {
        lappend inside($clock,$lane) $cell
      }
    }
  }

  # Paths into a lane come from the top or from the lane before it on the
  # ring. Paths out of a lane are kept only when they end in the top, so that
  # no path between lanes counts twice.
  set paths {}
  set report [open $out_dir/paths_$check.rpt w]
  foreach lane $lanes {
    set inputs [get_pins -filter "direction == input" $lane/*]
    set outputs [get_pins -filter "direction == output" $lane/*]
    foreach clock $clocks {
      if {[llength $inside($clock,$lane)] == 0} {
        continue
      }
      foreach side {in out} {
        if {$side eq "in"} {
          set query [list -from $all($clock) -through $inputs -to $inside($clock,$lane)]
        } else {
          set query [list -from $inside($clock,$lane) -through $outputs -to $all($clock)]
        }
        set ends [find_timing_paths {*}$query -path_delay $delay_type -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $path_limit} {
          error "lane port OCV: $lane $side $clock reaches the limit of $path_limit paths"
        }
        if {[llength $ends] == 0} {
          continue
        }
        with_output_to_variable text [list report_checks {*}$query -path_delay $delay_type -group_path_count $path_limit \
          -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits]
        puts $report $text
        set blocks [lrange [split [string map [list "\nStartpoint: " "\x01Startpoint: "] \n$text] \x01] 1 end]
        if {[llength $blocks] != [llength $ends]} {
          error "lane port OCV: $lane $side $clock: [llength $ends] paths found, [llength $blocks] reported"
        }
        foreach block $blocks {
          set path [parse_path $block]
          if {[dict get $path clock] ne $clock} {
            error "lane port OCV: $lane $side $clock: a path of clock [dict get $path clock]"
          }
          set from [lane_of [dict get $path start] $lanes]
          set to [lane_of [dict get $path end] $lanes]
          if {$side eq "in"} {
            if {$to ne $lane} {
              error "lane port OCV: path into $lane ends at [dict get $path end]"
            }
            if {$from eq ""} {
              set direction "top to lane"
            } elseif {$from eq $lane} {
              set direction "lane via top"
            } else {
              set direction "lane to lane"
            }
          } else {
            if {$from ne $lane} {
              error "lane port OCV: path out of $lane starts at [dict get $path start]"
            }
            if {$to ne ""} {
              continue
            }
            set direction "lane to top"
          }
          dict set path lane $lane
          dict set path direction $direction
          lappend paths $path
        }
      }
    }
  }
  close $report
  if {[llength $paths] == 0} {
    error "lane port OCV: no path crosses a lane boundary"
  }

  # where the clock paths part, and the lane's entry and the top register on each side
  set measured {}
  foreach path $paths {
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set common [common_index $launch $capture]
    if {$common < 0} {
      error "lane port OCV: the clock paths of [dict get $path start] and [dict get $path end] share no pin"
    }
    set lane [dict get $path lane]
    if {[dict get $path direction] eq "lane to top"} {
      set lane_side $launch
      set top_side $capture
    } else {
      set lane_side $capture
      set top_side $launch
    }
    set entry ""
    foreach point $lane_side {
      if {[string first "$lane/" [lindex $point 0]] == 0} {
        set entry $point
        break
      }
    }
    if {$entry eq ""} {
      error "lane port OCV: the clock path into $lane for [dict get $path end] never enters it"
    }
    dict set path common [lindex $launch $common]
    dict set path entry $entry
    dict set path top_clock [expr {[dict get $path direction] in {"top to lane" "lane to top"} ? [lindex $top_side end] : ""}]
    lappend measured $path
  }

  # The arrivals without derates give what the derates take. Early and late
  # arrivals differ even then, so each side is compared with its own analysis.
  set as_timed {}
  foreach path $measured {
    set clock [dict get $path clock]
    foreach name {common entry top_clock} {
      set point [dict get $path $name]
      if {$point ne ""} {
        set key [list $clock {*}[lrange $point 0 1]]
        dict set as_timed $key [clock_arrival {*}$key]
      }
    }
    foreach side {launch capture} {
      set key [list $clock {*}[lrange [lindex [dict get $path $side] end] 0 1]]
      dict set as_timed $key [clock_arrival {*}$key]
    }
  }
  unset_timing_derate
  set underated {}
  dict for {key times} $as_timed {
    dict set underated $key [clock_arrival {*}$key]
  }

  set launch_side [dict get {setup 1 hold 0} $check]
  set capture_side [expr {1 - $launch_side}]
  set tsv [open $out_dir/paths_$check.tsv w]
  puts $tsv [join {lane direction clock start end slack_ps common common_ps launch_unshared_ps capture_unshared_ps crpr_ps crpr_check_ps derate_cost_ps lane_entry lane_entry_ps top_register_ps} \t]
  set worst_mismatch 0.0
  foreach path $measured {
    set clock [dict get $path clock]
    set common [list $clock {*}[lrange [dict get $path common] 0 1]]
    set launch_end [list $clock {*}[lrange [lindex [dict get $path launch] end] 0 1]]
    set capture_end [list $clock {*}[lrange [lindex [dict get $path capture] end] 0 1]]
    foreach name {common launch_end capture_end} {
      set timed($name) [dict get $as_timed [set $name]]
      set plain($name) [dict get $underated [set $name]]
    }
    set launch_timed [expr {[lindex $timed(launch_end) $launch_side] - [lindex $timed(common) $launch_side]}]
    set launch_plain [expr {[lindex $plain(launch_end) $launch_side] - [lindex $plain(common) $launch_side]}]
    set capture_timed [expr {[lindex $timed(capture_end) $capture_side] - [lindex $timed(common) $capture_side]}]
    set capture_plain [expr {[lindex $plain(capture_end) $capture_side] - [lindex $plain(common) $capture_side]}]
    if {$check eq "setup"} {
      set cost [expr {($launch_timed - $launch_plain) + ($capture_plain - $capture_timed)}]
    } else {
      set cost [expr {($launch_plain - $launch_timed) + ($capture_timed - $capture_plain)}]
    }

    # the credit that the report gives must be the common point's spread
    set spread [expr {[lindex $timed(common) 1] - [lindex $timed(common) 0]}]
    set mismatch [expr {abs($spread - [dict get $path crpr])}]
    set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]

    set entry [list $clock {*}[lrange [dict get $path entry] 0 1]]
    set entry_latency [mean [dict get $underated $entry]]
    set top_latency ""
    if {[dict get $path top_clock] ne ""} {
      set top_latency [format %.3f [mean [dict get $underated [list $clock {*}[lrange [dict get $path top_clock] 0 1]]]]]
    }
    set common_latency [mean $plain(common)]
    puts $tsv [join [list [dict get $path lane] [dict get $path direction] $clock [dict get $path start] [dict get $path end] \
      [dict get $path slack] [lindex $common 1] [format %.3f $common_latency] [format %.3f $launch_plain] [format %.3f $capture_plain] \
      [dict get $path crpr] [format %.3f $mismatch] [format %.3f $cost] [lindex $entry 1] [format %.3f $entry_latency] $top_latency] \t]
  }
  close $tsv
  # report_checks rounds to 1 fs, the arrivals to 1e-6 ps
  if {$worst_mismatch > 0.01} {
    error "lane port OCV: the reported pessimism credit differs by up to $worst_mismatch ps from the common point's spread"
  }
  puts "lane port OCV: $check at $corner, [llength $measured] paths, credit matches the common point within $worst_mismatch ps"
}

# one row per lane, direction and clock from the paths of one check
proc summarize {check corner out} {
  global out_dir
  set file $out_dir/paths_$check.tsv
  need_file $file
  set in [open $file]
  gets $in header
  set columns [split $header \t]
  set rows {}
  set count 0
  while {[gets $in line] >= 0} {
    set record {}
    foreach name $columns value [split $line \t] {
      dict set record $name $value
    }
    foreach name {slack_ps derate_cost_ps lane_entry_ps common_ps} {
      if {![string is double -strict [dict get $record $name]]} {
        error "lane port OCV: $file: $name is not a number in: $line"
      }
    }
    dict lappend rows [list [dict get $record lane] [dict get $record direction] [dict get $record clock]] $record
    incr count
  }
  close $in
  if {$count == 0} {
    error "lane port OCV: $file holds no path"
  }

  puts $out ""
  puts $out "$check at [string toupper $corner], mode func: $count crossing endpoints, the worst path to each"
  puts $out [format "%-8s %-13s %-9s %6s %9s %9s %9s %9s %9s %9s %9s  %s" lane direction clock paths \
    "cost max" "cost mean" "slack min" "lane pin" "top reg" "unshared" "credit" "deepest common point (ps)"]
  foreach key [lsort [dict keys $rows]] {
    set records [dict get $rows $key]
    set costs [lmap record $records {dict get $record derate_cost_ps}]
    set slacks [lmap record $records {dict get $record slack_ps}]
    set entries [lmap record $records {dict get $record lane_entry_ps}]
    set tops {}
    foreach record $records {
      if {[dict get $record top_register_ps] ne ""} {
        lappend tops [dict get $record top_register_ps]
      }
    }
    set unshared [lmap record $records {expr {[dict get $record launch_unshared_ps] + [dict get $record capture_unshared_ps]}}]
    set credits [lmap record $records {dict get $record crpr_ps}]
    set deepest [lindex [lsort -real -decreasing -index 1 [lmap record $records {list [dict get $record common] [dict get $record common_ps]}]] 0]
    set top_mean [expr {[llength $tops] ? [format %.1f [mean $tops]] : "-"}]
    puts $out [format "%-8s %-13s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9s %9.1f %9.1f  %s (%.1f)" {*}$key [llength $records] \
      [tcl::mathfunc::max {*}$costs] [mean $costs] [tcl::mathfunc::min {*}$slacks] [mean $entries] $top_mean \
      [mean $unshared] [mean $credits] {*}$deepest]
  }
}

switch $part {
  check {
    measure_check
  }
  all {
    file mkdir $out_dir
    foreach file [list $top_build_dir/6_final.v $lane_build_dir/6_final.v] {
      need_file $file
    }
    foreach {check corner} $checks {
      need_file $top_build_dir/6_final_$corner.spef
      need_file $lane_build_dir/6_final_$corner.spef
    }
    foreach {check corner} $checks {
      file delete $out_dir/paths_$check.tsv $out_dir/paths_$check.rpt
      set log $out_dir/$check.log
      set started [clock seconds]
      if {[catch {
        exec env OCV_PART=check OCV_CHECK=$check OCV_CORNER=$corner OCV_DIR=$out_dir TOP_BUILD_DIR=$top_build_dir \
          LANE_BUILD_DIR=$lane_build_dir THREADS=$threads \
          [info nameofexecutable] -no_init -no_splash -threads $threads -exit -log $log $script >@ stdout 2>@ stderr
      } message]} {
        error "lane port OCV: $check session failed, see $log: $message"
      }
      set seconds($check) [expr {[clock seconds] - $started}]
    }

    set report $out_dir/lane_port_ocv.txt
    set out [open $report w]
    puts $out "lane port OCV of lorcha_rast with its lanes"
    puts $out "top: $top_build_dir/6_final.v, 6_final_{ss,ff}.spef"
    puts $out "lane: $lane_build_dir/6_final.v, 6_final_{ss,ff}.spef"
    foreach {check corner} $checks {
      summarize $check $corner $out
      puts $out "session $seconds($check) s"
    }
    puts $out ""
    puts $out "Times in ps. Cost is the slack that the 5% derates take on the clock paths after the common point."
    puts $out "Lane pin is the latency at the input of the lane's first clock buffer, top reg at the top register,"
    puts $out "unshared the sum of both sides after the common point, all without derates and midway between"
    puts $out "early and late. Credit is the pessimism removed at the common point."
    close $out
    set in [open $report]
    puts [read $in]
    close $in
  }
  default {
    error "lane port OCV: unknown part $part"
  }
}
