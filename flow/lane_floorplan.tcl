# outline from the synthesized area at the target utilization
lassign [netlist_areas] synthesized_cell_area synthesized_macro_area
set core_area [expr {($synthesized_cell_area + $synthesized_macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area / $lane_aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

# the two buffer columns need four SRAMs of height, each on whole rows
set buffer_srams [instances_of fakeram_256x64]
lassign [master_size fakeram_256x64] sram_width sram_height
set sram_pitch [snap $sram_height $row_height]
set column_height [expr {4 * $sram_pitch + 2 * $row_height}]
if {$core_height < $column_height} {
  set core_height [snap $column_height $row_height]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
}
if {[info exists frozen_core($level)]} {
  lassign $frozen_core($level) core_width core_height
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

# buffer SRAMs: four along each side, pins (left edge) turned toward the middle
# place_macro moves each macro a little, onto the routing tracks, so that its
# M4 pins lie on them; the router reaches no pin off its track.
if {[llength $buffer_srams] != 8} {
  error "expected 8 buffer SRAMs, found [llength $buffer_srams]"
}
set index 0
foreach sram $buffer_srams {
  set slot [expr {$index % 4}]
  set y [expr {$core_uy - ($slot + 1) * $sram_pitch}]
  if {$index < 4} {
    place_macro -macro_name $sram -location [list $core_lx $y] -orientation MY
  } else {
    place_macro -macro_name $sram -location [list [expr {$core_ux - $sram_width}] $y] -orientation R0
  }
  [[ord::get_db_block] findInst $sram] setPlacementStatus FIRM
  incr index
}

# error store: south, east of the middle, beside the quantizers and the level pins
set error_store [instances_of fakeram7_128x64]
if {[llength $error_store] != 1} {
  error "expected one error store SRAM, found [llength $error_store]"
}
set store_x [snap_down [expr {$core_lx + 0.62 * $core_width}] $site_width]
set store_y [expr {$core_ly + 40 * $row_height}]
place_macro -macro_name [lindex $error_store 0] -location [list $store_x $store_y] -orientation R0
[[ord::get_db_block] findInst [lindex $error_store 0]] setPlacementStatus FIRM

# pins on the south edge, west to east, in the order the top wires them
set placed_pins {}
set pitch 0.048
set offset 0.012
proc lane_x {fraction} {
  global core_lx core_width
  return [expr {$core_lx + $fraction * $core_width}]
}
place_pin_row [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_in_ready ring_out_valid ring_out_data*}] \
  $lane_pin_layer south [lane_x 0.01] [lane_x 0.28] $pitch $offset
place_pin_row [ports_in_order {rst_n trap_valid trap_data* trap_ready}] \
  $lane_pin_layer south [lane_x 0.30] [lane_x 0.57] $pitch $offset
place_pin_row [ports_in_order {clk}] $lane_pin_layer south [lane_x 0.585] [lane_x 0.585] $pitch $offset
place_pin_row [ports_in_order {lvl_valid lvl_band_start lvl_switch lvl_pending lvl_level*}] \
  $lane_pin_layer south [lane_x 0.72] [lane_x 0.85] $pitch $offset
place_pin_row [ports_in_order {scan_en test_mode scan_in* scan_out*}] \
  $lane_pin_layer south [lane_x 0.87] [lane_x 0.99] $pitch $offset
check_pins_placed
