# Top level, layout
# The functional constraints with scan_en left free and the scan inputs
# timed, so that placement and repair also see the shift paths and pad them
# for hold, and with both branches of the clock switch at the engines, for
# the tree builder. Sign-off reads the two modes' own files.

set ::layout_constraints 1
source [file join [file dirname [info script]] scu_func.sdc]
unset_case_analysis [get_ports scan_en]
