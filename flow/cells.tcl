proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc threshold_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc instance_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT cells with the most setup slack return to LVT until the share is met
proc limit_threshold_share {target} {
  lassign [threshold_counts] cells slvt
  set excess [expr {$slvt - int(floor($target * $cells))}]
  puts [format "SLVT before limit: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$excess <= 0} {
    return
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      lappend candidates [list $inst [instance_slack $inst] "[string range $name 0 end-2]L"]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $candidate inst slack lvt_name
    set lvt [get_lib_cells -quiet */$lvt_name]
    if {[llength $lvt] == 0} {
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex $lvt 0]
    incr swapped
  }
  lassign [threshold_counts] cells slvt
  puts [format "SLVT after limit: %d of %d (%.1f%%), %d swapped" $slvt $cells [expr {100.0 * $slvt / $cells}] $swapped]
}

proc report_placement_summary {file chains} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  lassign [threshold_counts] cells slvt
  set out [open $file w]
  puts $out [format "wns_ps %.1f" [worst_slack -max]]
  puts $out [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $out "cells $cells"
  puts $out "scan_flops $flops"
  puts $out "slvt_cells $slvt"
  puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $out "scan_chains $chains"
  puts $out [format "placed_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $out
}

# Output pins above the lanes have no rows nearby: their port buffers go to the
# top of the strip, straight below the pin, and drive the wire over the lane on M7.
proc place_buffers_below_lanes {} {
  global row_height site_width top_north_pin_layer
  set block [ord::get_db_block]
  set strip_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_lane"} {
      set bottom [microns [[$inst getBBox] yMin]]
      if {$strip_top eq "" || $bottom < $strip_top} {
        set strip_top $bottom
      }
    }
  }
  if {$strip_top eq ""} {
    return {}
  }
  set die_top [[$block getDieArea] yMax]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top} {
      continue
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set x [expr {round([microns [$box xMin]] / $site_width) * $site_width}]
    set y [expr {$strip_top - 3 * $row_height}]
    [$driver getInst] setLocation [database_units $x] [database_units $y]
    [$driver getInst] setPlacementStatus FIRM
    lappend moved [$driver getInst]
    # repair keeps off these: a buffer over a lane has no row to stand in
    set net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    set_net_routing -layers $top_north_pin_layer $net
    set_dont_touch $net
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [[$driver getInst] getName]]]
  }
  return $moved
}

# One gate drives the test enable of every clock gate of a level, and repair
# leaves that net unbuffered. Each group of nearby clock gates gets a buffer.
proc buffer_clock_gate_enables {group_size buffer_cell} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict lappend groups [$net getName] $inst
    }
  }
  set index 0
  dict for {name gates} $groups {
    if {[llength $gates] <= $group_size} {
      continue
    }
    set placed {}
    foreach gate $gates {
      set box [$gate getBBox]
      lappend placed [list [expr {[$box xCenter] + [$box yCenter]}] $gate]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $placed] {
      lappend ordered [lindex $entry 1]
    }
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      set pins {}
      set x 0
      set y 0
      set members [lrange $ordered $first [expr {$first + $group_size - 1}]]
      foreach gate $members {
        set pattern [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] [$gate getName]]
        lappend pins [get_pins $pattern/SE]
        set box [$gate getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
      }
      set count [llength $members]
      incr index
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name test_enable_buffer_$index -net_name test_enable_$index
    }
    puts "test enable $name: [llength $gates] clock gates in groups of at most $group_size"
  }
}
