# Scan chain stitch by place
# The scan flops of each clock tree are ordered along a serpentine over the
# die and cut into chains of near equal length; chain i runs from scan_in[i]
# to scan_out[i]. A chain inverts at every flop, since the scan flops have QN
# only. SCAN_GROUPS gives, for each chain, the trees whose flops it takes, in
# order, as chain:tree,tree; without it every chain takes every flop. Where a
# chain passes from one tree to the next, a lock-up latch on the first tree's
# clock holds the data for half a period, because the trees' insertion delays
# differ by far more than a hold margin.

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set band_height [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 10.0}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Name the clock tree of a flop: the port its clock comes from, or core when
# it comes from the core clock switch. Buffers, inverters and clock gates are
# passed on the way up.
proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return none }
        set cell [$driver getInst]
        if {[string match u_core_clock_mux.* [$cell getName]]} { return core }
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

# net on an output pin, made if missing
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# net of a port, made if missing
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# sort flops along the serpentine: bands of rows, alternate bands reversed
proc serpentine {block flops band_height} {
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $scale / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed { lindex $item 2 }]
}

# collect the scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan_stitch: [$inst getName] is stitched already" }
    dict lappend trees [clock_tree_of $inst] $inst
}
dict for {tree flops} $trees {
    puts "scan stitch: [llength $flops] scan flops on the $tree tree"
}

# chains and the trees they take
set chains {}
if {[info exists ::env(SCAN_GROUPS)] && $::env(SCAN_GROUPS) ne ""} {
    foreach entry $::env(SCAN_GROUPS) {
        lassign [split $entry :] chain list
        dict set chains $chain [split $list ,]
    }
} else {
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        dict set chains $chain [dict keys $trees]
    }
}
set unused [dict keys $trees]
dict for {chain list} $chains {
    foreach tree $list { set unused [lsearch -all -inline -not -exact $unused $tree] }
}
foreach tree $unused {
    puts "scan stitch: [llength [dict get $trees $tree]] flops on the $tree tree stay off the chains"
}

# share each tree's flops among the chains that take it
set parts {}
foreach tree [dict keys $trees] {
    set takers {}
    dict for {chain list} $chains { if {$tree in $list} { lappend takers $chain } }
    if {![llength $takers]} continue
    set order [serpentine $block [dict get $trees $tree] $band_height]
    set total [llength $order]
    set count [llength $takers]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        dict set parts [lindex $takers $index] $tree [lrange $order $first $last]
    }
}

# Start each chain at its flop nearest the chain's scan input, so that the
# input's wire stays short: the chain's first part is rotated to begin there,
# which leaves one longer step inside the chain, timed only in shift mode.
proc distance_to_port {block inst port} {
    set bterm [$block findBTerm $port]
    lassign [$inst getLocation] x y
    set best 1e30
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
    return $best
}
dict for {chain list} $chains {
    set first_tree [lindex $list 0]
    if {![dict exists $parts $chain $first_tree]} continue
    set flops [dict get $parts $chain $first_tree]
    if {[llength $flops] < 2} continue
    set port "scan_in\[$chain\]"
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set distance [distance_to_port $block [lindex $flops $index] $port]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    dict set parts $chain $first_tree [concat [lrange $flops $nearest end] [lrange $flops 0 [expr {$nearest - 1}]]]
}

# stitch each chain, tree after tree
set latches 0
dict for {chain list} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    set last_flop NULL
    foreach tree $list {
        if {![dict exists $parts $chain $tree]} continue
        set flops [dict get $parts $chain $tree]
        if {![llength $flops]} continue
        if {$last_flop ne "NULL"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$tree"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            lassign [$last_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous [output_net $block [$latch findITerm Q] "scan_lockup_${chain}_${tree}_q"]
            incr latches
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block [$inst findITerm QN] "scan_chain_${chain}_$length"]
            set last_flop $inst
            incr length
        }
    }

    # drive the scan output from the chain's end in place of its tie cell
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        set iterms [$old_net getITerms]
        if {![llength [$old_net getBTerms]] && [llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
    }
    $out_port connect $previous
    puts "scan chain $chain: $length flops, trees [join $list {, }]"
}
puts "scan stitch: $latches lock-up latches"
