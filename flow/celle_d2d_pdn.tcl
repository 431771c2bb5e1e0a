add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: M1 and M2 rails, M5 and M6 straps; M7 straps over the whole die, where the
# compute die's grid lands
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions join on their M6 supply pins from the M7 straps
define_pdn_grid -name link_grid -voltage_domains CORE -macro -cells d2d_link -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid link_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# counter memories take their M4 supply from the M5 straps
define_pdn_grid -name counter_grid -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid counter_grid -layers {M4 M5}

pdngen
