# ECO on the routed top

# read the routed design at the fast corner with its extracted wires
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# find scan inputs that miss hold by the margin
# A scan input is read only in shift mode, so a delay in front of it leaves
# the functional paths as they are.
set short {}
foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $margin} { lappend short [list [get_full_name $pin] $slack] }
}
puts "eco: [llength $short] scan inputs under $margin ps of hold slack"

# find reset and scan enable pins that a port drives and that miss hold or
# removal by the margin
# These are the first stages of the reset synchronizers and the scan enables
# of flops beside the ports. Their setup and recovery checks have a whole
# reference or shift period, so a delay in front leaves them far from it.
set short_resets 0
foreach pin [get_pins -hierarchical {*/RESETN */SETN */SE}] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    set path [find_timing_paths -to $pin -path_delay min]
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] == 0} continue
    if {$slack < $margin} {
        lappend short [list [get_full_name $pin] $slack]
        incr short_resets
    }
}
puts "eco: $short_resets reset and scan enable pins under $margin ps of hold slack"

# find PLL inputs that miss hold by the margin
# DIV and RESET must hold 100 ps after REFCLK, and the reference period of
# 10 ns leaves their setup far from its limit.
set short_pll 0
foreach pin [get_pins u_pll/*] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    lappend short [list [get_full_name $pin] $slack]
    incr short_pll
}
puts "eco: $short_pll PLL inputs under $margin ps of hold slack"
foreach item $short { puts "eco:   [lindex $item 0] [format %.1f [lindex $item 1]] ps" }

# find signal ports without a buffer of their own
# Repair after the tree took the input buffer off some ports that feed one
# flop each, and sign-off wants a buffer between every port and its logic.
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[llength $pins] == 1 && [string match "BUF*" [$master getName]]} continue
    # constant outputs come straight from their tie cell
    if {[llength $pins] == 1 && [string match "TIE*" [$master getName]]} continue
    lappend bare_ports [$bterm getName]
}
puts "eco: [llength $bare_ports] ports without a buffer of their own: $bare_ports"

# take the fillers out and lock every placed cell, so that only the new
# cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# put a delay cell in front of each such scan input, beside its flop
# A pin that misses by more than one cell's delay gets a chain of them, one
# for each ECO_DELAY_STEP_PS short of the margin; without the setting every
# pin gets one.
set step 1e9
if {[info exists ::env(ECO_DELAY_STEP_PS)]} { set step $::env(ECO_DELAY_STEP_PS) }
set touched {}
set index 0
foreach item $short {
    set pin [get_pins [lindex $item 0]]
    set db_pin [sta::sta_to_db_pin $pin]
    lappend touched [[$db_pin getNet] getName]
    lassign [[$db_pin getInst] getLocation] x y

    # put the cells for a macro's pin beside the pin's present driver, so
    # that the wire into the macro keeps its path through the PLL's pin
    # corridor; the macro's own origin can lie inside its keep-out
    set driver [[$db_pin getNet] getFirstOutput]
    if {[[[$db_pin getInst] getMaster] isBlock] && $driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
    }
    set cells [expr {max(1, int(ceil(($margin - [lindex $item 1]) / $step)))}]
    for {set link 0} {$link < $cells} {incr link} {
        set suffix [expr {$link == 0 ? "" : "_$link"}]
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_delay_$index$suffix -net_name eco_hold_net_$index$suffix
        lappend touched [[$db_pin getNet] getName]
    }
    if {$cells > 1} { puts "eco:   $cells delay cells in front of [lindex $item 0]" }
    incr index
}

# put a buffer between each such port and its logic, inside the core next
# to the port's pin
set core [$block getCoreArea]
set edge_margin [ord::microns_to_dbu 1.0]
foreach port $bare_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lappend touched [$net getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge_margin), [$core xMax] - $edge_margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge_margin), [$core yMax] - $edge_margin)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]] -location $location \
            -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
    } else {
        insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins [get_ports $port] -location $location \
            -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
    }
    lappend touched [[$bterm getNet] getName]
    foreach pin [$net getITerms] { lappend touched [[$pin getNet] getName] }
    puts "eco: buffered $port"
    incr index
}

# buffer the nets that both modes hold constant
# The flow's repair leaves nets under case analysis alone, so test_mode
# reached the engines and the reset and clock bypasses from one port buffer
# at 0.67 ns of slew (grid-5). Their case is lifted, every other net and
# every cell is held, and one repair buffers them alone.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set constant_nets {}
foreach port $::env(ECO_CONSTANT_PORTS) {
    unset_case_analysis [get_ports $port]
    set port_net [[$block findBTerm $port] getNet]
    lappend constant_nets [$port_net getName]
    foreach pin [$port_net getITerms] {
        foreach out [[$pin getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend constant_nets [[$out getNet] getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[lsearch -exact $constant_nets [$net getName]] < 0} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -verbose
foreach net [$block getNets] { $net setDoNotTouch 0 }
set repair_cells 0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $before [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
    incr repair_cells
    incr index
}
puts "eco: $repair_cells cells buffer the constant nets [lsort -unique $constant_nets]"

# delay the clock of named sinks that the tree reaches earliest
# The tree builder hangs a few sinks on early branches; a buffer in front of
# such a clock pin brings it into the spread of the other sinks.
foreach name $::env(ECO_CLOCK_DELAY_PINS) {
    set pin [get_pins $name]
    if {![llength $pin]} { error "eco: no clock pin $name" }
    set db_pin [sta::sta_to_db_pin $pin]
    lappend touched [[$db_pin getNet] getName]
    lassign [[$db_pin getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_delay_$index -net_name eco_clock_net_$index
    lappend touched [[$db_pin getNet] getName]
    puts "eco: delayed the clock of $name"
    incr index
}

# legalize the new cells, then release the other cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# reroute the touched nets
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# fill the rows again and join the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT) with $index new cells"
