set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set_thread_count $threads
suppress_message PPL 70

set repository [file normalize [file dirname [info script]]/..]
set reports_dir $build_dir/reports
file mkdir $reports_dir
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $repository/constraints/$level.sdc
}
if {[info exists ::env(LANE_BUILD_DIR)]} {
  set lane_build_dir $::env(LANE_BUILD_DIR)
} else {
  set lane_build_dir [file dirname $build_dir]/rast_lane
}

# kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# speed grade
# A speed grade other than the released 1.4 GHz design is named by GRADE, and
# its constraints take that grade's period (constraints/grade.tcl). A grade is
# built on the updated kit from synthesis on: FLOW_HOME is the derived kit,
# whose platform gives the router's RC and the extraction rules, and no stage
# may use a cell that the kit bans.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} {
  set banned_list $::env(FLOW_HOME)/banned_cells.txt
  if {![file readable $banned_list]} {
    error "settings.tcl: grade $grade is built on the updated kit, and $banned_list is missing"
  }
  set source [open $banned_list]
  set banned_cells [lsearch -all -inline -not [split [string trim [read $source]] \n] {}]
  close $source
  if {[llength $banned_cells] == 0} {
    error "settings.tcl: $banned_list lists no cell"
  }
  lappend dont_use_cells {*}$banned_cells
}

# corners by Liberty tag; the SRAMs have a typical view only, read at every corner
set corner_tags {ss SS tt TT ff FF}
set cell_libraries {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz}
set threshold_flavours {LVT SLVT}

# macros by level
set level_macros(rast_lane) {fakeram_256x64 fakeram7_128x64}
set level_macros(lorcha_rast) {fakeram_256x128 rast_lane}

# floorplan targets
set target_utilization 0.62
# Core outline of each level (um) at the target utilization from the frozen
# RTL's synthesis. It stays fixed, so that a later netlist keeps the outline.
set frozen_core(rast_lane) {143.154 177.930}
set frozen_core(lorcha_rast) {669.330 276.210}
set lane_aspect [expr {174.0 / 140.0}]
set top_aspect [expr {650.0 / 268.0}]
set core_margin 1.08
set macro_halo 2.16
set lane_channel 10.0
set lane_channel_limit 12.0
set keepout_size 20.0
set keepout_lane 1

# routing layers
set lane_signal_layers M2-M6
set lane_clock_layers M4-M6
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set lane_pin_layer M5
set lane_power_pin_layer M6
set top_west_pin_layer M4
set top_south_pin_layer M5
set top_north_pin_layer M7
set signal_layers_all {M1 M2 M3 M4 M5 M6 M7}

# top grid above the lanes
# Sign-off feeds each lane's current into its M6 pin straps, which are only
# 0.288 um wide, so M7 crosses them every 2.7 um for each net: at a 10.8 um
# pitch the walk along the pin to the nearest via cost 15 mV. VDD and VSS
# alternate 2.5 um apart on M8 and M9, so a strap of each net runs under the
# centre of each of its bumps and every pad covers two or three.
set m7_width 0.544
set m7_spacing 0.806
set m7_pitch 2.7
set m7_offset 2.0
set m7_clearance 0.3
set upper_width 1.4
set upper_spacing 1.1
set upper_pitch 5.0
set bump_pitch 50.0

# placement
set slvt_share_target 0.23
set density_margin 0.08
set density_floor 0.55
set repair_max_transition 150

proc corner_libraries {corner} {
  global platform corner_tags cell_libraries threshold_flavours level_macros level lane_build_dir
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $threshold_flavours {
    foreach pattern $cell_libraries {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$tag] $pattern]
    }
  }
  foreach macro $level_macros($level) {
    if {$macro eq "rast_lane"} {
      lappend files $lane_build_dir/rast_lane_$corner.lib
    } else {
      lappend files $platform/lib/NLDM/$macro.lib
    }
  }
  return $files
}

