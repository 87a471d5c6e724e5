# Interface figures of the top's Liberty model

# read the model and its wrapper
read_liberty $::env(MODEL_LIBERTY)
read_verilog $::env(MODEL_WRAPPER)
link_design scu_model

# the clock ports that the model's arcs name, as the top's constraints give them
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation as the top's constraints give it
# The model's delay arcs are written without it, and its setup and hold arcs
# with it, as cell checks are not derated.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# The top is timed with propagated clocks. With ideal clocks the model's own
# clock tree arcs shift every figure by the insertion.
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_figures.tcl]
