# Engine partition, functional mode
# Times in ps, loads in fF.

# core clock of the speed grade
# CORE_PERIOD_PS selects the grade: 851 ps for 1.175 GHz, the default, or
# 769 ps for 1.3 GHz.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 851
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls held off
# Scan and the test mode of the clock gates are exercised only in shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The abstract views are written with views_without_driver set, because the
# driver's delay would otherwise be counted into every arc of the views.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# budgets outside the engine by grade, in ps
# At 769 ps the engine gives up 40 ps of the request loop's way out and
# 40 ps of its way in, to leave the top's crossbar and skew 374 ps, and the
# reset input gives 50 ps to the engine.
set grade_budgets [dict create \
    851 {request_out 626 ready_in 576 wdata_out 400 registered 300 reset_in 300} \
    769 {request_out 584 ready_in 534 wdata_out 400 registered 300 reset_in 250}]
if {![dict exists $grade_budgets $core_period]} {
    error "no engine port budgets for a core period of $core_period ps"
}
set budget [dict get $grade_budgets $core_period]
set quarter [expr {int(ceil($core_period / 4.0))}]

# bank request loop
# The crossbar grants in the cycle of the request, so valid and address leave,
# pass the arbiter and come back as ready in one cycle. At 851 ps that is
# 200 ps for the engine out, 326 ps for the crossbar, 250 ps for the engine
# in and 50 ps of skew; at 769 ps it is 160, 374 with the skew, and 210.
set request_out [get_ports {xbar_req_valid xbar_req_write xbar_req_addr[*]}]
set_output_delay {*}$outside -max [dict get $budget request_out] $request_out
set_output_delay {*}$outside -min 0 $request_out
set_input_delay {*}$outside -max [dict get $budget ready_in] [get_ports xbar_req_ready]
set_input_delay {*}$outside -min 0 [get_ports xbar_req_ready]

# request data
# The bank's request register captures it behind the grant's multiplexer.
set_output_delay {*}$outside -max [dict get $budget wdata_out] [get_ports {xbar_req_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_req_wdata[*]}]

# read responses, registered at both ends
set response_in [get_ports {xbar_rsp_valid xbar_rsp_rdata[*]}]
set_input_delay {*}$outside -max [dict get $budget registered] $response_in
set_input_delay {*}$outside -min 0 $response_in

# register port, registered at both ends
set csr_in [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -max [dict get $budget registered] $csr_in
set_input_delay {*}$outside -min 0 $csr_in
set csr_out [get_ports {csr_ready csr_rvalid csr_rdata[*] csr_done}]
set_output_delay {*}$outside -max [dict get $budget registered] $csr_out
set_output_delay {*}$outside -min 0 $csr_out

# synchronous reset from the top's reset synchronizer
# csr_ready follows rst_n combinationally, so the two budgets leave 226 ps
# for that path inside the engine at 851 ps and 194 ps at 769 ps.
set_input_delay {*}$outside -max [dict get $budget reset_in] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test ports, a quarter of the period
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $quarter $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $quarter [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
