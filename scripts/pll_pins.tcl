# Timing at the PLL's pins
# Sourced into a flat session of the top in functional mode; writes
# pll_pins.txt in FLAT_OUT.

set stream [open $::env(FLAT_OUT)/pll_pins.txt w]

# reference clock at REFCLK
with_output_to_variable text [list report_arrival -digits 2 [get_pins u_pll/REFCLK]]
puts $stream "REFCLK arrival (early:late)"
puts $stream [string trim $text]

# divider and reset against REFCLK
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -to [get_pins {u_pll/DIV[*] u_pll/RESET}] \
        -group_path_count 9 -endpoint_path_count 1]
    foreach path $paths {
        puts $stream [format "%s %s slack %.2f ps" $check [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}

# lock into its synchronizer, under the crossing bound
foreach path [find_timing_paths -path_delay max -from [get_pins u_pll/LOCK] -group_path_count 4] {
    puts $stream [format "LOCK to %s slack %.2f ps" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
close $stream
puts "pll pins: wrote $::env(FLAT_OUT)/pll_pins.txt"
