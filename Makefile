# Hexastyle-STB build

# Run recipes in bash, for pipefail, and keep every result under build/
SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
EQ_DIR := $(BUILD)/equivalence
DIGEST := flow/hash_inputs.sh

include tools/tools.mk
-include flow/lane.mk
-include flow/top.mk
-include flow/handoff.mk

# List the sources of each level, the package first. The top reads the lane
# for its ports alone, so the lane's own units stay out of the top's inputs.
PACKAGE := rtl/stb_pkg.sv
LANE_RTL := $(PACKAGE) $(sort $(wildcard rtl/stb_lane*.sv)) rtl/stb_sync.sv rtl/stb_reset_sync.sv rtl/stb_clock_gate.sv
TOP_RTL := $(PACKAGE) $(filter-out $(PACKAGE) rtl/stb_lane_%.sv,$(sort $(wildcard rtl/stb_*.sv)))

# Time the lane ports at the top by the black box's guesses, or by the lane's
# slow view when you name one here. The view must come from the current lane.
LANE_VIEW ?=

LANE_SDC := constraints/stb_lane.func.sdc constraints/stb_lane.crossings.sdc
TOP_SDC := constraints/stb_top.func.sdc constraints/stb_top.crossings.sdc
SYNTH_TOOLS := $(TOOLS_SYNTH_INPUTS)

.PHONY: synth synth-lane synth-top eq eq-lane eq-top eq-lane-placed rtl-lint check-tools digests eq-crossings eq-crossings-routed

synth: synth-lane synth-top
eq: eq-lane eq-top
synth-lane: $(SYNTH_DIR)/stb_lane/stb_lane.v
synth-top: $(SYNTH_DIR)/stb_top/stb_top.v
eq-lane: $(EQ_DIR)/stb_lane/passed
eq-top: $(EQ_DIR)/stb_top/passed

# Hash the inputs of every stage on each call. A digest is rewritten only when
# the content changed, so stages follow content and not dates.
digests:

$(SYNTH_DIR)/stb_lane/inputs.sha: digests
	@$(DIGEST) $@ $(LANE_RTL) $(LANE_SDC) $(SYNTH_TOOLS)

$(SYNTH_DIR)/stb_top/inputs.sha: digests
	@$(DIGEST) $@ $(TOP_RTL) $(TOP_SDC) $(LANE_VIEW) $(SYNTH_TOOLS)

$(EQ_DIR)/stb_lane/inputs.sha: digests $(SYNTH_DIR)/stb_lane/stb_lane.v
	@$(DIGEST) $@ $(SYNTH_DIR)/stb_lane/stb_lane.v $(LANE_RTL) $(EQ_TOOLS)

$(EQ_DIR)/stb_top/inputs.sha: digests $(SYNTH_DIR)/stb_top/stb_top.v
	@$(DIGEST) $@ $(SYNTH_DIR)/stb_top/stb_top.v $(TOP_RTL) $(EQ_TOOLS)

# Synthesize the lane, and the top with the lanes as black boxes
$(SYNTH_DIR)/stb_lane/stb_lane.v: $(SYNTH_DIR)/stb_lane/inputs.sha
	$(call run_synthesis,stb_lane,constraints/stb_lane.func.sdc,,,$(LANE_RTL))

$(SYNTH_DIR)/stb_top/stb_top.v: $(SYNTH_DIR)/stb_top/inputs.sha
	$(call run_synthesis,stb_top,constraints/stb_top.func.sdc,stb_lane,fakeram_256x64 $(LANE_VIEW),$(TOP_RTL))

# Prove each netlist equal to its RTL
$(EQ_DIR)/stb_lane/passed: $(EQ_DIR)/stb_lane/inputs.sha
	$(call run_equivalence,stb_lane,$(SYNTH_DIR)/stb_lane/stb_lane.v,core_clk tx_clk,,,$(LANE_RTL))

$(EQ_DIR)/stb_top/passed: $(EQ_DIR)/stb_top/inputs.sha
	$(call run_equivalence,stb_top,$(SYNTH_DIR)/stb_top/stb_top.v,core_clk rast_clk ctl_clk tx_clk[0] tx_clk[1] tx_clk[2] tx_clk[3],stb_lane,fakeram_256x64,$(TOP_RTL))

# Check the RTL of both levels
rtl-lint:
	$(call run_lint,tb/models/icg_asap7.sv tb/models/fakeram_256x64.sv,$(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/stb_*.sv))))

# Check that the design tools are installed
check-tools:
	$(call run_tool_check)

# Prove the lane's placed netlist equal to the RTL, with scan held off
eq-lane-placed: $(EQ_DIR)/stb_lane_placed/passed

$(EQ_DIR)/stb_lane_placed/inputs.sha: digests $(LANE_BUILD)/place.v
	@$(DIGEST) $@ $(LANE_BUILD)/place.v $(LANE_RTL) $(EQ_TOOLS)

$(EQ_DIR)/stb_lane_placed/passed: $(EQ_DIR)/stb_lane_placed/inputs.sha
	$(call run_equivalence,stb_lane,$(LANE_BUILD)/place.v,core_clk tx_clk,,,$(LANE_RTL),stb_lane_placed)

