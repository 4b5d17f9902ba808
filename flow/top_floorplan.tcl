# outline from the synthesized area, lanes and queue SRAMs included, at the target utilization
lassign [netlist_areas] synthesized_cell_area synthesized_macro_area
set core_area [expr {($synthesized_cell_area + $synthesized_macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $top_aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
if {[info exists frozen_core($level)]} {
  lassign $frozen_core($level) core_width core_height
}

set lane_count [package_constant LANES]
set rows_per_band [package_constant ROWS_PER_BAND]
set lanes [instances_of rast_lane]
set queues [instances_of fakeram_256x128]
if {[llength $lanes] != $lane_count || [llength $queues] != $lane_count} {
  error "expected $lane_count lanes and queue SRAMs, found [llength $lanes] and [llength $queues]"
}
lassign [master_size rast_lane] lane_width lane_height
lassign [master_size fakeram_256x128] queue_width queue_height

# lanes in a row with 10 um channels; the strip below holds the queues and the shared logic
set row_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
if {$core_width < $row_width} {
  error [format "core width %.1f um cannot hold the lane row of %.1f um" $core_width $row_width]
}
set strip_height [expr {$core_height - $lane_height}]
set queue_gap 4.32
if {$strip_height < $queue_height + $queue_gap + 2 * $row_height} {
  error [format "strip of %.1f um cannot hold the queue SRAMs" $strip_height]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set block [ord::get_db_block]

# lanes flush with the north edge, the row centred
set lane_y [snap_down [expr {$core_uy - $lane_height}] $row_height]
set first_x [snap_down [expr {$core_lx + ($core_width - $row_width) / 2}] $site_width]
set lane_step [snap [expr {$lane_width + $lane_channel}] $site_width]
set lane_left {}
set index 0
foreach lane $lanes {
  set x [expr {$first_x + $index * $lane_step}]
  place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0
  set inst [$block findInst $lane]
  $inst setPlacementStatus FIRM
  lappend lane_left [microns [lindex [$inst getLocation] 0]]
  incr index
}
set lane_y [microns [lindex [[$block findInst [lindex $lanes 0]] getLocation] 1]]

# Each queue SRAM stands upright below its lane, east of the lane's trap pins and the
# keep-out, with its pins (left edge) toward the clip logic and the lane's trap pins.
# It stands on the core's south edge, so that the wires along the strip (the
# broadcast and the pending calibration table) pass above it in one channel.
set queue_right {}
set index 0
foreach queue $queues {
  set x [snap_down [expr {[lindex $lane_left $index] + 0.59 * $lane_width}] $site_width]
  place_macro -macro_name $queue -location [list $x $core_ly] -orientation R0
  set inst [$block findInst $queue]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend queue_right [microns [$box xMax]]

  # The placer would fill the channel above the SRAM with logic, and the wires
  # along the strip then overflow there, so global placement keeps out of it.
  create_blockage -soft -region [list [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]] $lane_y]
  incr index
}

# Each lane's drive map, the unit whose registers drive that lane's codes, stands
# east of the queue SRAM below its lane, in two parts. The active table and its
# lookup are held in a column along the SRAM's east side over the strip's whole
# height, so that the pending table's wires reach the table bits over the SRAM on
# M6 and through the channel above it alike. Held in one band at the top of the
# strip, the table drew all of those wires into the band's height. The port
# registers, which take the lane's levels and drive the codes, are held in a band
# at the top of the strip east of the column, close below the lane's pins.
set index 0
foreach x $lane_left {
  set lane [$block findInst [lindex $lanes $index]]
  set unit [driving_unit "dc_code\[[expr {8 * $rows_per_band * $index}]\]"]

  # port registers: from each code pin back through buffers and inverters, and
  # from each level pin of the lane through at most one gate
  set port_cells [dict create]
  set codes [expr {8 * $rows_per_band}]
  set ports [list "dc_valid\[$index\]" "dc_band_start\[$index\]"]
  for {set bit [expr {$codes * $index}]} {$bit < $codes * ($index + 1)} {incr bit} {
    lappend ports "dc_code\[$bit\]"
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
      set inst [$driver getInst]
      dict set port_cells [$inst getName] $inst
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  foreach iterm [$lane getITerms] {
    if {![string match lvl_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [net_sinks [$iterm getNet]] {
      set inst [$sink getInst]
      if {[string first "$unit." [$inst getName]] != 0} {
        continue
      }
      dict set port_cells [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [net_sinks [$output getNet]] {
            if {[[[$next getInst] getMaster] isSequential]} {
              dict set port_cells [[$next getInst] getName] [$next getInst]
            }
          }
        }
      }
    }
  }

  set band_members {}
  set column_members {}
  set band_area 0.0
  set column_area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] != 0} {
      continue
    }
    set master [$inst getMaster]
    # flops count at the size of the scan flops that replace them
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $port_cells [$inst getName]]} {
      lappend band_members $inst
      set band_area [expr {$band_area + $area}]
    } else {
      lappend column_members $inst
      set column_area [expr {$column_area + $area}]
    }
  }

  # The band is sized for half density and is at least 40 rows high.
  set west [snap [expr {[lindex $queue_right $index] + $macro_halo}] $site_width]
  set east [expr {$x + $lane_width}]
  set middle [snap [expr {($west + $east) / 2}] $site_width]
  set band [snap [expr {max(10.8, 2.0 * $band_area / ($east - $middle))}] $row_height]
  set band_region [odb::dbRegion_create $block "drive_map_ports_$index"]
  $band_region setRegionType INCLUSIVE
  odb::dbBox_create $band_region [database_units $middle] [database_units [expr {$lane_y - $band}]] \
    [database_units $east] [database_units $lane_y]
  set band_group [odb::dbGroup_create $band_region "drive_map_ports_$index"]
  set names {}
  foreach inst $band_members {
    $band_group addInst $inst
    lappend names [$inst getName]
  }
  # The scan swap makes every flop anew, outside its group, so placement puts
  # them back by these names.
  odb::dbStringProperty_create $band_group members $names

  set column_region [odb::dbRegion_create $block "drive_map_$index"]
  $column_region setRegionType INCLUSIVE
  odb::dbBox_create $column_region [database_units $west] [database_units $core_ly] \
    [database_units $middle] [database_units $lane_y]
  set column_group [odb::dbGroup_create $column_region "drive_map_$index"]
  foreach inst $column_members {
    $column_group addInst $inst
  }
  puts [format "drive map %s: %d port cells, %.1f um2, in %.2f x %.2f um; %d cells, %.1f um2, in %.2f x %.2f um" \
    $unit [llength $band_members] $band_area [expr {$east - $middle}] $band \
    [llength $column_members] $column_area [expr {$middle - $west}] [expr {$lane_y - $core_ly}]]
  incr index
}

