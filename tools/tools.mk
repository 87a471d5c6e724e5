# Team tool commands
# Included by flow/flow.mk and the root Makefile. Everything outside tools/
# refers to these variables, never to the tools by name.

# synthesis: a Tcl script of the synthesis tool, set up through SYNTH_* variables
SYNTH_VERSION_CMD = gatesyn --version
SYNTH_CMD = gatesyn $(SCU_ROOT)/tools/synth.tcl

# layout: OpenROAD's commands and the stock flow's scripts
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_VERSION_CMD = laypnr -version

# failing paths by register, added to every timing report of the layout
TIMING_REPORT_HOOK = $(SCU_ROOT)/tools/failing_paths.tcl

# simulation
SIMULATE_CMD = poppy sim
SIMULATOR_VERSION_CMD = poppy --version

# equivalence
EQUIVALENCE_CMD = eqcheck --config
EQUIVALENCE_VERSION_CMD = eqcheck --version

# equivalence of a netlist with the RTL, through a reference and a job file
EQUIVALENCE_SCRIPT = $(SCU_ROOT)/tools/equivalence.sh