proc read_views {corner} {
  global tech_lef cell_lefs platform level_macros level lane_build_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $level_macros($level) {
    if {$macro eq "rast_lane"} {
      read_lef $lane_build_dir/rast_lane.lef
    } else {
      read_lef $platform/lef/$macro.lef
    }
  }
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

proc set_layers_and_rc {} {
  global platform level lane_signal_layers lane_clock_layers top_signal_layers top_clock_layers
  source $platform/setRC.tcl
  # The platform's clock wire value assumes thin layers; the tree runs on M5 and above.
  set_wire_rc -clock -layer M5
  if {$level eq "rast_lane"} {
    set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers
  } else {
    set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
  }
}

# clock tree, routing and final stages

# The tree is built for the slow corner, where clock-pin slews are largest, a
# little under the 60 ps limit that holds at typical.
set clock_max_slew 50
set clock_max_skew 25
set clock_slew_repair 55
# The top's clk gets a trunk of placed buffers to the lanes' clock pins,
# with its taps 7 um below them. ring_clk, whose port is at the west end,
# keeps the builder's tree.
set trunk_clocks(rast_lane) {}
set trunk_clocks(lorcha_rast) {clk}
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_tap_y 90.0
set timing_corners {ss tt ff}
set timed_scenes $timing_corners
# Hold margin by level, the same in both modes, since both time the scan
# inputs. From the tree's estimate to the routed extraction, inputs within
# 35 ps of the limit lost at most 12.0 ps at the top and 12.8 ps in the lane.
# Flat timing and sign-off read up to 1.9 ps less than the flow on top of
# that (hold-padding record).
set hold_margin_of(rast_lane) 15
set hold_margin_of(lorcha_rast) 14
set hold_margin $hold_margin_of($level)
# Setup kept in hand at SS for the late kit update, by level, from the trial of
# each (timing plan). Repair aims 5 ps above it.
set setup_reserve(rast_lane) 65
set setup_reserve(lorcha_rast) 30
set setup_aim [expr {$setup_reserve($level) + 5}]
# A grade's top takes repair options of the router's own from the file that
# REPAIR_HOOK names, after each stage reads its database.
proc grade_repair_options {} {
  global grade level
  if {$grade eq "" || $level ne "lorcha_rast"} {
    return
  }
  if {![info exists ::env(REPAIR_HOOK)] || ![file readable $::env(REPAIR_HOOK)]} {
    error "settings.tcl: grade $grade's top needs REPAIR_HOOK"
  }
  uplevel #0 [list source $::env(REPAIR_HOOK)]
}

# A grade starts on the updated kit, so no reserve is kept for it. Repair aims
# 10 ps above zero at both levels, for the flow's extraction against sign-off's
# and, at the top, flat timing against the top alone (timing plan).
if {$grade ne ""} {
  set setup_reserve(rast_lane) 0
  set setup_reserve(lorcha_rast) 0
  set setup_aim 10
}
set sram_clock_pin clk
set sram_clock_reach 20
set sram_clock_driver BUFx12f_ASAP7_75t_L
# The top's SRAMs are clocked ahead of the registers that write them, by
# arrival at SS (the lane keeps its SRAMs on their nearest leaf).
set sram_clock_by_arrival(rast_lane) 0
set sram_clock_by_arrival(lorcha_rast) 1
# The buffer and its wire took 32 ps and 0.55 ps/um at SS on the trunk's
# placement, measured on the SRAMs' clock pins after the tree.
set sram_clock_lead 60
set sram_clock_buffer_delay 32
set sram_clock_wire_delay 0.55
set sram_clock_search 50
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set global_route_adjustment 0.25
set route_time_limit 1500
set route_start_slack -15
# Design-rule margins, in percent of each slew and capacitance limit (timing
# plan). After the tree and on the global routes the repair works on wires
# estimated from placement. On the release 1.1 layouts of the top, nets that
# the tree stage estimated over 150 ps of slew read up to 1.347 times that
# once routed and extracted, and the updated kit's extraction read up to 1.103
# times the installed kit's on nets over 150 ps, so such a net must stand at
# 1 / (1.347 x 1.103) = 67% of its limit on the estimate.
set design_rule_margin 33
# A grade is estimated and extracted on the updated kit alone, so only the
# routed-to-estimated ratio counts: 1 / 1.347 = 74% of each limit.
if {$grade ne ""} {
  set design_rule_margin 26
}
# The clock arrival (ps at SS) from which the top's repairs time its
# core-clock outputs, as flat timing counts their budgets (flat_outputs.tcl):
# flat timing's reference arrival for clk, input_reference_clk, was 429.4 ps
# on the installed kit and 441.9 ps on the updated one in release 1.1. On
# trials of release 1.2's flow, whose clock tree is release 1.1's, it was
# 429.2 and 442.0 ps before the outputs were timed this way, and 427.0 and
# 439.0 ps after, from registers in other lanes. Flat timing's common-path
# credit on the worst output (9.7 ps or more) covers the 2 to 3 ps between.
# The kit update's ECO takes the updated kit's figure.
set flat_output_reference 429
set eco_flat_output_reference 442
# A grade measures its reference on its own layout instead, at each stage that
# times the outputs so (measure_flat_output_reference, flat_outputs.tcl).
# The kit update's ECO repairs on the updated kit's extraction of the routed
# database. Its margin covers the flow's extraction against sign-off's (0.3%
# lower on the worst net of release 1.1) and the wires of the nets that the
# repair makes, which are estimated until they are routed.
set eco_design_rule_margin 10

proc read_corner_views {corners} {
  global tech_lef cell_lefs platform level_macros level lane_build_dir
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $level_macros($level) {
    if {$macro eq "rast_lane"} {
      read_lef $lane_build_dir/rast_lane.lef
    } else {
      read_lef $platform/lef/$macro.lef
    }
  }
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Scan shift is timed beside the functional mode from the tree on, so that
# repair also sees the paths that only shift times, such as the reset pins
# through the synchronizers' test bypass. The functional mode must be named
# before its constraints are read, since a new mode replaces an unnamed one.
proc time_shift_mode {} {
  global sdc_file timing_corners timed_scenes
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $sdc_file
  unset ::SIGNOFF_MODE
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    lappend timed_scenes shift_$corner
  }
  set_scene [lindex $timing_corners 0]
}

proc report_stage_figures {file} {
  global timed_scenes
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master] || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  lassign [threshold_counts] cells slvt
  set out [open $file w]
  foreach corner $timed_scenes {
    puts $out [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
    puts $out [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $out [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
    puts $out [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -scene $corner]]
  }
  puts $out "cells $cells"
  puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
  close $out
}

# every input pin of the clock networks: the registers' and gates' clock pins
# and every net of the trees above them
proc clock_input_pins {} {
  set nets {}
  foreach pin [get_pins -hierarchical -quiet -filter "is_clock == 1" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets $net 1
    }
  }
  set pins {}
  foreach net [dict keys $nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# latency of the rising-edge registers and slew at every pin of the clock networks, by corner
proc report_clock_figures {file} {
  global timing_corners
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [::clock_arrival::sinks $name]
    foreach corner $timing_corners {
      if {![dict exists $latencies $corner]} {
        continue
      }
      set times {}
      dict for {pin time} [dict get $latencies $corner] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          lappend times $time
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%s_%s_latency_ps min %.1f mean %.1f max %.1f spread %.1f registers %d" \
        $name $corner $low $mean $high [expr {$high - $low}] [llength $times]]
    }
  }
  set pins [clock_input_pins]
  foreach corner $timing_corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      with_output_to_variable text [list report_slews -scenes $corner -digits 1 $pin]
      foreach value [regexp -all -inline {\d+\.\d} $text] {
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $out [format "clock_pin_slew_%s_ps %.1f %s" $corner $worst $worst_pin]
  }
  puts $out "clock_pins [llength $pins]"
  close $out
  report_clock_skew -digits 1 >> $file
}
