# Tool commands

# synthesis, layout, simulation and equivalence
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Own jobs use at most eight threads.
FLOW_THREADS ?= 8

# Synthesis runs tools/synth.tcl, which takes its inputs from the environment.
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl

# The elaborated design with every module kept, for lists of instances by module.
ELAB_COMMAND = $(SYNTH_TOOL) tools/hierarchy.tcl

# A layout stage is one script, run to its end.
LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS)

# Simulation compiles and runs at once, and equivalence runs a job file.
SIM_COMMAND = $(SIM_TOOL) sim
EQUIV_COMMAND = $(EQUIV_TOOL) --config

# simulator command lines for the own checks, with {top} and {files} filled in by the check
SIM_RTL_RUN = $(SIM_COMMAND) --top {top} -f {files}
SIM_NETLIST_RUN = $(SIM_COMMAND) -nospecify --top {top} -f {files}

# The bench from random values: every register and memory word of {module} starts from values drawn from {start}.
SIM_RANDOM_RUN = $(SIM_COMMAND) --threads 1 --build-threads 1 --top {top} -f {files} --two-state=random:{start} \
	--two-state-module {module}
