# Port buffer ECO on a routed database

# read the routed design at the slow corner
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# find output ports without a buffer of their own
# Scan stitching after placement can hang a chain's last flop, which also
# feeds logic, straight on a scan output, so that port has no buffer of its own.
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    set driver_master [[[lindex $pins 0] getInst] getMaster]
    if {[llength $pins] == 1 && [string match "BUF*" [$driver_master getName]]} continue
    lappend unbuffered [$bterm getName]
}
puts "eco: [llength $unbuffered] output ports without a buffer of their own: $unbuffered"

# take the fillers out and lock every placed cell, so that only the new
# buffers move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# put a buffer between each such port and its net, inside the core next to
# the port's pin
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]
set touched {}
set index 0
foreach port $unbuffered {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [get_ports $port] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
    lappend touched [$net getName] [[$bterm getNet] getName]
    puts "eco: buffered $port"
    incr index
}

# legalize the new buffers, then release the other cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# reroute the touched nets
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# fill the rows again and join the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
