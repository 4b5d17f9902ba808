# The top's core-clock outputs timed as flat timing times them
#
# The output budgets count from the register clock pin nearest the mean
# arrival. The top alone takes that mean over its own registers and picks one
# of them, which shares much of its clock path with the drive maps, so it
# gains that common path. Flat timing takes the mean over the lanes' registers
# too and picks a lane register later in the tree, and which one it picks
# moves with small changes: release 1.1's flat timing picked one in lane 0
# and gained 20.6 ps of common path on the worst drive-code output, a trial of
# release 1.2 one in lane 2 and gained 9.7 ps. While timing is repaired, the
# drive-code outputs and trap_ready are therefore timed from the clock edge
# flat_output_reference late, with no reference pin and so no common-path
# credit: flat timing reads them the same or better while its reference
# arrival stays at that figure. Their budgets are set back
# to the constraints' afterwards, so every report follows the constraints.

# the functional budgets and reference, kept when the constraints are read,
# since the shift mode's constraints overwrite them
proc keep_output_budgets {} {
  global level
  if {$level ne "lorcha_rast"} {
    return
  }
  set ::kept_output_budgets [list $::core_reference $::code_budget $::trap_budget]
}

proc time_outputs_as_flat {reference} {
  global level
  if {$level ne "lorcha_rast"} {
    return
  }
  lassign $::kept_output_budgets core_reference code_budget trap_budget
  set_output_delay -clock clk -max [expr {$code_budget - $reference}] [get_ports dc_*]
  set_output_delay -clock clk -max [expr {$trap_budget - $reference}] [get_ports trap_ready]
  set path_end [lindex [find_timing_paths -to [get_ports {dc_* trap_ready}] -path_delay max -scene ss] 0]
  puts [format "outputs timed as flat from %.1f ps: setup at ss %.1f ps" $reference [expr {[$path_end slack] * 1e12}]]
}

proc time_outputs_by_budget {} {
  global level
  if {$level ne "lorcha_rast"} {
    return
  }
  lassign $::kept_output_budgets core_reference code_budget trap_budget
  set path_end [lindex [find_timing_paths -to [get_ports {dc_* trap_ready}] -path_delay max -scene ss] 0]
  puts [format "outputs timed as flat, after repair: setup at ss %.1f ps" [expr {[$path_end slack] * 1e12}]]
  set_output_delay {*}$core_reference -max $code_budget [get_ports dc_*]
  set_output_delay {*}$core_reference -max $trap_budget [get_ports trap_ready]
}

# The clock arrival from which the outputs are timed as flat: the settings'
# figure for the released 1.4 GHz design, and for a speed grade the figure
# that measure_flat_output_reference took on the layout in hand, which the
# tree stage and the global-route stage each measure before they repair.
proc flat_output_reference {} {
  global grade flat_output_reference level
  if {$grade eq "" || $level ne "lorcha_rast"} {
    return $flat_output_reference
  }
  if {![info exists ::flat_reference_measured]} {
    error "flat output reference: grade $grade has no measurement on this layout"
  }
  return $::flat_reference_measured
}

# Flat timing's reference arrival for clk, measured as flat timing measures
# it (scripts/flat_timing.tcl): the top as it stands, with the parasitics
# that the stage estimates (placement or global_routing), is written out and
# timed flat at SS in functional mode together with the final lane, in
# sessions of their own, and the earliest arrival at the register that flat
# timing takes as its reference is the figure. Those sessions also give flat
# setup and hold at the stage (reports/flat_reference_STAGE.txt).
proc measure_flat_output_reference {stage parasitics} {
  global build_dir lane_build_dir reports_dir repository threads
  set dir $build_dir/flat_reference_$stage
  file delete -force $dir
  file mkdir $dir
  # With several corners loaded, the estimate is written for each, as
  # lorcha_rast_CORNER.spef; the slow corner's is the one timed.
  estimate_parasitics -$parasitics -spef_file $dir/lorcha_rast.spef
  if {![file exists $dir/lorcha_rast.spef] && [file exists $dir/lorcha_rast_ss.spef]} {
    file rename $dir/lorcha_rast_ss.spef $dir/lorcha_rast.spef
    file delete {*}[glob -nocomplain $dir/lorcha_rast_*.spef]
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $dir/lorcha_rast.v
  set script $repository/scripts/flat_timing.tcl
  foreach {part log assignments} [list \
    level $dir/rast_lane.log [list LEVEL=rast_lane BUILD_DIR=$lane_build_dir FLAT_STAGE=6_final] \
    corner $dir/corner.log [list FLAT_STAGE=4_cts FLAT_CORNER=ss FLAT_MODE=func]] {
    if {[catch {
      exec env FLAT_PART=$part FLAT_DIR=$dir LANE_BUILD_DIR=$lane_build_dir TOP_BUILD_DIR=$build_dir THREADS=$threads {*}$assignments \
        [info nameofexecutable] -no_init -no_splash -threads $threads -exit -log $log $script >@ stdout 2>@ stderr
    } message]} {
      error "flat output reference: the flat $part session failed, see $log: $message"
    }
  }
  set file $dir/corner_func_ss.txt
  if {![file readable $file]} {
    error "flat output reference: no figures in $file"
  }
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp -line {^input_reference_clk_ps (\S+)$} $text -> reference] || ![string is double -strict $reference]} {
    error "flat output reference: $file gives no input_reference_clk_ps"
  }
  regexp -line {^input_reference_clk_pin (\S+)$} $text -> pin
  set out [open $reports_dir/flat_reference_$stage.txt w]
  puts $out "flat_output_reference_ps $reference"
  puts $out "flat_output_reference_pin $pin"
  foreach key {setup_wns_ps hold_wns_ps lane_port_setup_ps register_setup_ps} {
    if {[regexp -line "^$key (\\S+)\$" $text -> value]} {
      puts $out "tree_stage_flat_$key $value"
    }
  }
  close $out
  set ::flat_reference_measured $reference
  puts "flat output reference measured at stage $stage: $reference ps at $pin"
  return $reference
}
