set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# libraries
# The first file sets the time unit (ps), so the macros and blocks, in ns, come last.
foreach vt $::env(SYNTH_VT) {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $block
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# A speed grade on the updated kit adds the kit's banned cells, one a line.
set dont_use [split $::env(SYNTH_DONT_USE)]
if {[info exists ::env(SYNTH_DONT_USE_FILE)] && $::env(SYNTH_DONT_USE_FILE) ne ""} {
  set source [open $::env(SYNTH_DONT_USE_FILE)]
  set listed [lsearch -all -inline -not [split [string trim [read $source]] \n] {}]
  close $source
  if {[llength $listed] == 0} {
    error "synth.tcl: $::env(SYNTH_DONT_USE_FILE) lists no cell"
  }
  lappend dont_use {*}$listed
}
set_dont_use $dont_use

# sources
set list [open $::env(SYNTH_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $top -unit_per_file {*}$files

set_reset_inputs {rst_n ring_rst_n}

# registers
# Registers keep their source names and polarity so that the scan swap, the
# equivalence proof and the sign-off register match find them, even where
# the source holds constant or equal copies.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is kept only to group the cells by unit in the written names;
# logic is still optimized across the borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clocks
# are taken as ideal here rather than with an estimated tree at the ports.
set_clock_latency 0 [all_clocks]

# The inner stages guide the equivalence proof of the final netlist; they
# leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# outputs
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
