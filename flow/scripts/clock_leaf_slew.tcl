# Clock slew at each leaf of the tree, at the typical corner
# Reads a routed database with its extracted parasitics and lists every
# clock-tree leaf whose worst register clock pin slew is above LEAF_SLEW_PS,
# with that pin, its slew, the leaf's driver and its sink count.
foreach lib $::env(LEAF_LIBS) { read_liberty $lib }
read_db $::env(LEAF_DB)
read_spef $::env(LEAF_SPEF)
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
set bound $::env(LEAF_SLEW_PS)

set leaves [dict create]
set pins 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr pins
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key [$net getName]
    if {![dict exists $leaves $key] || [lindex [dict get $leaves $key] 0] < $slew} {
        dict set leaves $key [list $slew [get_full_name $pin]]
    }
}
set out [open $::env(LEAF_REPORT) w]
puts $out "# leaves whose worst clock pin slew at the typical corner is above $bound ps ($pins clock pins read)"
puts $out "# slew_ps  leaf_net  driver  cell  sinks  worst_pin"
set rows {}
dict for {key value} $leaves {
    if {[lindex $value 0] > $bound} { lappend rows [list {*}$value $key] }
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew pin key
    set net [[ord::get_db_block] findNet $key]
    set driver "-"; set cell "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]; set cell [[[$iterm getInst] getMaster] getName] }
    }
    puts $out [format "%.1f  %s  %s  %s  %d  %s" $slew $key $driver $cell [expr {[llength [$net getITerms]] - 1}] $pin]
}
close $out
puts "leaf slew: [llength $rows] leaves above $bound ps, written to $::env(LEAF_REPORT)"
