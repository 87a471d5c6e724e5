# Engine partition, functional mode
# Times in ps, loads in fF.

# core clock
create_clock -name core_clk -period 851 [get_ports clk]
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

# bank request loop
# The crossbar grants in the cycle of the request, so valid and address leave,
# pass the arbiter and come back as ready in one cycle: 200 ps for the engine
# out, 326 ps for the crossbar, 250 ps for the engine in, 50 ps of skew.
set request_out [get_ports {xbar_req_valid xbar_req_write xbar_req_addr[*]}]
set_output_delay {*}$outside -max 626 $request_out
set_output_delay {*}$outside -min 0 $request_out
set_input_delay {*}$outside -max 576 [get_ports xbar_req_ready]
set_input_delay {*}$outside -min 0 [get_ports xbar_req_ready]

# request data
# The bank's request register captures it behind the grant's multiplexer.
set_output_delay {*}$outside -max 400 [get_ports {xbar_req_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_req_wdata[*]}]

# read responses, registered at both ends
set response_in [get_ports {xbar_rsp_valid xbar_rsp_rdata[*]}]
set_input_delay {*}$outside -max 300 $response_in
set_input_delay {*}$outside -min 0 $response_in

# register port, registered at both ends
set csr_in [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -max 300 $csr_in
set_input_delay {*}$outside -min 0 $csr_in
set csr_out [get_ports {csr_ready csr_rvalid csr_rdata[*] csr_done}]
set_output_delay {*}$outside -max 300 $csr_out
set_output_delay {*}$outside -min 0 $csr_out

# synchronous reset from the top's reset synchronizer
# csr_ready follows rst_n combinationally, so the two budgets leave 226 ps
# for that path inside the engine.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test ports, a quarter of the period
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 213 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 213 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
