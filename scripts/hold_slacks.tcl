# hold slack of every register input at one corner and mode, from the tree
# stage's placement estimate or from the final layout's extraction
source [file dirname [info script]]/../flow/settings.tcl

set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set out_file $::env(HOLD_OUT)

read_corner_views [list $corner]
if {$stage eq "cts"} {
  read_db $build_dir/4_cts.odb
} else {
  read_db $build_dir/6_final.odb
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
unset ::SIGNOFF_MODE
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
  set_layers_and_rc
  estimate_parasitics -placement
} else {
  read_spef $build_dir/6_final_$corner.spef
}

set out [open $out_file w]
set timed 0
foreach pin [get_pins -hierarchical */SI] {
  lappend register_pins $pin
}
foreach pin [get_pins -hierarchical */D] {
  lappend register_pins $pin
}
foreach pin $register_pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  puts $out [format "%s\t%s\t%.2f" [get_full_name $pin] [get_property $pin lib_pin_name] $slack]
  incr timed
}
close $out
if {$timed == 0} {
  error "no timed register input"
}
puts "hold slacks: $timed pins"
