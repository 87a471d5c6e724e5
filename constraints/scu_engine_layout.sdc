# Engine partition, layout
# The functional constraints with scan_en left free, so that placement and
# repair also see the shift paths and pad them for hold. Sign-off reads the
# two modes' own files.

source [file join [file dirname [info script]] scu_engine_func.sdc]
unset_case_analysis [get_ports scan_en]
