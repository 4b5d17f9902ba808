source [file dirname [info script]]/settings.tcl
source $repository/flow/scan.tcl
source $repository/flow/outline.tcl
source $repository/flow/cells.tcl

read_views ss
read_db $build_dir/2_floorplan.odb
grade_repair_options
read_sdc $sdc_file
set_layers_and_rc
set_dont_use $dont_use_cells

# The scan swap made every flop anew, outside its unit's group. The drive maps'
# port registers join their band again by name, and the rest of each unit's new
# flops join the column that holds its table.
set block [ord::get_db_block]
set rows_per_band [package_constant ROWS_PER_BAND]
foreach group [$block getGroups] {
  set members [odb::dbStringProperty_find $group members]
  if {$members eq "NULL"} {
    continue
  }
  foreach name [$members getValue] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}
foreach group [$block getGroups] {
  if {![regexp {^drive_map_(\d+)$} [$group getName] -> index]} {
    continue
  }
  set unit [driving_unit "dc_code\[[expr {8 * $rows_per_band * $index}]\]"]
  set joined 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0 && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "[$group getName]: $joined cells join $unit"
}

# Placement density a little above the cells' share of the free rows, and at
# least 0.55: the top's strip holds few cells for its area, and spread thin they
# lengthen every wire.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
lassign [netlist_areas] cell_area macro_area
set density [expr {min(0.92, max($density_floor, $cell_area / $row_area + $density_margin))}]
puts [format "placement density %.3f (cells %.0f um2 in rows of %.0f um2)" $density $cell_area $row_area]

# synthesis buffers go before placement, repair buffers nets by their places
remove_buffers
# buffer_ports passes over inputs held by case analysis, which left test_mode
# driving the reset bypass and every lane from its pin.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Every output gets a strong port buffer: the drive codes cross a whole lane
# unbuffered. Those of the north pins are held at the top of the strip below
# their pins while the cells are placed around them.
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_L
set held_buffers [place_buffers_below_lanes]
puts "buffers below the lanes: [llength $held_buffers]"

# first placement, then scan chains by location
global_placement -density $density -skip_io
set chains [stitch_scan_chains $reports_dir/scan_chains.txt]
puts "scan chains: $chains"
# The tree stage restitches the chains and finds their scan-out buffers by
# name, so repair must not take them out. The hold is lifted after repair,
# since the restitch connects them anew.
set_dont_touch [get_cells scan_out_buffer_*]

# The pins are placed, so this pass goes without -skip_io, which would turn
# the timing and routability aims off.
global_placement -density $density -timing_driven -routability_driven
estimate_parasitics -placement

# The flow's own slew limit (ps), below the kit's, so that long nets to the
# pins and the scan enable get buffer trees in repair.
set_max_transition $repair_max_transition [current_design]
set_max_transition $repair_max_transition [all_outputs]
foreach buffer $held_buffers {
  $buffer setPlacementStatus PLACED
}

# The functional mode holds scan_en and test_mode constant, which hides their
# loads from repair: the case is lifted while repair builds their buffer trees.
# Nets under case analysis get no wire estimate, so the estimate is made again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
buffer_clock_gate_enables 8 BUFx4f_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_aim

# SLVT share: slack-rich SLVT cells go back to LVT, then repair uses LVT only
limit_threshold_share $slvt_share_target
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $setup_aim

unset_dont_touch [get_cells scan_out_buffer_*]

detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# reports
report_worst_slack -max > $reports_dir/place_wns.txt
report_tns > $reports_dir/place_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports_dir/place_paths.txt
report_placement_summary $reports_dir/place.txt $chains

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
