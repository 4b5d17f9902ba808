source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rast_lane.sdc: unknown mode $mode"
}

# clocks
# The functional period follows the speed grade (grade.tcl); scan shift runs
# at 100 MHz in every grade.
source constraints/grade.tcl
set func_period [core_clock_period]
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $func_period
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {$mode eq "shift"} {
  # Scan shift holds scan_en and test_mode high, so the scan muxes select the chains and every clock gate is open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Functional mode holds scan_en and test_mode low, so the scan muxes select the functional data.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# boundary drive and load
# Lane timing views are written without the drivers, because the driving cell
# would otherwise be counted into every arc of the view.
if {!([info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# chains
# The chain counts come from the design package, which every tool reads from
# the project's root. The clk chains come first, then the ring_clk chains.
set package [open rtl/rast_pkg.sv]
set package_text [read $package]
close $package
foreach name {LANE_CLK_CHAINS LANE_RING_CHAINS} {
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $package_text -> count($name)]} {
    error "rast_lane.sdc: rast_pkg.sv has no $name"
  }
}
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < $count(LANE_CLK_CHAINS) + $count(LANE_RING_CHAINS)} {incr chain} {
  if {$chain < $count(LANE_CLK_CHAINS)} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  } else {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  }
}

# core clock ports
# The lane's core-clock ports take half the functional period, and the top's
# side of each path the other half. In functional mode the scan ports carry no
# data. The top gives them 100 ps outside its pins, and their budget here adds
# up to 200 ps for the top's port buffer and the wire between its scan pins and
# the lane's.
if {$mode eq "shift"} {
  set core_budget 5000
  set scan_budget 5000
} else {
  set core_budget [expr {$func_period / 2}]
  set scan_budget 300
}
set core_reference [at_mean_arrival clk]
set core_inputs [get_ports [concat trap_valid trap_data* rst_n scan_en test_mode]]
set core_outputs [get_ports [concat trap_ready lvl_*]]
set_input_delay {*}$core_reference -max $core_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$core_reference -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$core_reference -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_reference -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$core_reference -min 0 [get_ports $clk_scan_out]

# ring clock ports
set ring_budget 5000
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports [concat ring_in_valid ring_in_data* ring_rst_n $ring_scan_in]]
set ring_outputs [get_ports [concat ring_in_ready ring_out_valid ring_out_data* $ring_scan_out]]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# crossings
# Every path from clk to ring_clk ends at a two-stage synchronizer or at a
# holding register that a synchronized toggle loads. One core period bounds
# the wire, and hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $func_period
# hold is not checked on the clk to ring_clk crossings bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Every path from ring_clk to clk ends at a two-stage synchronizer or at a
# pending register that loads only while the ring holds the staged values
# still. One core period bounds the wire.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $func_period
# hold is not checked on the ring_clk to clk crossings bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
