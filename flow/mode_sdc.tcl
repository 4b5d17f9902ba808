source [file dirname [info script]]/settings.tcl

# Each mode's constraints as the final layout is timed: the port budgets
# counted from the built tree and written out as plain numbers.
set mode $::env(SDC_MODE)
read_views ss
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
unset ::SIGNOFF_MODE
write_sdc -no_timestamp $::env(SDC_OUT)
