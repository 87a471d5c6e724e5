# Scan flop swap
# Each rising-edge flop becomes the scan flop of the same drive and flavour,
# with SE on scan_en. SI stays open until the chains are stitched by place.
# The kit's scan flops have QN only and no reset, like the DFFHQN cells that
# synthesis maps to, so the function is unchanged while scan_en is low.

set block [ord::get_db_block]
set db [ord::get_db]

# find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan_swap: the design has no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# collect the flops to swap
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set candidates {}
set excluded 0
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} {
            incr excluded
        } else {
            lappend candidates [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
        }
    } elseif {[[$inst getMaster] isSequential]} {
        dict incr others $master
    }
}

# swap each flop, keeping its name and nets
foreach candidate $candidates {
    lassign $candidate inst scan_master
    set master [$db findMaster $scan_master]
    if {$master eq "NULL"} { error "scan_swap: no master $scan_master" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
}

puts "scan swap: [llength $candidates] flops swapped, $excluded left off the chains by name"
dict for {master count} $others {
    puts "scan swap: $count $master left as they are"
}
