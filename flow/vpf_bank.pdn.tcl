# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bank's grid stays on M1, M2, M5 and M6, and its M6 straps are the pins that the top's M7 straps land on.
# M5 straps run over the macros and reach their M4 supply rails.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# tag macro
# The tag macro is 8.36 um wide, so at the bank's 5.4 um pitch one M5 strap of each net crossed its rails and
# carried all of its current (B9: 1.78% static drop at its supply pins). Straps of its own at 1.08 um put eight
# of each net over it.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeregfile_128x64 -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

# data macros: their M4 rails to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
