# Final slack by corner

set spef $::env(RESULTS_DIR)/6_final.spef
set summary $::env(REPORTS_DIR)/6_final_corners.txt
if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
}

# read the parasitics into every corner
# The stock report reads them once, which left the fast corner's hold a few
# ps away from sign-off's.
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
}

# write the worst slack of each corner
set report [open $summary w]
foreach corner [sta::corners] {
    set name [$corner name]
    set setup [worst_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    set tns [total_negative_slack -max -corner $name]
    set line [format "corner %s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $name $setup $tns $hold]
    puts $report $line
    puts $line
}
close $report

# write the worst paths of each corner
foreach corner [sta::corners] {
    set name [$corner name]
    report_checks -path_delay max -corner $name -digits 1 > $::env(REPORTS_DIR)/6_final_setup_$name.txt
    report_checks -path_delay min -corner $name -digits 1 > $::env(REPORTS_DIR)/6_final_hold_$name.txt
}
puts "wrote $summary"
