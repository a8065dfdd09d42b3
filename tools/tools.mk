# Tool settings and recipes

# Name the tools
GATESYN := gatesyn
EQCHECK := eqcheck
PNR := laypnr
SIMULATOR := poppy

# List the tool files that each stage depends on
TOOLS_SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
EQ_TOOLS := tools/eqcheck/prove.sh tools/tools.mk

# Pin the thread counts, so that runs repeat and share the machine
SYNTH_THREADS := 8
EQ_THREADS := 4

# Map to the slow corner cells of these flavours, at most 32% SLVT
SYNTH_FLAVOURS := RVT LVT SLVT

# Give each proof this much wall time before it counts as undecided
EQ_BUDGET_S := 1800

# Synthesize a level: top, constraints, black boxes, macros, sources
define run_synthesis
	@mkdir -p $(SYNTH_DIR)/$(1)
	set -o pipefail; SYNTH_TOP='$(1)' SYNTH_OUT='$(SYNTH_DIR)/$(1)' SYNTH_SDC='$(2)' \
	SYNTH_BLACKBOXES='$(3)' SYNTH_MACROS='$(4)' SYNTH_RTL='$(5)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_FLAVOURS='$(SYNTH_FLAVOURS)' \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	@if grep -q 'SDC-002' $(SYNTH_DIR)/$(1)/synth.log; then \
	  echo "synth: a constraint failed or matched nothing, see SDC-002 above" >&2; exit 1; fi
	@cat $(SYNTH_DIR)/$(1)/cells.txt
endef

# Prove a netlist equal to the RTL: top, netlist, clocks, black boxes, macros, sources, folder
define run_equivalence
	@mkdir -p $(EQ_DIR)/$(or $(7),$(1))
	set -o pipefail; EQ_TOP='$(1)' EQ_DIR='$(EQ_DIR)/$(or $(7),$(1))' EQ_NETLIST='$(2)' EQ_STAGES='$(SYNTH_DIR)/$(1)/stages' \
	EQ_CLOCKS='$(3)' EQ_BLACKBOXES='$(4)' EQ_MACROS='$(5)' EQ_RTL='$(6)' \
	EQ_THREADS='$(EQ_THREADS)' EQ_BUDGET_S='$(EQ_BUDGET_S)' SYNTH_FLAVOURS='$(SYNTH_FLAVOURS)' \
	GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
	tools/eqcheck/prove.sh 2>&1 | tee $(EQ_DIR)/$(or $(7),$(1))/prove.log
endef

# Judge the crossings of the top netlist register by register with the control
# rule on: netlist, folder, constraints, black boxes, macros, clocks, sources.
# The synthesized top is the default, since the layout reads it. A routed
# netlist named here takes the script's routed path and its own folder.
CROSSINGS_SYNTHESIZED := $(SYNTH_DIR)/stb_top/stb_top.v
CROSSINGS_NETLIST ?= $(CROSSINGS_SYNTHESIZED)
CROSSINGS_DIR ?= $(EQ_DIR)/crossings$(if $(filter-out $(CROSSINGS_SYNTHESIZED),$(CROSSINGS_NETLIST)),/routed)
define run_crossings
	@mkdir -p $(2)
	set -o pipefail; CROSS_TOP=stb_top CROSS_NETLIST='$(1)' CROSS_LAID_OUT='$(CROSSINGS_SYNTHESIZED)' \
	CROSS_DIR='$(2)' CROSS_SDC='$(3)' CROSS_BLACKBOXES='$(4)' CROSS_MACROS='$(5)' CROSS_CLOCKS='$(6)' \
	CROSS_RTL='$(7)' CROSS_THREADS='$(EQ_THREADS)' CROSS_BUDGET_S='$(EQ_BUDGET_S)' SYNTH_FLAVOURS='$(SYNTH_FLAVOURS)' \
	GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
	tools/eqcheck/crossings.sh 2>&1 | tee $(2)/crossings.log
endef

# Elaborate both levels and refuse what the chip rules bar: models, sources
define run_lint
	$(GATESYN) lint --top stb_top --top stb_lane --rules chip $(addprefix --ours ,$(1)) $(2)
endef

# Check that the four tools run, and print their versions
define run_tool_check
	@$(GATESYN) --version
	@$(PNR) -version
	@$(SIMULATOR) --version
	@$(EQCHECK) --version
endef
