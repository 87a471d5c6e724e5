# Top level, layout
# The functional constraints with scan_en left free and the scan inputs
# timed, so that placement and repair also see the shift paths and pad them
# for hold, with the reset ports timed for hold as in shift mode, and with both branches of the clock switch at the engines, for
# the tree builder. Sign-off reads the two modes' own files.

set ::layout_constraints 1
source [file join [file dirname [info script]] scu_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan enable timed for hold only
# Left free, scan_en reaches every scan flop's SE pin within one functional
# period and missed setup by 420 ps after the tree, so the repair went by
# those ends and stopped short on the real ones (grid-4). The functional
# mode holds scan_en at 0 and shift mode times it at the 10 ns shift period,
# both in sign-off's own files, so the layout drops only its setup check.
set_false_path -setup -from [get_ports scan_en]

# reset releases timed for hold as in shift mode
# Shift mode times each reset port into its synchronizer against the port's
# own tree, where the functional constraints have no hold check. Without it
# the fabric synchronizer's removal check missed by 25 ps in shift mode
# (top-14), so the layout pads these ends too. ref_rst_n is left out: here
# the reference clock also reaches the core's registers through the switch,
# so its mean arrival does not stand for the reference tree. Its release met
# removal by 99 ps in top-14 and misses by 4.7 ps at FF in top-15.
source /opt/signoff/sdc.tcl
foreach {port clock} {fab_rst_n fab_clk core_rst_n core_clk} {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}
