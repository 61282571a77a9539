# SYNTHESIS
# $(SYNTH) TECH_DIR SDC OUTPUT_DIR THREADS SOURCES..., for the top named by TOP
SYNTH = env TOP=$(TOP) gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1)
SYNTH_FILES := tools/synth.tcl

# PLACE AND ROUTE
# $(PNR) STAGE_SCRIPT, with the stage's inputs and outputs in the environment
PNR := env PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_splash -no_init -exit
PNR_VERSION = $(shell laypnr --version 2>&1)

# SIMULATION
SIM := poppy
SIM_RUN := $(SIM) sim
SIM_VERSION = $(shell poppy --version 2>&1)

# EQUIVALENCE
# $(EQUIV) NETLIST STAGES_DIR WORK_DIR TECH_DIR THREADS SOURCES..., for the top
# named by TOP with the clock ports of CLOCK_PORTS
EQUIV = env TOP=$(TOP) CLOCKS="$(CLOCK_PORTS)" tools/eqcheck.sh
EQUIV_VERSION = $(shell eqcheck --version 2>&1) $(SYNTH_VERSION)
EQUIV_FILES := tools/eqcheck.sh

# GATED UNITS AGAINST RELEASE 1.4
# $(GATE_EQUIV) UNIT WORK_DIR TECH_DIR THREADS SDC OLD_DIR SOURCES..., exit 0
# for a proof, 1 for a difference and 2 for no answer
GATE_EQUIV := tools/gate_eqcheck.sh

# PRESENCE
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tool_check
tool_check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Files that the layout stages read from here
PNR_TOOL_FILES := tools/pnr_hooks.tcl
