# Top pins
# AXI on the north edge over the crossbar, the ring at the spine's middle
# west and east, and the AHB port, clocks, resets, interrupt and test pins on
# the south edge at the channel between the south engines. ref_clk sits under
# the PLL.

source $::env(FLOW_DIR)/scripts/pin_rows.tcl

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $scale}]
set center_x [expr {$die_width / 2.0}]
set engine_height [lindex $::env(ENGINE_SIZE) 1]
set spine_y [expr {$::env(EDGE_Y) + $engine_height}]
set ring_low [expr {$spine_y + $::env(SPINE_HEIGHT) / 2.0 - 28.0}]
set ring_high [expr {$spine_y + $::env(SPINE_HEIGHT) / 2.0 + 28.0}]

# split a list into its even and odd members
proc alternate {items} {
    set even {}
    set odd {}
    foreach {first second} $items {
        lappend even $first
        if {$second ne ""} { lappend odd $second }
    }
    return [list $even $odd]
}

# AXI, 160 um along the north edge on M7
set axi [ports_matching axi_*]
place_pin_row $axi north M7 [expr {$center_x - 80.0}] [expr {$center_x + 80.0}]

# ring bus, 28 um either side of the spine's middle, on M4 and M6, north of
# the PLL keep-out
foreach {side pattern_data pattern_ctrl} {west ring_in_data* ring_in_ctrl* east ring_out_data* ring_out_ctrl*} {
    lassign [alternate [concat [ports_matching $pattern_ctrl] [ports_matching $pattern_data]]] even odd
    place_pin_row $even $side M4 $ring_low $ring_high
    place_pin_row $odd $side M6 $ring_low $ring_high
}

# AHB port, fabric clock, resets, interrupt and test, south at the channel
set south [concat [ports_matching fab_clk] [ports_matching *_rst_n] [ports_matching irq] \
    [ports_matching ahb_*] [ports_matching test_mode] [ports_matching scan_en] \
    [ports_matching scan_in*] [ports_matching scan_out*]]
lassign [alternate $south] even odd
place_pin_row $even south M5 [expr {$center_x - 24.0}] [expr {$center_x + 24.0}]
place_pin_row $odd south M7 [expr {$center_x - 24.0}] [expr {$center_x + 24.0}]

# reference clock under the PLL's own pin
set refclk [[[$block findInst u_pll] getMaster] findMTerm REFCLK]
set refclk_box [lindex [[lindex [$refclk getMPins] 0] getGeometry] 0]
set refclk_x [expr {$::env(PLL_ORIGIN_X) + ([$refclk_box xMin] + [$refclk_box xMax]) / 2.0 / $scale}]
place_pin -pin_name ref_clk -layer M7 -location [list $refclk_x 0] -force_to_die_boundary
