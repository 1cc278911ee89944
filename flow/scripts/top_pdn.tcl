add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5 and M6 straps serve the spine and margins, and M8 and M9 cover the whole die. Sparse M7
# straps join M6 to M8, because pdngen leaves M6 unjoined when asked for a stack through M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's V6 and V8 spacing rules need wider cut pitches than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# each partition's M6 supply pins are joined to the M7 straps that cross it
define_pdn_grid -name part -voltage_domains CORE -macro -cells tbl_part -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch {0.078 0.078}
