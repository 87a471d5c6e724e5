# Netlist of a layout database
read_db $::env(NETLIST_DB)

# leave out masters without signal pins (tap and fill cells)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

# write the netlist
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT) without [llength $physical] physical masters"
