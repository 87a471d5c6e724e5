# Flat timing of one mode at one corner

set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {key value} {
    puts $::summary "$key $value"
    flush $::summary
    puts "flat $::mode $::corner: $key $value"
}

# A session that cannot give complete figures writes its reason and stops
# with code 2, so that the driver never takes it for a pass.
proc cannot_run {reason} {
    note status cannot
    note reason $reason
    close $::summary
    exit 2
}

# Liberty read without LEF marks the SRAMs as memories, not macros
proc is_macro {instance} {
    expr {[get_property $instance is_macro] || [get_property $instance is_memory]}
}

# read this corner's cells and macros
foreach library $::env(FLAT_LIBS) {
    if {![file readable $library]} { cannot_run "no Liberty file $library" }
    read_liberty $library
}

# link the netlists of both levels
foreach netlist $::env(FLAT_NETLISTS) {
    if {![file readable $netlist]} { cannot_run "no netlist $netlist" }
    read_verilog $netlist
}
set design $::env(FLAT_DESIGN)
if {[catch { link_design -no_black_boxes $design } linked] || $linked eq "0"} {
    cannot_run "$design does not link without black boxes: $linked"
}
note design $design
note leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# check that each block instance holds its own netlist
set blocks {}
foreach {instance spef} $::env(FLAT_BLOCKS) {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} { cannot_run "no instance $instance in $design" }
    if {![get_property $cell is_hierarchical]} {
        cannot_run "$instance is a leaf cell [get_property $cell ref_name], not a linked netlist"
    }
    lappend blocks $instance
}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    if {[get_full_name $cell] ni $blocks} {
        cannot_run "[get_full_name $cell] ([get_property $cell ref_name]) is a block with no parasitics given"
    }
}
note blocks [expr {[llength $blocks] ? [join $blocks ,] : "none"}]

# read the parasitics of each level
if {![file readable $::env(FLAT_SPEF)]} { cannot_run "no parasitics $::env(FLAT_SPEF)" }
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCKS) {
    if {![file readable $spef]} { cannot_run "no parasitics $spef" }
    read_spef -path $instance $spef
}

# count drivers without parasitics
# Drivers whose net has no load (unused inputs, the second output of an
# adder) are not in the extraction and are listed but not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set missing 0
set unloaded 0
set listing [open $out/annotation.rpt]
set text [read $listing]
close $listing
if {![regexp {Found (\d+) unannotated drivers} $text -> total]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    cannot_run "unparsed annotation report $out/annotation.rpt"
}
set unannotated [open $out/unannotated.txt w]
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        cannot_run "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr missing
        puts $unannotated "$name loads $loads"
    } else {
        incr unloaded
        puts $unannotated "$name unloaded"
    }
}
close $unannotated
if {$missing + $unloaded != $total + $partial} {
    cannot_run "$out/annotation.rpt counts [expr {$total + $partial}] drivers but lists [expr {$missing + $unloaded}]"
}
note unannotated_drivers $missing
note unloaded_drivers_skipped $unloaded
if {$missing} { cannot_run "$missing loaded drivers lack parasitics, see $out/unannotated.txt" }

# constraints of this mode, with the built trees
set ::clock_tree_built 1
if {![file readable $::env(FLAT_SDC)]} { cannot_run "no constraints $::env(FLAT_SDC)" }
if {[catch { read_sdc $::env(FLAT_SDC) } message]} { cannot_run "constraints stopped: $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
note sdc $::env(FLAT_SDC)

# check for unclocked registers and unconstrained endpoints
# The top's functional constraints cut the scan chains at the engines'
# scan_in pins. Those are hierarchical pins here, so the first scan input
# behind each one is left with no constrained path. Such endpoints are
# counted apart.
check_setup -verbose -no_clock -unconstrained_endpoints > $out/check_setup.rpt
set stream [open $out/check_setup.rpt]
set text [read $stream]
close $stream
set unclocked 0
set unconstrained 0
set listed 0
set cut 0
foreach line [split $text \n] {
    if {$line eq ""} continue
    if {[string match "  *" $line]} {
        incr listed
        foreach pattern $::env(FLAT_CUT_ENDPOINTS) {
            if {[string match $pattern [string trim $line]]} {
                incr cut
                break
            }
        }
        continue
    }
    if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> unclocked]} continue
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained]} continue
    cannot_run "unparsed line in $out/check_setup.rpt: $line"
}
if {$listed != $unclocked + $unconstrained} {
    cannot_run "$out/check_setup.rpt counts [expr {$unclocked + $unconstrained}] items but lists $listed"
}
note unclocked_pins $unclocked
note unconstrained_endpoints [expr {$unconstrained - $cut}]
note unconstrained_cut $cut

