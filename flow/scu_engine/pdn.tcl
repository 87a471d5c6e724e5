# Engine power grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the engine's
# supply pins, which the top joins from above. The two nets alternate on M6
# at half the pitch, so each strap carries half the current of a pair and the
# top's stacks can land on either net anywhere along the straps.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# SRAM supply pins on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
