# Pin rows along the die edge

# Return the ports whose names match a pattern, buses in bit order.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} { lappend names $name }
    }
    return [lsort -command compare_port_names $names]
}

proc compare_port_names {a b} {
    set base_a $a
    set base_b $b
    set bit_a -1
    set bit_b -1
    regexp {^(.*)\[(\d+)\]$} $a -> base_a bit_a
    regexp {^(.*)\[(\d+)\]$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {$bit_a - $bit_b}]
}

# Place ports evenly along one edge between two offsets, in list order.
# Offsets count from the west end of the north and south edges and from the
# south end of the east and west edges.
proc place_pin_row {ports edge layer from to} {
    if {![llength $ports]} { error "place_pin_row: no ports for the $edge edge" }
    set die [[ord::get_db_block] getDieArea]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set xl [expr {[$die xMin] / $scale}]
    set yl [expr {[$die yMin] / $scale}]
    set xh [expr {[$die xMax] / $scale}]
    set yh [expr {[$die yMax] / $scale}]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            north { set location [list [expr {$xl + $along}] $yh] }
            south { set location [list [expr {$xl + $along}] $yl] }
            east  { set location [list $xh [expr {$yl + $along}]] }
            west  { set location [list $xl [expr {$yl + $along}]] }
            default { error "place_pin_row: unknown edge $edge" }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "placed $count pins on the $edge edge, $layer, from $from to $to um"
}
