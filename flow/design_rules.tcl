# Design-rule headroom: how near the signal nets stand to their slew,
# capacitance and fanout limits (Liberty's, and the SDC's where it sets one), by the
# timer's view of the parasitics loaded. For each scene and kind of limit it
# gives the worst nets, with their driver, length and layers, and how many
# nets are over the limit or within 5% and 10% of it. A net counts by its
# worst pin. Sign-off fails a pin over a limit.

# the wire of a net by layer (um), or its pins' bounding box where it has no wire
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      lappend xs [$bbox xCenter]
      lappend ys [$bbox yCenter]
    }
    if {[llength $xs] == 0} {
      return [list 0.0 "no wire"]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [expr {$hpwl / 1000.0}] "unrouted (pin box)"]
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set box [$shape getBox]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set text {}
  set total 0
  foreach {layer length} [lsort -stride 2 -index 0 $lengths] {
    lappend text [format "%s %.1f" $layer [expr {$length / 1000.0}]]
    incr total $length
  }
  return [list [expr {$total / 1000.0}] [join $text ", "]]
}

proc net_driver_text {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return "none"
}

# the timer's pin or port of a full name, matched literally
proc find_sta_pin {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "headroom: [llength $found] pins or ports named $name"
  }
  return [lindex $found 0]
}

proc on_clock_net {sta_pin} {
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set db_net [$iterm getNet]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
}

# {pin limit value slack} of every pin that has the limit, from the timer's
# own check report; a line that does not parse stops the report. Pins of the
# clock networks are left out: the tree stage holds them to its own, tighter
# limit, repair_design does not buffer them, and sign-off's clock checks judge
# their slew.
proc limit_rows {kind scene file} {
  set ::clock_pins_left_out 0
  report_check_types -$kind -max_count 100000000 -scene $scene -digits 4 > $file
  set rows {}
  set source [open $file]
  set in_table 0
  foreach line [split [read $source] \n] {
    if {[string match "---*" $line]} {
      set in_table 1
      continue
    }
    if {!$in_table} {
      continue
    }
    if {[string trim $line] eq ""} {
      set in_table 0
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value slack]} {
      close $source
      error "headroom: unparsed line in the $kind report at $scene: $line"
    }
    if {[catch {
      set sta_pin [find_sta_pin $pin]
      if {[get_property $sta_pin is_port]} {
        set clock_pin 0
      } else {
        set clock_pin [expr {[get_property $sta_pin is_clock] || [on_clock_net $sta_pin]}]
      }
    } message]} {
      close $source
      error "headroom: $pin in the $kind report at $scene: $message"
    }
    if {$clock_pin} {
      incr ::clock_pins_left_out
      continue
    }
    lappend rows [list $pin $limit $value $slack]
  }
  close $source
  return $rows
}

proc report_design_rule_headroom {file label scenes {worst_count 10} {all_file ""}} {
  set block [ord::get_db_block]
  set out [open $file w]
  if {$all_file ne ""} {
    set all [open $all_file w]
  }
  puts $out "# design-rule headroom: $label"
  foreach scene $scenes {
    foreach kind {max_slew max_capacitance max_fanout} {
      set rows [limit_rows $kind $scene $file.part]
      # the worst pin of each net
      set nets {}
      foreach row $rows {
        lassign $row pin limit value slack
        if {[catch {
          set sta_pin [find_sta_pin $pin]
          set db_net "NULL"
          if {[get_property $sta_pin is_port]} {
            set db_net [$block findNet $pin]
          } else {
            set db_net [[sta::sta_to_db_pin $sta_pin] getNet]
          }
          if {$db_net eq "NULL"} {
            # a pin on no net, such as an unused output, counts on its own
            set net_name "$pin (no net)"
          } else {
            set net_name [$db_net getName]
          }
        } message]} {
          error "headroom: $pin at $scene: $message"
        }
        set share [expr {$limit > 0 ? $slack / $limit : 0.0}]
        if {![dict exists $nets $net_name] || $share < [lindex [dict get $nets $net_name] 0]} {
          dict set nets $net_name [list $share $pin $limit $value $slack]
        }
      }
      if {$all_file ne ""} {
        dict for {name entry} $nets {
          puts $all "$scene $kind $name [lrange $entry 2 3]"
        }
      }
      set over 0
      set within5 0
      set within10 0
      dict for {name entry} $nets {
        set share [lindex $entry 0]
        if {$share < 0} {
          incr over
        } elseif {$share < 0.05} {
          incr within5
        } elseif {$share < 0.10} {
          incr within10
        }
      }
      puts $out "$scene $kind: nets_with_limit [dict size $nets] over $over within_5pct $within5 within_5_to_10pct $within10 clock_pins_left_out $::clock_pins_left_out"
      if {[dict size $nets] == 0} {
        puts $out "  no $kind limit on any pin"
        continue
      }
      set sorted [lsort -real -index {1 0} -stride 2 $nets]
      set shown 0
      foreach {name entry} $sorted {
        if {$shown == $worst_count} {
          break
        }
        incr shown
        lassign $entry share pin limit value slack
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
          set length_text "not found in the database"
          set driver "?"
        } else {
          lassign [net_layers $db_net] length layers
          set length_text [format "%.1f um (%s)" $length $layers]
          set driver [net_driver_text $db_net]
        }
        puts $out [format "  %-40s pin %s value %s limit %s slack %s (%.1f%% of the limit); driver %s; wire %s" \
          $name $pin $value $limit $slack [expr {100.0 * $share}] $driver $length_text]
      }
    }
  }
  close $out
  if {$all_file ne ""} {
    close $all
  }
  file delete $file.part
}

# nets whose worst pin stands within margin_pct of a slew, capacitance or
# fanout limit (or over it) at any of the scenes
proc nets_within_margin {margin_pct scenes file} {
  set nets {}
  foreach scene $scenes {
    foreach kind {max_slew max_capacitance max_fanout} {
      foreach row [limit_rows $kind $scene $file] {
        lassign $row pin limit value slack
        if {$limit > 0 && $slack < $margin_pct / 100.0 * $limit} {
          dict set nets $pin 1
        }
      }
    }
  }
  file delete $file
  return [dict size $nets]
}

# the master of every instance, by name
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Design-rule repair by buffering and sizing, with slew_margin_pct and
# cap_margin_pct of each limit kept in hand. It runs only where some net
# stands within the margin, and writes what it added and resized to file.
proc repair_design_rules {file slew_margin_pct cap_margin_pct scenes} {
  set margin [expr {max($slew_margin_pct, $cap_margin_pct)}]
  set short [nets_within_margin $margin $scenes $file.part]
  set out [open $file w]
  puts $out "slew_margin_pct $slew_margin_pct"
  puts $out "cap_margin_pct $cap_margin_pct"
  puts $out "pins_within_margin_before $short"
  if {$short == 0} {
    puts $out "buffers_added 0"
    puts $out "cells_resized 0"
    close $out
    return [list 0 0]
  }
  set before [instance_masters]
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
  set added 0
  set resized 0
  set new_cells {}
  dict for {name master} [instance_masters] {
    if {![dict exists $before $name]} {
      incr added
      dict incr new_cells $master
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  puts $out "buffers_added $added"
  dict for {master count} $new_cells {
    puts $out "  $master $count"
  }
  puts $out "cells_resized $resized"
  puts $out "pins_within_margin_after [nets_within_margin $margin $scenes $file.part]"
  close $out
  return [list $added $resized]
}
