# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis of one level: $(call SYNTHESIZE,top,sdc,folder,black boxes,view libs,view lefs[,RTL folder])
SYNTHESIZE = $(GATESYN) --run-record $(3)/synth.run.json tools/synth.tcl \
	top=$(1) sdc=$(2) out=$(3) threads=$(THREADS) \
	blackbox="$(strip $(4))" view_lib="$(strip $(5))" view_lef="$(strip $(6))" rtl=$(or $(strip $(7)),rtl) \
	2>&1 | tee $(3)/synth.log

# Layout script: $(RUN_LAYOUT) -log FILE SCRIPT, settings in the environment
# Settings of its own for some stages stand in tools/hooks.
RUN_LAYOUT = STAGE_HOOKS=tools/hooks $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)

# Simulation: $(RUN_SIM) -f FILES.f --top tb --seed N
RUN_SIM = $(POPPY) sim --threads $(THREADS)

# Equivalence: $(RUN_EQUIVALENCE) JOB.yaml, with threads set in the job file
RUN_EQUIVALENCE = $(EQCHECK) --config

# Versions, for tools/README.rst
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions

# Stop early when a tool is missing
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
		command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: every tool is installed"

.PHONY: check-tools

# Gate-level simulation of a layout netlist, with the cells' timing paths and checks off
GATE_SIM_OPTIONS = -nospecify

# Switching activity of a simulation as SAIF: $(call SIM_ACTIVITY,file,scope)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)
