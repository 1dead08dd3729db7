# Tools of the flow and their options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, which takes OpenROAD's Tcl
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)

# Simulation and equivalence
SIM := poppy
BENCH_FOURSTATE := tools/bench_fourstate.sh
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Pictures and sign-off use the open tools
OPENROAD := openroad
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -threads $(FLOW_THREADS)
SIGNOFF := signoff

# Threads of every run, pinned so that runs repeat exactly
FLOW_THREADS ?= 8

# Stage log check: a constraint that names nothing fails the stage
STAGE_LOG_CHECK := tools/check_stage_log.sh

# Commands that CI calls, each of which must be on PATH before it starts
CI_COMMANDS = bash make python3 verilator timeout sha256sum cmp $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF)

.PHONY: tools-present
tools-present:
	@missing=""; \
	for command in $(CI_COMMANDS); do \
	  command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools: not on PATH:$$missing"; exit 1; fi; \
	echo "tools: on PATH: $(CI_COMMANDS)"

# Leave the default goal to the Makefile that includes this file
.DEFAULT_GOAL :=
