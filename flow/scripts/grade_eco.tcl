# Threshold swap ECO of a speed grade
# Each task is one session at one corner, because a session with several
# corners gives generated clocks the slow corner's latency at the fast one.
#   hold   (fast corner) lists the cells on a path whose hold slack is under
#          ECO_HOLD_KEEP_PS; no step may speed them up
#   swap   (slow corner) moves cells on late paths one threshold faster
#          (RVT to LVT, LVT to SLVT) until setup meets ECO_SETUP_TARGET_PS,
#          and writes the database
#   check  (either corner) reports slack and the threshold mix
# The flavours of one cell have the same outline, pins and metal, so a swap
# changes only the threshold implant: no cell moves and no wire changes.

set task $::env(ECO_TASK)
set out $::env(ECO_REPORTS)
file mkdir $out

# design, the flavours' cells and this corner's Liberty
read_db $::env(ECO_DB)
set have_slvt [expr {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"}]
if {!$have_slvt} { read_lef -library $::env(ECO_SLVT_LEF) }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# flavour of a standard cell, or "" for macros and cells without one
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return ""
}

proc faster {master} {
    switch [flavour $master] {
        R { return [regsub {_R$} $master _L] }
        L { return [regsub {_L$} $master _SL] }
    }
    return ""
}

# worst slack of an instance's output pins
proc output_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_mix {label} {
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller] || [string match TAPCELL* $master]} { continue }
        incr cells
        set vt [flavour $master]
        if {$vt ne ""} { dict incr counts $vt }
    }
    set slvt [dict get $counts SL]
    puts [format "eco: %s cells %d, LVT %d, RVT %d, SLVT %d (%.2f%%)" $label $cells \
        [dict get $counts L] [dict get $counts R] $slvt [expr {100.0 * $slvt / $cells}]]
}

# endpoints under a hold slack, worst first, as name and slack in ps
proc hold_ends {file bound} {
    set stream [open $file w]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $bound] {
        puts $stream "[get_full_name [$path_end pin]]\t[format %.2f [$path_end slack]]"
        incr count
    }
    close $stream
    return $count
}

proc slack_line {label} {
    puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

if {$task eq "hold"} {
    # cells that hold leaves under the bound
    set bound $::env(ECO_HOLD_KEEP_PS)
    set kept {}
    foreach inst [get_cells *] {
        if {[flavour [get_property $inst ref_name]] eq ""} { continue }
        if {[output_slack $inst slack_min] < $bound} { lappend kept [get_full_name $inst] }
    }
    set stream [open $::env(ECO_HOLD_LIST) w]
    puts $stream [join $kept \n]
    close $stream
    slack_line "fast corner before the swap:"
    puts "eco: [llength $kept] cells on paths with hold slack under $bound ps at the fast corner"
    set ends [hold_ends $out/hold_ends_before.tsv $bound]
    puts "eco: $ends endpoints with hold slack under $bound ps at the fast corner"
    exit
}

if {$task eq "check"} {
    slack_line "$::env(ECO_CORNER) after the swap:"
    vt_mix "after the swap:"
    if {$::env(ECO_CORNER) eq "BC"} {
        set bound $::env(ECO_HOLD_KEEP_PS)
        set ends [hold_ends $out/hold_ends_after.tsv $bound]
        puts "eco: $ends endpoints with hold slack under $bound ps at the fast corner"
    }
    report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends_$::env(ECO_CORNER).txt
    report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends_$::env(ECO_CORNER).txt
    report_checks -path_delay max -digits 1 > $out/setup_worst_$::env(ECO_CORNER).txt
    report_checks -path_delay min -digits 1 > $out/hold_worst_$::env(ECO_CORNER).txt
    exit
}

# cells that stay as they are
# Clock tree cells, clock gates and registers keep their flavour, so that
# no clock arrival moves; so do the cells that the fast corner listed.
set frozen [dict create]
set stream [open $::env(ECO_HOLD_LIST)]
foreach name [split [read $stream] \n] {
    if {$name ne ""} { dict set frozen $name 1 }
}
close $stream
set held_for_hold [dict size $frozen]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $inst ref_name]]} {
        dict set frozen $name 1
        continue
    }
    foreach term [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] eq "CLOCK"} { dict set frozen $name 1 }
    }
}
slack_line "slow corner before the swap:"
vt_mix "before the swap:"
puts "eco: [dict size $frozen] cells held, $held_for_hold of them for hold"

# swap passes
# Each pass takes every cell on a path under the target one flavour faster,
# then times again; a cell can go from RVT to SLVT in two passes.
set target $::env(ECO_SETUP_TARGET_PS)
set swapped [dict create]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target] {
        foreach pin [[$path_end path] pins] {
            set inst [get_cells -of_objects $pin]
            if {$inst eq ""} { continue }
            set name [get_full_name $inst]
            if {[dict exists $frozen $name]} { continue }
            dict set candidates $name $inst
        }
    }
    set moves 0
    dict for {name inst} $candidates {
        set master [get_property $inst ref_name]
        set next [faster $master]
        if {$next eq ""} { continue }
        replace_cell $inst $next
        dict set swapped $name $next
        incr moves
    }
    sta::delays_invalid
    slack_line "pass $pass, $moves cells swapped:"
    if {$moves == 0 || [worst_slack -max] >= $target} { break }
}

# record and write
set stream [open $::env(ECO_SWAP_LIST) w]
foreach name [lsort [dict keys $swapped]] { puts $stream "$name [dict get $swapped $name]" }
close $stream
vt_mix "after the swap:"
puts "eco: [dict size $swapped] cells swapped in all"
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends_after.txt
report_checks -path_delay max -digits 1 > $out/setup_worst_after.txt
write_db $::env(ECO_OUT)