# keep-out on the south edge below lane 1: no rows, no cells, no signal layer
set keepout_x [expr {[lindex $lane_left $keepout_lane] + $lane_width / 2 - $keepout_size / 2}]
set keepout [list $keepout_x 0 [expr {$keepout_x + $keepout_size}] $keepout_size]
cut_rows_at {*}$keepout
create_blockage -region $keepout
block_routing {*}$keepout $signal_layers_all

# pins
set placed_pins {}
set west_pitch 0.048
set west_offset 0.012
set south_pitch 0.048
set south_offset 0.012

# west edge: trapezoid stream beside the input stage, ring above it
set strip_top [expr {$core_ly + $strip_height}]
place_pin_row [ports_in_order {trap_valid trap_data* trap_ready}] \
  $top_west_pin_layer west [expr {$core_ly + 4}] [expr {$strip_top - 4}] $west_pitch $west_offset
place_pin_row [ports_in_order {ring_in_valid ring_in_data* ring_in_ready ring_out_valid ring_out_data*}] \
  $top_west_pin_layer west [expr {$strip_top + 4}] [expr {$strip_top + 48}] $west_pitch $west_offset

# south edge: clocks, resets and the ring chain's scan ports at the west end beside
# the ring node, each lane's scan ports below the lane's own scan pins, scan enable,
# clock and test mode in the middle, and each of the top's core chains below the
# column of flops that it stitches (the chains are cut by x, west to east)
set top_clock_chains [package_constant TOP_CLK_CHAINS]
set top_chains [package_constant TOP_SCAN_CHAINS]
set lane_chains [package_constant LANE_SCAN_CHAINS]
set ring_scan {}
for {set chain $top_clock_chains} {$chain < $top_chains} {incr chain} {
  lappend ring_scan "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
set west_end [expr {$first_x - 2}]
place_pin_row [concat [ports_in_order {ring_clk ring_rst_n rst_n}] [ports_in_order $ring_scan]] \
  $top_south_pin_layer south [expr {$core_lx + 2}] $west_end $south_pitch $south_offset
set occupied [list [list 0 [expr {$west_end + 1}]] [list [expr {$keepout_x - 2}] [expr {$keepout_x + $keepout_size + 2}]]]

set index 0
foreach x $lane_left {
  set lane_scan {}
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set bit [expr {$top_chains + $index * $lane_chains + $chain}]
    lappend lane_scan "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  set from [expr {$x + 0.87 * $lane_width}]
  set to [expr {$x + 0.99 * $lane_width}]
  place_pin_row [ports_in_order $lane_scan] $top_south_pin_layer south $from $to $south_pitch $south_offset
  lappend occupied [list [expr {$from - 1}] [expr {$to + 1}]]
  incr index
}

set middle [expr {$die_width / 2}]
place_pin_row [ports_in_order {scan_en clk test_mode}] $top_south_pin_layer south \
  [expr {$middle - 1}] [expr {$middle + 1}] $south_pitch $south_offset
lappend occupied [list [expr {$middle - 2}] [expr {$middle + 2}]]

for {set chain 0} {$chain < $top_clock_chains} {incr chain} {
  set x [free_position [expr {$core_lx + ($chain + 0.5) * $core_width / $top_clock_chains}] 1.0 $occupied]
  place_pin_row [ports_in_order [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]] \
    $top_south_pin_layer south $x [expr {$x + 0.5}] $south_pitch $south_offset
  lappend occupied [list [expr {$x - 0.5}] [expr {$x + 1.0}]]
}

# north edge: each lane's drive codes above it in beam order, on M7 tracks clear of the straps
set index 0
foreach x $lane_left {
  set names [ports_in_order [list "dc_valid\\\[$index\\\]" "dc_band_start\\\[$index\\\]"]]
  set codes [expr {8 * $rows_per_band}]
  for {set bit [expr {$codes * $index}]} {$bit < $codes * ($index + 1)} {incr bit} {
    lappend names "dc_code\[$bit\]"
  }
  set tracks [free_strap_tracks [expr {$x + 0.03 * $lane_width}] [expr {$x + 0.97 * $lane_width}]]
  set pin_count [llength $names]
  set step [expr {double([llength $tracks] - 1) / ($pin_count - 1)}]
  for {set pin 0} {$pin < $pin_count} {incr pin} {
    set track [lindex $tracks [expr {round($pin * $step)}]]
    place_pin -pin_name [lindex $names $pin] -layer $top_north_pin_layer \
      -location [list $track $die_height] -force_to_die_boundary
    lappend placed_pins [lindex $names $pin]
  }
  incr index
}
check_pins_placed
