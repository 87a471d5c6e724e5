# Top level, functional mode
# Times in ps, loads in fF.

# core clock from the PLL
# It passes the clock switch in u_core_clock_mux to the core tree and the
# forwarded axi_aclk. CORE_PERIOD_PS selects the speed grade: 851 ps for
# 1.175 GHz, the default, or 769 ps for 1.3 GHz.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 851
}
create_clock -name core_clk -period $core_period [get_pins u_pll/CLKOUT]

# fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]

# PLL reference
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# reference through the clock switch
# In functional mode the switch may also run the core on the reference while
# the PLL locks. Behind the switch's reference gate the reference is a clock of
# its own, physically exclusive with core_clk at the switch, so that core
# paths are not timed between the two branches.
# The gate is found by its flat name in the layout, by its module path in
# synthesis.
set ref_gate [get_pins -quiet u_core_clock_mux.u_ref_gate.u_icg/GCLK]
if {![llength $ref_gate]} { set ref_gate [get_pins u_core_clock_mux/u_ref_gate/u_icg/GCLK] }
create_generated_clock -name core_ref_clk -source [get_ports ref_clk] -master_clock ref_clk \
    -divide_by 1 $ref_gate

# forwarded AXI clock
create_generated_clock -name axi_aclk -source [get_pins u_pll/CLKOUT] -master_clock core_clk \
    -divide_by 1 [get_ports axi_aclk]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two branches of the clock switch never drive the core together
set_clock_groups -physically_exclusive -group {core_clk axi_aclk} -group {core_ref_clk}

# engines on the PLL's branch alone
# The engines' pins are timed under core_clk only. On the reference branch
# they have twelve times as long, and a block pin behind the switch would
# otherwise be a crossing between the two branches to the crossing checks.
# The layout leaves both branches at the engines: with the reference stopped
# there, the tree builder no longer counted the engines' own insertion.
if {![info exists ::layout_constraints] || !$::layout_constraints} {
    set_sense -type clock -stop_propagation -clocks [get_clocks core_ref_clk] [get_pins u_engine_*/clk]
}

# test controls held off
# Scan, the reset bypass and the test enables of the clock gates act only in
# shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# banks with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# crossings between the asynchronous clocks
# Every crossing passes a two-flop synchronizer or the register bridge's
# four-phase handshake, so each is bounded to the shorter period of the pair
# without clock latency, and has no hold check.
set core_clocks [get_clocks {core_clk core_ref_clk axi_aclk}]
set_max_delay -ignore_clock_latency $core_period -from $core_clocks -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to $core_clocks
set_max_delay -ignore_clock_latency $core_period -from $core_clocks -to [get_clocks ref_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to $core_clocks
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fab_clk] -to [get_clocks ref_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks fab_clk]
set_false_path -hold -from $core_clocks -to [get_clocks {fab_clk ref_clk}]
set_false_path -hold -from [get_clocks {fab_clk ref_clk}] -to $core_clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fab_clk]

# PLL lock
# LOCK changes with no relation to any clock and enters synchronizers only;
# its wire is bounded like a crossing.
set_max_delay -ignore_clock_latency 1000 -from [get_pins u_pll/LOCK]

# asynchronous resets
# Each reset is asserted at once and released through its domain's reset
# synchronizer, so its wire is bounded like a crossing. The bound is two core
# periods, because the test-mode bypass of each synchronizer is an AO22 cell,
# and test_mode = 0 does not cut its arc from the reset port, so paths from
# the ports through the bypass to the synchronous resets of the domain stay.
set reset_ports [get_ports {ref_rst_n core_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $reset_ports
set_false_path -hold -from $reset_ports

# reset assertion through the synchronizers
# A reset reaches the domain's synchronous resets through the clear arc of its
# synchronizer at any time, on purpose; the flops take it at the next edges
# while it is held. The arc is not timed; the release is, through the
# synchronizer's data path. Only the reset synchronizers use flops with a
# clear.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQN*]

# scan inputs of the engines
# With scan_en at 0 nothing inside an engine captures scan_in, but the
# engine's views ignore scan_en, so the engines' scan inputs are cut here;
# they lie behind the clock switch but are block pins to the crossing checks.
# Shift mode times them. The scan flops' own SI pins stay timed in this mode,
# as short paths within one clock; the layout pads them for hold. Proof that
# nothing reads scan_in with scan_en low: flow/scripts/prove_scan_cut.tcl
# (make prove-scan-cut-top and prove-scan-cut-engine).
if {![info exists ::layout_constraints] || !$::layout_constraints} {
    set_disable_timing [get_pins u_engine_*/scan_in*]
}

# port budgets against the mean register arrival
source /opt/signoff/sdc.tcl

# AXI4 manager, against the forwarded clock at its pin
set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
    axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_aresetn axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
    axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
    axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay -clock axi_aclk -max 300 $axi_in
set_input_delay -clock axi_aclk -min 0 $axi_in
set_output_delay -clock axi_aclk -max 300 $axi_out
set_output_delay -clock axi_aclk -min 0 $axi_out

# AHB-Lite register port
set fabric [at_mean_arrival fab_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 550 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 550 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# passing ring bus
set ring_in [get_ports {ring_in_data[*] ring_in_ctrl[*]}]
set ring_out [get_ports {ring_out_data[*] ring_out_ctrl[*]}]
set_input_delay {*}$fabric -max 450 $ring_in
set_input_delay {*}$fabric -min 0 $ring_in
set_output_delay {*}$fabric -max 450 $ring_out
set_output_delay {*}$fabric -min 0 $ring_out

# interrupt, a quarter of the fabric period
set_output_delay {*}$fabric -max 250 [get_ports irq]
set_output_delay {*}$fabric -min 0 [get_ports irq]

# test and scan ports, a quarter of the period of the chain's own tree
# Chains 0 to 9 start on the core tree, 8 and 9 end on the reference tree, and
# 10 and 11 run on the fabric tree.
set core [at_mean_arrival core_clk]
set quarter [expr {int(ceil($core_period / 4.0))}]
set reference [at_mean_arrival ref_clk]
set core_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $quarter $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $quarter $core_out
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$reference -max 2500 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$fabric -max 250 [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10] scan_in[11]}]
set_output_delay {*}$fabric -max 250 [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10] scan_out[11]}]
