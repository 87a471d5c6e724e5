# Engine pins
# Every port faces the spine (north edge at R0), the bank port, the test pins
# and the clock at the inner (north-east) corner, where the top's channel
# between the engines leads to the test pins on the die's south edge. The west
# 45% of the edge stays free of pins: at the top it lies under the PLL's
# keep-out in the south-west copy.

source $::env(FLOW_DIR)/scripts/pin_rows.tcl

set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# test ports
set test_ports [concat [ports_matching scan_in*] [ports_matching scan_out*] \
    [ports_matching test_mode] [ports_matching scan_en]]
place_pin_row $test_ports north M5 [expr {$width - 7.0}] [expr {$width - 3.0}]

# register port and reset
set csr_ports [concat [ports_matching rst_n] [ports_matching csr_valid] [ports_matching csr_ready] \
    [ports_matching csr_write] [ports_matching csr_addr*] [ports_matching csr_wdata*] \
    [ports_matching csr_rvalid] [ports_matching csr_rdata*] [ports_matching csr_done]]
place_pin_row $csr_ports north M5 [expr {0.46 * $width}] [expr {0.56 * $width}]

# bank port, write and read data bit by bit, then the request controls
set write_data [ports_matching xbar_req_wdata*]
set read_data [ports_matching xbar_rsp_rdata*]
set bank_ports {}
foreach write $write_data read $read_data { lappend bank_ports $write $read }
lappend bank_ports {*}[ports_matching xbar_rsp_valid] {*}[ports_matching xbar_req_addr*] \
    {*}[ports_matching xbar_req_write] {*}[ports_matching xbar_req_valid] {*}[ports_matching xbar_req_ready]
place_pin_row $bank_ports north M5 [expr {0.57 * $width}] [expr {$width - 8.0}]

# clock at the inner corner
place_pin -pin_name clk -layer M5 -location [list [expr {$width - 1.5}] \
    [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]] \
    -force_to_die_boundary
