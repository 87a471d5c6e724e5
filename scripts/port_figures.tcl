# Timing figures at the top's interface ports
# Sourced into a linked, constrained session of the top, either flat with both
# levels or on the top's Liberty model in a wrapper. PORT_FIGURES names the
# output file (else port_figures.tsv in FLAT_OUT), PORT_AXI_CLOCK the clock
# that the AXI ports are measured against. Every port gets a delay of 0 against its clock, so that each figure
# is what the model's arc holds: setup and hold without the uncertainty, and
# the latest and earliest clock-to-output from the clock's edge at its own pin.

if {[info exists ::env(PORT_FIGURES)]} {
    set figures_file $::env(PORT_FIGURES)
} else {
    set figures_file $::env(FLAT_OUT)/port_figures.tsv
}
set axi_clock $::env(PORT_AXI_CLOCK)
set setup_uncertainty 25.0
set hold_uncertainty 8.0

# ports by interface
set port_groups [list \
    ahb_in fab_clk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
    ahb_out fab_clk {ahb_hreadyout ahb_hresp ahb_hrdata[*]} \
    ring_in fab_clk {ring_in_data[*] ring_in_ctrl[*]} \
    ring_out fab_clk {ring_out_data[*] ring_out_ctrl[*]} \
    axi_in $axi_clock {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*]
        axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid} \
    axi_out $axi_clock {axi_aresetn axi_awaddr[*] axi_awlen[*] axi_awvalid axi_wdata[*] axi_wlast axi_wvalid
        axi_bready axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]

# worst path of one port and transition, or nothing
proc worst_path {side direction port transition} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $side -${transition}_from $port]
    } else {
        set paths [find_timing_paths -path_delay $side -${transition}_to $port]
    }
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}

# one line a port and transition
# Inputs and outputs are measured apart, with no delay on the other side, so
# that a path from an input straight to an output counts for neither.
set stream [open $figures_file w]
puts $stream "group\tport\ttransition\tclock\tsetup_or_late_ps\thold_or_early_ps"
set counted 0
foreach direction {in out} {
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    foreach {group clock patterns} $port_groups {
        if {![string match *_$direction $group]} continue
        set ports [get_ports $patterns]
        if {$direction eq "in"} {
            set_input_delay 0 -clock $clock $ports
        } else {
            set_output_delay 0 -clock $clock $ports
            set_load 4 $ports
        }
    }
    foreach {group clock patterns} $port_groups {
        if {![string match *_$direction $group]} continue
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                set late [worst_path max $direction $port $transition]
                set early [worst_path min $direction $port $transition]
                if {$late eq "" || $early eq ""} {
                    puts $stream "$group\t$name\t$transition\t$clock\tuntimed\tuntimed"
                    continue
                }
                set first [expr {$period - $setup_uncertainty - [get_property $late slack]}]
                if {$direction eq "in"} {
                    set second [expr {-[get_property $early slack] - $hold_uncertainty}]
                } else {
                    set second [expr {[get_property $early slack] + $hold_uncertainty}]
                }
                puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $group $name $transition $clock $first $second]
                incr counted
            }
        }
    }
}
close $stream
puts "port figures: $counted port transitions written to $figures_file"
