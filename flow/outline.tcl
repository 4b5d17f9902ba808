proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# standard-cell and macro area of the netlist as synthesized (no taps yet)
proc netlist_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc compare_ports {a b} {
  set base_a [regsub {\[\d+\]$} $a ""]
  set base_b [regsub {\[\d+\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[bus_index $a] - [bus_index $b]}]
}

# ports in the order of the patterns, bus bits ascending
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -command compare_ports $matched]
  }
  return $names
}

# pins spread evenly along one die edge between two coordinates, on tracks
proc place_pin_row {names layer edge from to {pitch 0} {offset 0}} {
  global placed_pins
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    if {$pitch > 0} {
      set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    }
    switch $edge {
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_pins $name
    incr index
  }
}

proc check_pins_placed {} {
  global placed_pins
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $placed_pins $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: $missing"
  }
}

# rows that cross a box are cut at its sides
proc cut_rows_at {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set lx [database_units $x1]
  set ly [database_units $y1]
  set ux [database_units $x2]
  set uy [database_units $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_x [lindex $origin 0]
    set row_y [lindex $origin 1]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($lx - $row_x) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $spacing
    }
    set start [expr {$row_x + int(ceil(double($ux - $row_x) / $width)) * $width}]
    set right [expr {$sites - ($start - $row_x) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right $spacing
    }
  }
}

# signal layers closed over a box
proc block_routing {x1 y1 x2 y2 layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]
  }
}

proc report_outline {file} {
  global synthesized_cell_area synthesized_macro_area
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_w [microns [$die dx]]
  set die_h [microns [$die dy]]
  set core_w [microns [$core dx]]
  set core_h [microns [$core dy]]
  set out [open $file w]
  puts $out [format "die   %8.3f x %8.3f um  %11.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
  puts $out [format "core  %8.3f x %8.3f um  %11.1f um2" $core_w $core_h [expr {$core_w * $core_h}]]
  puts $out [format "synthesized cell area   %11.1f um2" $synthesized_cell_area]
  puts $out [format "macro area              %11.1f um2" $synthesized_macro_area]
  puts $out [format "utilization             %11.1f %%" \
    [expr {100.0 * ($synthesized_cell_area + $synthesized_macro_area) / ($core_w * $core_h)}]]
  close $out
}

# M7 tracks that keep clear of the top's M7 straps (pdngen offsets count to a strap's centre)
proc free_strap_tracks {from to} {
  global core_lx m7_width m7_spacing m7_pitch m7_offset m7_clearance
  set tracks {}
  set pitch 0.064
  set offset 0.016
  set second [expr {$m7_width + $m7_spacing}]
  set reach [expr {$m7_width / 2 + $m7_clearance}]
  for {set x [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$x <= $to} {set x [expr {$x + $pitch}]} {
    set phase [expr {fmod($x - $core_lx - $m7_offset, $m7_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m7_pitch}]
    }
    set clear 1
    foreach centre [list 0.0 $second $m7_pitch [expr {$second - $m7_pitch}]] {
      if {abs($phase - $centre) < $reach} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks [format %.3f $x]
    }
  }
  return $tracks
}

# first place at or east of x whose span of the given width touches no occupied interval
proc free_position {x width occupied} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $occupied {
      lassign $interval low high
      if {$x + $width > $low && $x < $high} {
        set x [expr {$high + 0.5}]
        set moved 1
      }
    }
  }
  return $x
}

# hierarchy of the register that drives a port, through buffers and inverters
proc driving_unit {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      set name [$driver getName]
      return [string range $name 0 [expr {[string last . $name] - 1}]]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "no register drives $port"
}
