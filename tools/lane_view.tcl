set platform $::env(PLATFORM_DIR)

# libraries
foreach vt $::env(SYNTH_VT) {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(VIEW_NETLIST)
link_design rast_lane
read_sdc constraints/rast_lane.sdc

# Until the placed lane's views exist, the top is synthesized against this
# one, which has ideal clocks and no wires.
write_timing_model -cell_name rast_lane -library_name rast_lane_synth $::env(VIEW_LIB)
