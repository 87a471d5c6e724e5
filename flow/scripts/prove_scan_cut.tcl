# Proof of the functional scan cut
# The functional constraints cut the paths through the scan flops' SI pins
# and the engines' scan_in pins. That holds if every scan flop's SE and every
# engine's scan_en is held at 0 by the constraints' own case analysis, and if
# no scan flop's next state depends on SI while SE is 0. Exits 1 otherwise.

read_db $::env(PROOF_DB)
foreach lib $::env(PROOF_LIBS) { read_liberty $lib }
read_sdc $::env(PROOF_SDC)

# scan enables of the scan flops and the engines
set scan_flops [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */SI]]
set enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
set enables [concat $enables [get_pins -quiet u_engine_*/scan_en]]
set held 0
set free {}
foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] eq "0"} { incr held } else { lappend free [get_full_name $pin] }
}
puts "scan cut: [llength $scan_flops] scan flops, $held of [llength $enables] scan enables held at 0"
foreach pin [lrange $free 0 9] { puts "scan cut: not held at 0: $pin" }

# next-state functions of the scan flop cells, with SE at 0
set masters [lsort -unique [lmap cell $scan_flops { get_name [get_lib_cells -of_objects $cell] }]]
set reads_si {}
set unknown {}
foreach master $masters {
    set function ""
    foreach lib $::env(PROOF_LIBS) {
        if {[string match *.gz $lib]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set at [string first "cell ($master)" $text]
        if {$at < 0} continue
        regexp -start $at {next_state\s*:\s*"([^"]*)"} $text -> function
        break
    }
    if {$function eq ""} { lappend unknown $master; continue }
    set expression [string map {* && + || D $D SE $SE SI $SI} $function]
    set SE 0
    foreach D {0 1} {
        set SI 0
        set low [expr $expression]
        set SI 1
        if {[expr $expression] != $low} { lappend reads_si $master; break }
    }
    puts "scan cut: $master next_state \"$function\""
}
foreach master $unknown { puts "scan cut: no next_state found for $master" }
foreach master $reads_si { puts "scan cut: $master reads SI with SE at 0" }

if {[llength $free] || [llength $unknown] || [llength $reads_si] || ![llength $enables]} {
    puts "scan cut: FAILED"
    exit 1
}
puts "scan cut: proved"