# worst slack and failing endpoints
foreach {side key} {max setup min hold} {
    note ${key}_worst_ps [format %.2f [worst_slack -$side]]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance input_pin} \
        -digits 2 > $out/${key}_worst.rpt
    report_checks -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 \
        -format end -digits 2 > $out/${key}_failing.rpt
    set failing {}
    set stream [open $out/${key}_failing.rpt]
    while {[gets $stream line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+) .* (-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} {
            cannot_run "unparsed line in $out/${key}_failing.rpt: $line"
        }
        if {$slack < 0} { dict set failing $endpoint 1 }
    }
    close $stream
    if {[worst_slack -$side] < 0 && ![dict size $failing]} {
        cannot_run "negative $key slack but no failing endpoint in $out/${key}_failing.rpt"
    }
    note ${key}_failing [dict size $failing]
}
note setup_tns_ps [format %.2f [total_negative_slack -max]]
note hold_tns_ps [format %.2f [total_negative_slack -min]]

if {$unclocked} { cannot_run "$unclocked register clock pins have no clock, see $out/check_setup.rpt" }
if {$::env(FLAT_CLOCK) eq ""} {
    note status done
    close $summary
    exit 0
}

# clock insertion at every flop and macro clock pin
# Each sink is read on the rising edge at the clock's source, early and late
# with the derates, so the maximum is the latest late arrival and the minimum
# the earliest early one, as report_clock_latency gives them.
set clock_name $::env(FLAT_CLOCK)
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} { cannot_run "no clock $clock_name in $mode" }
set source [get_full_name [get_property $clock sources]]
if {$source ne $::env(FLAT_CLOCK_SOURCE)} {
    cannot_run "$clock_name starts at $source, not at $::env(FLAT_CLOCK_SOURCE)"
}
note clock "$clock_name from $source"

set sinks [open $out/clock_sinks.tsv w]
puts $sinks "pin\tkind\tearly_ps\tlate_ps\tcounted"
set latest {}
set earliest {}
set counted 0
set macro_pins 0
set left_out 0
foreach pin [all_registers -clock_pins -clock $clock_name] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set edge [string first "($clock_name ^)" $text]
    if {$edge < 0} { cannot_run "no rising $clock_name arrival at [get_full_name $pin]" }
    set line [lindex [split [string range $text $edge end] \n] 0]
    if {![regexp {\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
        cannot_run "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$rise_early ne "---"} {
        set early $rise_early
        set late $rise_late
    } else {
        set early $fall_early
        set late $fall_late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        cannot_run "no arrival at [get_full_name $pin]: $line"
    }
    set instance [get_cells -of_objects $pin]
    set kind [expr {[is_macro $instance] ? "macro" : "register"}]
    set name [get_full_name $pin]
    set skip 0
    foreach pattern $::env(FLAT_SKIP_SINKS) {
        if {[string match $pattern [get_full_name $instance]]} { set skip 1 }
    }
    puts $sinks "$name\t$kind\t$early\t$late\t[expr {$skip ? "no" : "yes"}]"
    if {$skip} {
        incr left_out
        continue
    }
    incr counted
    if {$kind eq "macro"} { incr macro_pins }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
}
close $sinks
report_clock_latency -clocks $clock_name -digits 2 > $out/clock_latency.rpt

# every clocked macro must be a sink of the tree
set macros 0
foreach instance [all_registers -cells] { incr macros [is_macro $instance] }
note sinks $counted
note macro_sinks "$macro_pins of $macros"
note sinks_left_out $left_out
if {!$counted} { cannot_run "$clock_name reaches no flop or macro" }
note insertion_max_ps [format %.2f [lindex $latest 0]]
note insertion_max_pin [lindex $latest 1]
note insertion_min_ps [format %.2f [lindex $earliest 0]]
note insertion_min_pin [lindex $earliest 1]
note skew_ps [format %.2f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
if {$macro_pins != $macros} { cannot_run "$clock_name reaches $macro_pins of $macros macros" }

# run a caller's script last, since it may change the constraints
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} { source $::env(FLAT_HOOK) }
note status done
close $summary
exit 0
