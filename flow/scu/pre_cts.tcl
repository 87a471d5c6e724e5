# Before the clock tree, top level
# The clock wires are priced as at every level. The placement regions have
# placed the refill engine and the ring stations by now; from the tree on
# they would only keep new cells out of them: the tree builder set the leaf
# buffers of the refill engine's flops just outside its region, at the south
# end of their 50 um clusters, and legalization moved repair buffers to the
# region's edges (runs/top-place.rst, top-21). They are dropped here.
source $::env(FLOW_DIR)/scripts/pre_cts.tcl

set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr members
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "dropped region $name and its group of $members cells"
}
