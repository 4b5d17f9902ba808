proc sink_x {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [microns [[$iterm getBBox] xCenter]]
  }
  return [microns [[[$iterm getInst] getBBox] xCenter]]
}

proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Placed buffers from the port along the strip under the lanes, with a tap at
# each lane's clock pin. Each tap drives its lane's pin and the top's sinks
# nearest to it, so the lane and the top's registers around it share the
# clock path down to the tap. The tree builder keeps these buffers, builds the
# tree below each tap, and balances its registers against the lane's
# insertion from the lane's timing model.
proc build_clock_trunk {clock} {
  global trunk_buffer trunk_tap_y
  set block [ord::get_db_block]
  set net [$block findNet $clock]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [microns [$port_box xCenter]]

  # taps at the lanes' pins, sinks to the nearest tap by x
  set tap_x {}
  foreach iterm [net_sinks $net] {
    if {[[[$iterm getInst] getMaster] getName] eq "rast_lane"} {
      lappend tap_x [sink_x $iterm]
    }
  }
  set tap_x [lsort -real $tap_x]
  if {[llength $tap_x] != 4} {
    error "$clock reaches [llength $tap_x] lane clock pins, the trunk is laid out for four"
  }
  set groups [lrepeat 4 {}]
  foreach iterm [net_sinks $net] {
    set x [sink_x $iterm]
    set nearest 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} {
        set nearest $index
      }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list [sta::db_to_sta_pin $iterm]]]
  }
  set taps {}
  foreach x $tap_x sinks $groups {
    set name clock_tap_${clock}_[llength $taps]
    lappend taps [insert_buffer -buffer_cell $trunk_buffer -load_pins $sinks \
      -location [list $x $trunk_tap_y] -buffer_name $name -net_name $name]
    puts [format "%s: %d sinks at x %.1f um" $name [llength $sinks] $x]
  }

  # the taps in pairs west and east of the port, both pairs met at the port
  set branches {}
  foreach side {west east} pair [list [lrange $taps 0 1] [lrange $taps 2 3]] {
    set x [expr {([microns [[[lindex $pair 0] getBBox] xCenter]] + [microns [[[lindex $pair 1] getBBox] xCenter]]) / 2}]
    set name clock_trunk_${clock}_$side
    lappend branches [insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap tap $pair {input_pin $tap}] \
      -location [list $x $trunk_tap_y] -buffer_name $name -net_name $name]
  }
  set centre [insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap branch $branches {input_pin $branch}] \
    -location [list $port_x $trunk_tap_y] -buffer_name clock_trunk_${clock}_centre -net_name clock_trunk_${clock}_centre]
  insert_buffer -buffer_cell $trunk_buffer -load_pins [input_pin $centre] \
    -location [list $port_x [microns [$port_box yMax]]] -buffer_name clock_trunk_${clock}_root -net_name clock_trunk_${clock}_root
}