# Judge the crossings of the top netlist with the control rule on
eq-crossings:
	$(call run_crossings,$(CROSSINGS_NETLIST),$(CROSSINGS_DIR),constraints/stb_top.func.sdc,stb_lane,fakeram_256x64 $(LANE_VIEW),core_clk rast_clk ctl_clk tx_clk[0] tx_clk[1] tx_clk[2] tx_clk[3],$(TOP_RTL))

# Judge the routed top the same way
eq-crossings-routed:
	$(MAKE) eq-crossings CROSSINGS_NETLIST=$(BUILD)/stb_top/final.v

# Run the checks of every landing: model, benches, own tests, the lane's
# flow through placement with its proof, early sign-off and the floorplan
SIGNOFF := signoff
SIGNOFF_CORES := 8
CI_DIR := $(BUILD)/ci
CI_BENCH_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-bench ci-own ci-lane ci-top

# Each part runs in a make of its own, because the top's rules find the
# lane's views when make reads them, and a clean checkout makes them first.
ci:
	$(MAKE) ci-model ci-bench ci-own
	$(MAKE) ci-lane
	$(MAKE) ci-top
	@echo "ci: every check passed"

ci-model:
	python3 tests/model/test_stb_model.py

ci-bench:
	$(SIGNOFF) run signoff/stb_lane.toml --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/stb_lane -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/stb_top.toml --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/stb_top -j $(SIGNOFF_CORES)

ci-own:
	@mkdir -p $(CI_DIR)
	tools/sim_run.sh tests/lane/lane_smoke.f lane_smoke_tb 1 2>&1 | tee $(CI_DIR)/lane_smoke.log | tail -3
	grep -q '^LANE PASS' $(CI_DIR)/lane_smoke.log
	tools/sim_run.sh tests/top/stb_top_smoke.f stb_top_smoke 1 2>&1 | tee $(CI_DIR)/top_smoke.log | tail -3
	grep -q '^TOP PASS' $(CI_DIR)/top_smoke.log
	tests/probe/run.sh
	tests/xcheck/run.sh
	tests/resets/run.sh
	$(MAKE) check-reset-order

ci-lane: place-lane views-lane eq-lane-placed
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/stb_lane.toml --early $(LANE_BUILD)/place.def --out $(CI_DIR)/stb_lane.early -j $(SIGNOFF_CORES)

ci-top: synth-top place-top check-floorplan
	$(SIGNOFF) run signoff/stb_top.toml --early $(SYNTH_DIR)/stb_top/stb_top.v --out $(CI_DIR)/stb_top.early -j $(SIGNOFF_CORES)

# Rebuild both levels to GDS, then run the sign-off command on each and the
# project's own scripts for what it does not measure. Every part runs, and
# the target fails at the end if any part failed.
.PHONY: signoff
signoff:
	$(MAKE) gds-lane views-lane
	$(MAKE) gds-top
	@failed=""; \
	$(SIGNOFF) run signoff/stb_lane.toml --out $(BUILD)/signoff/stb_lane -j $(SIGNOFF_CORES) || failed="$$failed stb_lane"; \
	$(SIGNOFF) run signoff/stb_top.toml --out $(BUILD)/signoff/stb_top -j $(SIGNOFF_CORES) || failed="$$failed stb_top"; \
	SCAN_STAGE=final tests/scan/run.sh lane || failed="$$failed scan_lane"; \
	SCAN_STAGE=final tests/scan/run.sh top || failed="$$failed scan_top"; \
	tests/targets/run.sh lane || failed="$$failed targets_lane"; \
	tests/targets/run.sh top || failed="$$failed targets_top"; \
	tests/targets/clock_run.sh lane || failed="$$failed clock_lane"; \
	tests/targets/clock_run.sh top || failed="$$failed clock_top"; \
	tests/flat/run.sh || failed="$$failed flat"; \
	tests/probe/run.sh || failed="$$failed probe"; \
	tests/xcheck/run.sh || failed="$$failed xcheck"; \
	tests/resets/run.sh || failed="$$failed resets"; \
	tests/resets/window.sh || failed="$$failed reset_window"; \
	$(MAKE) check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) check-floorplan-final || failed="$$failed floorplan_final"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# Time the core reset against the next flash's write pointer on the routed top
.PHONY: check-reset-window
check-reset-window:
	tests/resets/window.sh

# Run the reset-order sweep alone with seed 7, whose clock phases differ from
# those of the run resets, in a build of its own without C++ optimization
RESET_ORDER_DIR := $(BUILD)/reset_order
RESET_ORDER_LIST := tb/stb_tb.f

.PHONY: check-reset-order
check-reset-order:
	@mkdir -p $(RESET_ORDER_DIR)
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module stb_tb -f $(RESET_ORDER_LIST) --Mdir $(RESET_ORDER_DIR)/obj -o stb_tb
	$(MAKE) -s -C $(RESET_ORDER_DIR)/obj -f Vstb_tb.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
	$(RESET_ORDER_DIR)/obj/stb_tb +test=reset_order +seed=7 +period_ns=1 > $(RESET_ORDER_DIR)/reset_order.log 2>&1; \
		grep -E '^(BENCH|.*ERROR)' $(RESET_ORDER_DIR)/reset_order.log | tail -3
	grep -qx 'BENCH PASS' $(RESET_ORDER_DIR)/reset_order.log
	! grep -q 'BENCH FAIL' $(RESET_ORDER_DIR)/reset_order.log
