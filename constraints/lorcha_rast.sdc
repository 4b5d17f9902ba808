source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lorcha_rast.sdc: unknown mode $mode"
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
  # Scan shift holds scan_en and test_mode high, so the scan muxes select the chains, every clock gate is open and the reset pins drive the resets directly.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Functional mode holds scan_en and test_mode low, so the scan muxes select the functional data and the resets pass their synchronizers.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# chains
# The chain counts come from the design package, which every tool reads from
# the project's root. The top's own chains come first and each lane's follow,
# and in every group the clk chains come before the ring_clk chains.
set package [open rtl/rast_pkg.sv]
set package_text [read $package]
close $package
foreach name {LANES LANE_CLK_CHAINS LANE_RING_CHAINS TOP_CLK_CHAINS TOP_RING_CHAINS} {
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $package_text -> count($name)]} {
    error "lorcha_rast.sdc: rast_pkg.sv has no $name"
  }
}
set groups [list [list 0 $count(TOP_CLK_CHAINS) $count(TOP_RING_CHAINS)]]
set base [expr {$count(TOP_CLK_CHAINS) + $count(TOP_RING_CHAINS)}]
for {set lane 0} {$lane < $count(LANES)} {incr lane} {
  lappend groups [list $base $count(LANE_CLK_CHAINS) $count(LANE_RING_CHAINS)]
  incr base [expr {$count(LANE_CLK_CHAINS) + $count(LANE_RING_CHAINS)}]
}
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
foreach group $groups {
  lassign $group first clk_chains ring_chains
  for {set chain $first} {$chain < $first + $clk_chains + $ring_chains} {incr chain} {
    if {$chain < $first + $clk_chains} {
      lappend clk_scan_in "scan_in\[$chain\]"
      lappend clk_scan_out "scan_out\[$chain\]"
    } else {
      lappend ring_scan_in "scan_in\[$chain\]"
      lappend ring_scan_out "scan_out\[$chain\]"
    }
  }
}

# budgets
# In functional mode the scan ports carry no data, since the chains shift only
# with scan_en high. They get 100 ps outside, and each lane's 300 ps for its
# scan ports covers these and up to 200 ps in the top's port buffer and wire.
# scan_en and test_mode, steady in functional mode, take half the period.
if {$mode eq "shift"} {
  set trap_budget 4000
  set code_budget 4000
  set test_budget 4000
  set scan_budget 4000
} else {
  set trap_budget 320
  set code_budget 355
  set test_budget [expr {$func_period / 2}]
  set scan_budget 100
}
set ring_budget 4000
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# trapezoid input
set trap_inputs [get_ports {trap_valid trap_data*}]
set_input_delay {*}$core_reference -max $trap_budget $trap_inputs
set_input_delay {*}$core_reference -min 0 $trap_inputs
set_output_delay {*}$core_reference -max $trap_budget [get_ports trap_ready]
set_output_delay {*}$core_reference -min 0 [get_ports trap_ready]

# drive codes
set_output_delay {*}$core_reference -max $code_budget [get_ports dc_*]
set_output_delay {*}$core_reference -min 0 [get_ports dc_*]

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_*}]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan and test pins
set_input_delay {*}$core_reference -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$core_reference -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_reference -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$core_reference -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_reference -max $ring_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring_reference -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_reference -max $ring_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring_reference -min 0 [get_ports $ring_scan_out]

# resets
if {$mode eq "shift"} {
  set_input_delay {*}$core_reference -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_reference -max $ring_budget [get_ports ring_rst_n]
  set_input_delay {*}$ring_reference -min 0 [get_ports ring_rst_n]
} else {
  # The asynchronous resets take no reference pin: the bounds below count from
  # the pin itself, not from the tree's latency at a register.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
  # rst_n is asserted asynchronously at the pin and reaches only the first stage of its two-stage synchronizer. One core period bounds that wire.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $func_period
  # hold is not checked from the asynchronous rst_n
  set_false_path -hold -from [get_ports rst_n]
  # ring_rst_n is asserted asynchronously at the pin and reaches only the first stage of its two-stage synchronizer. One core period bounds that wire.
  set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $func_period
  # hold is not checked from the asynchronous ring_rst_n
  set_false_path -hold -from [get_ports ring_rst_n]
}

# calibration table
if {$mode eq "func"} {
  # The pending table in u_calib changes only on the edge after a commit is accepted, and no drive map loads it into its active table on the next edge (an assertion in rast_calib checks it), so each table bit has two cycles to reach every active copy.
  set_multicycle_path -setup 2 -from [get_cells {u_calib.pending_table*}] -to [get_cells {g_column*.u_drive_map.active_table*}]
  # hold stays on the launching edge of the two-cycle table paths above
  set_multicycle_path -hold 1 -from [get_cells {u_calib.pending_table*}] -to [get_cells {g_column*.u_drive_map.active_table*}]
}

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
