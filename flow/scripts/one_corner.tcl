# Timing of one stage at one corner
# One session holds one corner only, because a session with several gives
# every view the slow corner's clock-to-output. CORNER_TASK is report (slack
# and failing paths), views (Liberty, and the LEF abstract when asked) or
# constraints (the mode's SDC as read on the database).

set corner $::env(CORNER_NAME)
set out $::env(CORNER_OUT)
file mkdir $out

# design and this corner's cells
read_db $::env(CORNER_DB)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl

# wires from extraction where given, else from the global routes or the
# placement
if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
} elseif {[catch { estimate_parasitics -global_routing }]} {
    puts "no global routes: wires estimated from the placement"
    estimate_parasitics -placement
}

# constraints, with the tree's latencies once it is built
set ::clock_tree_built $::env(CORNER_TREE)
set ::views_without_driver [expr {$::env(CORNER_TASK) eq "views"}]
set sdc $::env(CORNER_SDC)

# drop the port drivers for the views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the constraints without
# set_driving_cell. The copy lies in the output folder.
if {$::views_without_driver} {
    set stream [open $sdc]
    set lines [split [read $stream] \n]
    close $stream
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of [file tail $sdc]"
    set sdc $out/[file rootname [file tail $sdc]]_without_driver.sdc
    set stream [open $sdc w]
    puts -nonewline $stream [join $kept \n]
    close $stream
}
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

if {$::env(CORNER_TASK) eq "report"} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    set report [open $out/summary_$corner.txt w]
    puts $report "corner $corner"
    puts $report "setup_worst_ps [format %.1f $setup]"
    puts $report "setup_tns_ps [format %.1f $tns]"
    puts $report "hold_worst_ps [format %.1f $hold]"
    close $report
    report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends_$corner.txt
    report_checks -path_delay max -digits 1 > $out/setup_worst_$corner.txt
    report_checks -path_delay min -digits 1 > $out/hold_worst_$corner.txt
    report_clock_skew > $out/skew_$corner.txt
    if {[info exists ::env(CORNER_HOOK)] && $::env(CORNER_HOOK) ne ""} {
        source $::env(CORNER_HOOK)
    }
    puts "corner $corner: setup [format %.1f $setup] ps, tns [format %.1f $tns] ps, hold [format %.1f $hold] ps"
} elseif {$::env(CORNER_TASK) eq "constraints"} {
    write_sdc -digits 4 $::env(CORNER_SDC_OUT)
    puts "wrote $::env(CORNER_SDC_OUT)"
} else {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(CORNER_LIBRARY) $out/$::env(CORNER_LIBRARY).lib
    puts "wrote $out/$::env(CORNER_LIBRARY).lib"
    if {[info exists ::env(CORNER_LEF)] && $::env(CORNER_LEF) ne ""} {
        write_abstract_lef -bloat_occupied_layers $::env(CORNER_LEF)
        puts "wrote $::env(CORNER_LEF)"
    }
}
