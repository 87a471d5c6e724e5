# Top power grid
# Rails on M1 and M2 and straps on M5 and M6 wherever cells stand (spine and
# channels), and a mesh of M8 and M9 over the whole die for the bumps. On M7
# only the engines' supply straps and the stacks' vias. The engines join the
# mesh through M7 straps down to their M6 straps, the banks through M5 straps
# over their M4 pins, and the PLL through M8 straps over its M7 pins.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# The mesh pitch is 50/9 um for each net, so that the nets alternate every
# 2.778 um and every VDD bump (x 69 + 50k) and VSS bump (x 94 + 50k) stands
# over straps of its own net. Over the spine, M8 is sparse, since each M8
# strap there brings a row of stacks down to M5 that costs M6 and M7 tracks;
# the engines and the PLL get the full M8 mesh from their own grids below.
# The spine's M8 pairs repeat at twice the M6 pitch and sit between the M6
# straps (y 5.8 and 8.58 + 21.6k), since a stack whose M6 pad would touch an
# M6 strap of the other net is left out.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps at the engine's pitch, since the rails of the spine's denser
# cells took half the top's drop 5.4 um from straps 10.8 um apart. M6 stays
# at twice that pitch for the wires along the spine.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.078 -pitch 21.6 -offset 4.72
# The M9 straps reach the core's edges, where the outer bumps' pads end.
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.078 -pitch 5.556 -offset 4.024 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# M6 and M8 run the same way, so the stacks go from the M5 straps to M8.
# Default via arrays above M6 break the spacing rules, hence the cut pitches.
# A stack's M6 pad may be at most 0.64 um tall (the deck's M6.W.2), so its
# vias have at most six rows of cuts, not as many as the M8 strap is wide.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: M7 straps down to the M6 straps, the full M8 mesh
# The sign-off drop analysis draws each engine's current at its centre on
# every M6 strap, so 15 pairs of M7 straps (21 um) cross the engine there.
# A pair every 17.2 um on each side feeds the rest of the engine, whose cells
# would otherwise draw their current up to 120 um along the M6 straps; over
# the north engines these take 1.24 um of every 17.2 um from the AXI wires.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {scu_engine} -halo {0 0 0 0}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.156 -pitch 17.2 -offset 8.0 -number_of_straps 7
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.156 -pitch 1.4 -offset 119.85 -number_of_straps 15
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.156 -pitch 17.2 -offset 148.8 -number_of_straps 7
add_pdn_stripe -grid engine -layer M8 -width 1.7 -spacing 1.078 -pitch 5.556 -offset 2.0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# banks: M5 straps of their own over the M4 pins, stacked up to the mesh
# The banks' grid keeps M6 free over them, because the ring and the outer
# banks' wires cross the inner banks on M6.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# PLL: its M7 bars under the bumps, through the full M8 mesh
# Each bar lies under an M9 strap of its net, the first of each net under
# the bump over the PLL, so a bar reaches its bump through one stack.
define_pdn_grid -name pll -voltage_domains CORE -macro -cells {analog_pll} -halo {0 0 0 0}
add_pdn_stripe -grid pll -layer M8 -width 1.7 -spacing 1.078 -pitch 5.556 -offset 2.0
# at most six columns of cuts, so that the vias' M7 pads stay within 0.64 um
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078 -max_columns 6
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
