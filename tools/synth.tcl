# Synthesis of one level
# Run as: gatesyn tools/synth.tcl; tools/tools.mk sets the SYNTH_* variables.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
if {$top eq "" || $out eq ""} { error "SYNTH_TOP and SYNTH_OUT must be set" }
file mkdir $out
puts "synthesis of $top into $out"

set_thread_count [setting SYNTH_THREADS 1]

# read the slow-corner cells, then the macros
# The first library sets the units, so the cells (ps, fF) come before the
# SRAMs, whose views are in ns and pF.
set dont_use [setting SYNTH_DONT_USE]
read_liberty -dont_use $dont_use {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]

# tie cells and port buffers
set_tie_cells -per_port -z_outputs -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# keep every register of the RTL, in its own polarity
# Registers that are constant or equal from reset on would otherwise be
# dropped or joined, which the register-by-register checks can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# group the cells by unit for the counts, optimising across the borders
set_keep_hierarchy -all -across

# build clock, reset and synchronizer wrappers from their own text
# Their gates must stay as written: a clock switch merged into the logic
# around it is no longer glitch-free, a synchronizer stage must not absorb
# logic, and a test-mode bypass merged into complex gates keeps timing arcs
# that test_mode = 0 would otherwise cut.
foreach module [setting SYNTH_KEEP_MODULES] { set_keep_hierarchy -in_place $module }

# name the resets
if {[setting SYNTH_RESETS] ne ""} { set_reset_inputs [setting SYNTH_RESETS] }

# read the RTL
set rtl_options {}
foreach module [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $module }
foreach parameter [setting SYNTH_PARAMETERS] { lappend rtl_options -parameter $parameter }
foreach define [setting SYNTH_DEFINES] { lappend rtl_options -define $define }
foreach folder [setting SYNTH_INCLUDE] { lappend rtl_options -include $folder }
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}[setting SYNTH_FILES]

# read the functional constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
puts "writing reports"
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv

# write the flat netlist, names prefixed by their unit
write_netlist -flat -paths $out/$top.v
puts "wrote $out/$top.v"
