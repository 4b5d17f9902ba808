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
