# Design-rule headroom of one database at SS, in both modes: the worst nets
# against their slew, capacitance and fanout limits, and how many stand within
# 5% and 10% of them (flow/design_rules.tcl). HEADROOM_PARASITICS names the SS
# parasitics file, or "placement" for the estimate from placement, or
# "global_route" for a global route made anew in the session.
source [file dirname [info script]]/../flow/settings.tcl
source $repository/flow/design_rules.tcl

# a name of the parasitics file, through its name map and without escapes
proc spef_name {token} {
  global spef_names
  if {[regexp {^\*[0-9]+$} $token]} {
    if {![dict exists $spef_names $token]} {
      error "headroom: $token is not in the parasitics name map"
    }
    set token [dict get $spef_names $token]
  }
  regsub -all {\\(.)} $token {\1} name
  return $name
}

foreach name {HEADROOM_DB HEADROOM_PARASITICS HEADROOM_OUT} {
  if {![info exists ::env($name)]} {
    error "headroom: $name is not set"
  }
}
file delete -force $::env(HEADROOM_OUT)
set timing_corners {ss}
set timed_scenes {ss}
read_corner_views $timing_corners
read_db $::env(HEADROOM_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_shift_mode
set_layers_and_rc
if {$::env(HEADROOM_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(HEADROOM_PARASITICS) eq "global_route"} {
  # routed globally anew, with the flow's layers and adjustment
  if {$level eq "rast_lane"} {
    set signal_layers $lane_signal_layers
  } else {
    set signal_layers $top_signal_layers
  }
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
  global_route -congestion_report_file $reports_dir/headroom_congestion.rpt
  estimate_parasitics -global_routing
} else {
  set spef_file $::env(HEADROOM_PARASITICS)
  if {![file exists $spef_file]} {
    error "headroom: no parasitics file $spef_file"
  }

  # the parasitics file must describe this database
  set block [ord::get_db_block]
  set spef_names {}
  set spef_design ""
  set spef_nets {}
  set section header
  set source [open $spef_file]
  while {[gets $source line] >= 0} {
    if {$section eq "values" && [string is digit -strict [string index $line 0]]} {
      continue
    }
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s*(.*)$} $line -> word rest]} {
      error "headroom: unparsed line in $spef_file: $line"
    }
    if {[regexp {^\*[0-9]+$} $word]} {
      if {$section ne "name_map"} {
        error "headroom: unparsed line in $spef_file: $line"
      }
      set name [spef_name $rest]
      if {[$block findNet $name] eq "NULL" && [$block findInst $name] eq "NULL" && [$block findBTerm $name] eq "NULL"} {
        error "headroom: $spef_file names $name, which is no net, instance or port of [$block getName]"
      }
      dict set spef_names $word $rest
      continue
    }
    switch -- $word {
      *DESIGN {
        set spef_design [string trim $rest \"]
        if {$spef_design ne [$block getName]} {
          error "headroom: $spef_file is of design $spef_design, not [$block getName]"
        }
      }
      *SPEF - *DATE - *VENDOR - *PROGRAM - *VERSION - *DESIGN_FLOW - *DIVIDER - *DELIMITER - *BUS_DELIMITER -
      *T_UNIT - *C_UNIT - *R_UNIT - *L_UNIT {
        if {$section ne "header"} {
          error "headroom: unparsed line in $spef_file: $line"
        }
      }
      *NAME_MAP - *PORTS {
        set section [string tolower [string range $word 1 end]]
      }
      *D_NET {
        if {$section eq "net"} {
          error "headroom: $spef_file has no *END to net [$net getName]"
        }
        set net [$block findNet [spef_name [lindex [split $rest] 0]]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          error "headroom: $spef_file has parasitics of net [spef_name [lindex [split $rest] 0]], which is no signal net of [$block getName]"
        }
        if {[dict exists $spef_nets [$net getName]]} {
          error "headroom: $spef_file has net [$net getName] twice"
        }
        dict set spef_nets [$net getName] 1
        set net_pins 0
        set section net
      }
      *CONN - *CAP - *RES - *INDUC {
        if {$section ni {net values}} {
          error "headroom: unparsed line in $spef_file: $line"
        }
        if {$word ne "*CONN"} {
          set section values
        }
      }
      *I - *P {
        if {$section ne "net"} {
          error "headroom: unparsed line in $spef_file: $line"
        }
        set pin [lindex [split $rest] 0]
        if {$word eq "*P"} {
          set pin [spef_name $pin]
          set term [$block findBTerm $pin]
        } elseif {[regexp {^(.+):([^:]+)$} $pin -> instance_token term_name]} {
          set instance_name [spef_name $instance_token]
          set instance [$block findInst $instance_name]
          if {$instance eq "NULL"} {
            error "headroom: $spef_file names instance $instance_name, which [$block getName] lacks"
          }
          set pin $instance_name/[spef_name $term_name]
          set term [$instance findITerm [spef_name $term_name]]
        } else {
          error "headroom: unparsed line in $spef_file: $line"
        }
        if {$term eq "NULL" || [$term getNet] ne $net} {
          error "headroom: $spef_file connects $pin to net [$net getName], the database does not"
        }
        incr net_pins
      }
      *N {
      }
      *END {
        if {$section ni {net values}} {
          error "headroom: unparsed line in $spef_file: $line"
        }
        if {$net_pins != [$net getITermCount] + [$net getBTermCount]} {
          error "headroom: $spef_file connects $net_pins pins to net [$net getName], the database [expr {[$net getITermCount] + [$net getBTermCount]}]"
        }
        set section nets
      }
      default {
        if {$section ne "ports" || ![regexp {^[IOB]$} [lindex [split $rest] 0]]} {
          error "headroom: unparsed line in $spef_file: $line"
        }
        if {[$block findBTerm [spef_name $word]] eq "NULL"} {
          error "headroom: $spef_file names port [spef_name $word], which [$block getName] lacks"
        }
      }
    }
  }
  close $source
  if {$spef_design eq ""} {
    error "headroom: $spef_file has no design name"
  }
  if {$section ne "nets"} {
    error "headroom: $spef_file has no net or ends inside one"
  }
  set wired_nets 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr wired_nets
    if {![dict exists $spef_nets [$net getName]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "headroom: $spef_file lacks [llength $missing] of the $wired_nets connected nets, such as [join [lrange $missing 0 4] ", "]"
  }

  # read for every scene, the shift mode's too
  read_spef $spef_file

  # the timing tool must then find parasitics on every connected net
  foreach scene $timed_scenes {
    set_scene $scene
    report_parasitic_annotation -report_unannotated > $reports_dir/headroom_annotation_$scene.txt
    set unannotated ""
    set partial ""
    set listed 0
    set source [open $reports_dir/headroom_annotation_$scene.txt]
    foreach line [split [read $source] \n] {
      if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> unannotated]} {
        continue
      }
      if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
        if {$partial != 0} {
          close $source
          error "headroom: $partial drivers with parasitics in part at $scene"
        }
        continue
      }
      if {$line eq ""} {
        continue
      }
      if {$unannotated eq "" || $partial ne "" || ![regexp {^ (\S+)$} $line -> pin]} {
        close $source
        error "headroom: unparsed line in the parasitics annotation report at $scene: $line"
      }
      set sta_pin [find_sta_pin $pin]
      if {[get_property $sta_pin is_port]} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
      }
      if {$net ne "NULL" && ([$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] >= 2)} {
        close $source
        error "headroom: no parasitics on net [$net getName] at $scene"
      }
      incr listed
    }
    close $source
    if {$unannotated eq "" || $partial eq "" || $listed != $unannotated} {
      error "headroom: parasitics annotation report at $scene incomplete: $listed of '$unannotated' unannotated drivers listed, '$partial' in part"
    }
  }
  set_scene [lindex $timing_corners 0]
  set parasitics_match "parasitics_match nets $wired_nets annotated [expr {$wired_nets - [llength $missing]}]"
  puts "headroom: $parasitics_match"
}
set all_file ""
if {[info exists ::env(HEADROOM_ALL)]} {
  set all_file $::env(HEADROOM_ALL)
}
puts [format "headroom: setup at ss %.1f ps, hold at ss %.1f ps" [worst_slack -max -scene ss] [worst_slack -min -scene ss]]
report_design_rule_headroom $::env(HEADROOM_OUT) "$level, [file tail $::env(HEADROOM_DB)], parasitics [file tail $::env(HEADROOM_PARASITICS)], kit [file tail [file dirname [file dirname $platform]]]" \
  {ss shift_ss} 10 $all_file
if {[info exists parasitics_match]} {
  set out [open $::env(HEADROOM_OUT) a]
  puts $out $parasitics_match
  close $out
}
