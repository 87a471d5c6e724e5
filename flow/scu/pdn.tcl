# Top power grid
# Rails on M1 and M2 and straps on M5 and M6 wherever cells stand (spine and
# channels), and a mesh of M8 and M9 over the whole die for the bumps. M7
# carries only the vias of the stacks. The engines join the M9 straps from
# their M6 straps, the banks the M5 straps from their M4 pins, and the PLL the
# M8 straps from its M7 pins.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The top's cells are sparse, so its straps are half as dense as the
# engine's, which leaves M6 for the wires along the spine.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# M6 and M8 run the same way, so the stacks go from the M5 straps to M8.
# Default via arrays above M6 break the spacing rules, hence the cut pitches.
# A stack's M6 pad may be at most 0.64 um tall (the deck's M6.W.2), so its
# vias have at most six rows of cuts, not as many as the M8 strap is wide.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: stacks from their M6 straps up to the M9 mesh
# A stack's M7 pad may be at most 0.64 um wide (M7.W.2), so its vias have at
# most two columns of cuts, not as many as the M9 strap is wide; the V6 cuts
# stand 0.34 um apart across them for the V6 spacing rule.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {scu_engine} -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# banks: M5 straps of their own over the M4 pins, stacked up to the mesh
# The banks' grid keeps M6 free over them, because the ring and the outer
# banks' wires cross the inner banks on M6.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# PLL: its M7 pins under the mesh
define_pdn_grid -name pll -voltage_domains CORE -macro -cells {analog_pll} -halo {0 0 0 0}
# at most six columns of cuts, so that the vias' M7 pads stay within 0.64 um
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078 -max_columns 6
