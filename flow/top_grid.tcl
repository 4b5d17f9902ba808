add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 offsets put a VDD strap under each VDD bump centre (25 um from the
# die origin on a 50 um pitch) and a VSS strap under each VSS bump centre; an
# offset counts from the core's edge to the first strap's centre
set upper_offset [expr {fmod($bump_pitch / 2 - $core_margin, $upper_pitch)}]

# strip rails and straps as in the lanes, then M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $upper_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $upper_offset \
  -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# queue SRAM supply pins on M4 meet the M5 straps
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid queues -layers {M4 M5}

# the M7 straps land on each lane's M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rast_lane \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
