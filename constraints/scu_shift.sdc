# Top level, scan shift mode
# Times in ps, loads in fF.

# PLL reference, which also runs the core tree through the clock switch
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# PLL output
# test_mode cuts CLKOUT's branch of the switch; CLKOUT still clocks the
# switch's own enable synchronizer.
create_clock -name core_clk -period 10000 [get_pins u_pll/CLKOUT]

# core tree behind the switch's reference gate
# The core tree is about 500 ps later than the reference flops. Chains pass
# between the two trees only through lock-up latches, and every functional
# path between them passes a synchronizer, so the core tree is a clock of its
# own here as in functional mode.
set ref_gate [get_pins -quiet u_core_clock_mux.u_ref_gate.u_icg/GCLK]
if {![llength $ref_gate]} { set ref_gate [get_pins u_core_clock_mux/u_ref_gate/u_icg/GCLK] }
create_generated_clock -name core_ref_clk -source [get_ports ref_clk] -master_clock ref_clk \
    -divide_by 1 $ref_gate

# forwarded AXI clock, from the core tree
create_generated_clock -name axi_aclk -source $ref_gate -master_clock core_ref_clk \
    -divide_by 1 [get_ports axi_aclk]

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode on
# scan_en stays free, so that both shift and capture cycles are timed.
set_case_analysis 1 [get_ports test_mode]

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

# crossings between the trees
# As in functional mode, each crossing passes a synchronizer, the register
# bridge's handshake or a lock-up latch, so it is bounded to the period
# without clock latency and has no hold check.
set clocks(core) [get_clocks {core_ref_clk axi_aclk}]
set clocks(ref) [get_clocks ref_clk]
set clocks(fab) [get_clocks fab_clk]
set clocks(pll) [get_clocks core_clk]
foreach {from to} {core ref core fab core pll ref fab ref pll fab pll} {
    # bound the crossing to the shift period, one way
    set_max_delay -ignore_clock_latency 10000 -from $clocks($from) -to $clocks($to)
    # bound the crossing to the shift period, the other way
    set_max_delay -ignore_clock_latency 10000 -from $clocks($to) -to $clocks($from)
    # no hold check across the asynchronous trees, one way
    set_false_path -hold -from $clocks($from) -to $clocks($to)
    # no hold check across the asynchronous trees, the other way
    set_false_path -hold -from $clocks($to) -to $clocks($from)
}

# PLL lock
# LOCK changes with no relation to any clock and enters synchronizers only.
set_max_delay -ignore_clock_latency 10000 -from [get_pins u_pll/LOCK]

# reset assertion through the synchronizers
# In test mode the resets bypass the synchronizers and are timed as data
# from their ports; the clear arc of the synchronizer flops is not timed.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQN*]

# every port at a quarter of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_ref_clk]
set reference [at_mean_arrival ref_clk]
set fabric [at_mean_arrival fab_clk]

# AXI4 manager, against the forwarded clock at its pin
set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
    axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_aresetn axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
    axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
    axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay -clock axi_aclk -max 2500 $axi_in
set_input_delay -clock axi_aclk -min 0 $axi_in
set_output_delay -clock axi_aclk -max 2500 $axi_out
set_output_delay -clock axi_aclk -min 0 $axi_out

# fabric ports: AHB-Lite, ring bus, interrupt, fabric reset, fabric chains
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
    ahb_hready ring_in_data[*] ring_in_ctrl[*] fab_rst_n scan_in[10] scan_in[11]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ring_out_data[*] ring_out_ctrl[*]
    irq scan_out[10] scan_out[11]}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# reference ports: its reset and the ends of chains 8 and 9
set_input_delay {*}$reference -max 2500 [get_ports ref_rst_n]
set_input_delay {*}$reference -min 0 [get_ports ref_rst_n]
set_output_delay {*}$reference -max 2500 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[8] scan_out[9]}]

# core ports: its reset, the chains through the engines and the starts of 8 and 9
set core_in [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# scan enable, to the flops of all three trees
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$reference -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$reference -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
