# Top layout stages

TOP_FLOW := flow/stb_top
TOP_OUT := $(BUILD)/stb_top
TOP_NETLIST := $(SYNTH_DIR)/stb_top/stb_top.v
TOP_LAYOUT_SDC := constraints/stb_top.func.sdc
TOP_SHIFT_SDC := constraints/stb_top.shift.sdc
TOP_THREADS := 4
TOP_ROUTE_THREADS := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# Take the lane's own views once they exist, else its planned footprint
LANE_VIEWS := $(BUILD)/stb_lane/views
LANE_FOOTPRINT := $(TOP_OUT)/footprint/stb_lane.lef
TOP_LANE_LEF := $(or $(wildcard $(LANE_VIEWS)/stb_lane.lef),$(LANE_FOOTPRINT))
TOP_LANE_LIB := $(firstword $(wildcard $(LANE_VIEWS)/stb_lane_SS.lib $(LANE_VIEWS)/stb_lane_ss.lib))
TOP_LANE_GDS := $(BUILD)/stb_lane/final.gds
TOP_LANE_LIB_FF := $(LANE_VIEWS)/stb_lane_FF.lib
PIN_ORDER := $(wildcard doc/pin_order.rst)
LANE_PLACED_DEF ?= $(BUILD)/stb_lane/place.def

TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/lib/checks.tcl flow/lib/timing.tcl flow/lib/scan.tcl

TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_OUT) NUM_CORES=$(or $(2),$(TOP_THREADS)) \
  SYNTH_NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_LAYOUT_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB)

.PHONY: floorplan-top place-top cts-top grt-top route-top eco-top gds-top sram-access image-top \
  image-top-routed check-floorplan check-floorplan-final check-stage-faults check-top-eco-fault

floorplan-top: $(TOP_OUT)/floorplan.odb
place-top: $(TOP_OUT)/place.odb
cts-top: $(TOP_OUT)/cts.odb
grt-top: $(TOP_OUT)/grt.odb
route-top: $(TOP_OUT)/route.odb
eco-top: $(TOP_OUT)/final.odb
gds-top: $(TOP_OUT)/final.gds
sram-access: $(TOP_OUT)/sram_access.def
image-top: doc/images/stb_top_placed.png
image-top-routed: doc/images/stb_top_routed.png

# Run one layout stage of the top in the router
define run_top_layout
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@mkdir -p $(TOP_OUT)/logs
	@echo "top: $(1)"
	set -o pipefail; $(TOP_LAYOUT_ENV) $(PNR) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_OUT)/logs/$(1).log
endef

$(TOP_OUT)/footprint.sha: digests
	@$(DIGEST) $@ $(TOP_FLOW)/footprint.tcl $(TOP_FLOW)/outline.tcl $(PIN_ORDER)

# Build the footprint here, and leave the lane's own views to its flow
$(TOP_OUT)/floorplan.sha: digests $(TOP_NETLIST) $(filter $(LANE_FOOTPRINT),$(TOP_LANE_LEF))
	@$(DIGEST) $@ $(TOP_NETLIST) $(TOP_LAYOUT_SDC) constraints/stb_top.crossings.sdc $(TOP_LANE_LEF) $(TOP_LANE_LIB) \
	  $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl pins.tcl pdn.tcl)

$(TOP_OUT)/place.sha: digests $(TOP_OUT)/floorplan.odb
	@$(DIGEST) $@ $(TOP_OUT)/floorplan.odb $(TOP_LAYOUT_SDC) constraints/stb_top.crossings.sdc $(TOP_LANE_LIB) \
	  $(TOP_COMMON) $(TOP_FLOW)/place.tcl

$(TOP_OUT)/cts.sha: digests $(TOP_OUT)/place.odb
	@$(DIGEST) $@ $(TOP_OUT)/place.odb $(TOP_LAYOUT_SDC) $(TOP_SHIFT_SDC) constraints/stb_top.crossings.sdc \
	  $(TOP_LANE_LIB) $(TOP_LANE_LIB_FF) $(TOP_COMMON) $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/cts.tcl

$(TOP_OUT)/grt.sha: digests $(TOP_OUT)/cts.odb
	@$(DIGEST) $@ $(TOP_OUT)/cts.odb $(TOP_LAYOUT_SDC) constraints/stb_top.crossings.sdc \
	  $(TOP_LANE_LIB) $(TOP_LANE_LIB_FF) $(TOP_COMMON) $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/grt.tcl

$(TOP_OUT)/route.sha: digests $(TOP_OUT)/grt.odb
	@$(DIGEST) $@ $(TOP_OUT)/grt.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl

$(TOP_OUT)/eco.sha: digests $(TOP_OUT)/route.odb
	@$(DIGEST) $@ $(TOP_OUT)/route.odb $(TOP_LAYOUT_SDC) $(TOP_SHIFT_SDC) constraints/stb_top.crossings.sdc \
	  $(TOP_LANE_LIB) $(TOP_LANE_LIB_FF) $(TOP_COMMON) $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/eco.tcl

$(TOP_OUT)/gds.sha: digests $(TOP_OUT)/final.def
	@$(DIGEST) $@ $(TOP_OUT)/final.def $(TOP_LANE_LEF) $(TOP_LANE_GDS) $(TOP_FLOW)/gds.py

$(TOP_OUT)/sram_access.sha: digests $(TOP_OUT)/place.odb
	@$(DIGEST) $@ $(TOP_OUT)/place.odb $(TOP_COMMON) $(TOP_FLOW)/sram_access.tcl

# Draw the lane footprint from its planned size and pin order
$(LANE_FOOTPRINT): $(TOP_OUT)/footprint.sha
	@mkdir -p $(@D)
	tclsh $(TOP_FLOW)/footprint.tcl $@ $(PIN_ORDER)

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.sha
	$(call run_top_layout,floorplan)

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.sha
	$(call run_top_layout,place)

$(TOP_OUT)/cts.odb: $(TOP_OUT)/cts.sha
	$(call run_top_layout,cts)
	@cat $(TOP_OUT)/reports/cts_clocks.rpt
	@head -1 $(TOP_OUT)/reports/cts_timing.rpt

$(TOP_OUT)/grt.odb: $(TOP_OUT)/grt.sha
	$(call run_top_layout,grt)
	@head -1 $(TOP_OUT)/reports/grt_timing.rpt

$(TOP_OUT)/route.odb: $(TOP_OUT)/route.sha
	$(call run_top_layout,route,$(TOP_ROUTE_THREADS))

# Mend what the routed wires show and write the final layout
$(TOP_OUT)/final.odb $(TOP_OUT)/final.def &: $(TOP_OUT)/eco.sha
	$(call run_top_layout,eco,$(TOP_ROUTE_THREADS))
	@head -1 $(TOP_OUT)/reports/final_timing.rpt

# Stream the top and merge the cells, the banks and the lanes
$(TOP_OUT)/final.gds: $(TOP_OUT)/gds.sha
	@echo "top: gds"
	set -o pipefail; klayout -zz -r $(TOP_FLOW)/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(TOP_OUT)/final.def \
	  -rd lane_lef=$(TOP_LANE_LEF) -rd lane_gds=$(TOP_LANE_GDS) -rd out=$@ 2>&1 | tee $(TOP_OUT)/logs/gds.log

$(TOP_OUT)/sram_access.def: $(TOP_OUT)/sram_access.sha
	$(call run_top_layout,sram_access)

# Draw the placed top
doc/images/stb_top_placed.png: $(TOP_OUT)/place.odb $(TOP_FLOW)/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$(TOP_OUT)/place.def \
	  IMAGE_FILE=$(abspath $@) openroad -no_init -exit $(TOP_FLOW)/image.tcl

# Draw the routed top
doc/images/stb_top_routed.png: $(TOP_OUT)/final.def $(TOP_FLOW)/routed_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$(TOP_OUT)/final.def \
	  IMAGE_FILE=$(abspath $@) openroad -no_init -exit $(TOP_FLOW)/routed_image.tcl

# Read the lane's floorplan as it stands, for its utilization at the start
# The lane's database is read on every check, not made, so that the check
# never starts the lane's own stages.
LANE_START_ODB := $(BUILD)/stb_lane/floorplan.odb
LANE_START_DEF := $(TOP_OUT)/lane_floorplan.def

# Hold both levels to the floorplan and scan targets
# A copy with one bank turned R90 must fail the orientation check, and the top
# without its pending list must fail its start utilization, which shows that
# the check sees both.
FLOORPLAN_CHECK := python3 tests/floorplan/check_floorplan.py
TOP_CHECK_LEFS := $(addprefix --lef ,$(PLATFORM_LEFS) $(TOP_LANE_LEF))
check-floorplan: $(TOP_OUT)/place.odb
	@top=0; turned=0; lane=0; \
	rm -f $(LANE_START_DEF); \
	if [ -f $(LANE_START_ODB) ]; then \
	  LANE_START_ODB=$(LANE_START_ODB) LANE_START_DEF=$(LANE_START_DEF) $(PNR) -exit $(TOP_FLOW)/lane_def.tcl \
	    > $(TOP_OUT)/logs/lane_def.log 2>&1 || echo "check_floorplan: the lane floorplan could not be read"; \
	fi; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_OUT)/place.def --start-def $(TOP_OUT)/floorplan.def \
	  $(TOP_CHECK_LEFS) --flow $(TOP_FLOW) --pin-order doc/pin_order.rst || top=$$?; \
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N/s//\1 W/' $(TOP_OUT)/place.def > $(TOP_OUT)/place_turned.def; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_OUT)/place_turned.def --start-def $(TOP_OUT)/floorplan.def \
	  $(TOP_CHECK_LEFS) --flow $(TOP_FLOW) --pin-order doc/pin_order.rst > $(TOP_OUT)/place_turned.check || true; \
	if grep -q "^FAIL bank orientation" $(TOP_OUT)/place_turned.check; then \
	  grep "^FAIL bank orientation" $(TOP_OUT)/place_turned.check; \
	  echo "check_floorplan: a bank turned R90 fails the orientation check, as it must"; \
	else \
	  echo "check_floorplan: a bank turned R90 was not caught"; turned=1; \
	fi; \
	: > $(TOP_OUT)/no_pending; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_OUT)/place.def --start-def $(TOP_OUT)/floorplan.def \
	  $(TOP_CHECK_LEFS) --flow $(TOP_FLOW) --pin-order doc/pin_order.rst --pending $(TOP_OUT)/no_pending \
	  > $(TOP_OUT)/no_pending.check || true; \
	if grep -q "^FAIL utilization" $(TOP_OUT)/no_pending.check; then \
	  echo "check_floorplan: the top's start fails against 52% once its pending row is gone, as it must"; \
	elif grep -q "^PASS utilization" $(TOP_OUT)/no_pending.check; then \
	  echo "check_floorplan: the top's start meets its planned utilization"; \
	else \
	  echo "check_floorplan: a start utilization missing its pending row was not caught"; turned=1; \
	fi; \
	$(FLOORPLAN_CHECK) --level lane --def $(LANE_PLACED_DEF) --start-def $(LANE_START_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  --flow flow/stb_lane --pin-order doc/pin_order.rst || lane=$$?; \
	test $$top -eq 0 -a $$turned -eq 0 -a $$lane -eq 0

# Hold the final layouts of both levels to the same rules. The scan rules
# matter most here, since the flow rewires the chains after placement. A copy
# of the top's final layout with one bank turned must fail.
check-floorplan-final: $(TOP_OUT)/final.def $(BUILD)/stb_lane/final.def
	@top=0; turned=0; lane=0; \
	rm -f $(LANE_START_DEF); \
	if [ -f $(LANE_START_ODB) ]; then \
	  LANE_START_ODB=$(LANE_START_ODB) LANE_START_DEF=$(LANE_START_DEF) $(PNR) -exit $(TOP_FLOW)/lane_def.tcl \
	    > $(TOP_OUT)/logs/lane_def.log 2>&1 || echo "check_floorplan: the lane floorplan could not be read"; \
	fi; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_OUT)/final.def --start-def $(TOP_OUT)/floorplan.def \
	  $(TOP_CHECK_LEFS) --flow $(TOP_FLOW) --pin-order doc/pin_order.rst || top=$$?; \
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N/s//\1 W/' $(TOP_OUT)/final.def > $(TOP_OUT)/final_turned.def; \
	$(FLOORPLAN_CHECK) --level top --def $(TOP_OUT)/final_turned.def --start-def $(TOP_OUT)/floorplan.def \
	  $(TOP_CHECK_LEFS) --flow $(TOP_FLOW) --pin-order doc/pin_order.rst > $(TOP_OUT)/final_turned.check || true; \
	if grep -q "^FAIL bank orientation" $(TOP_OUT)/final_turned.check; then \
	  grep "^FAIL bank orientation" $(TOP_OUT)/final_turned.check; \
	  echo "check_floorplan: a bank turned R90 in the final layout fails the orientation check, as it must"; \
	else \
	  echo "check_floorplan: a bank turned R90 in the final layout was not caught"; turned=1; \
	fi; \
	$(FLOORPLAN_CHECK) --level lane --def $(BUILD)/stb_lane/final.def --start-def $(LANE_START_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  --flow flow/stb_lane --pin-order doc/pin_order.rst || lane=$$?; \
	test $$top -eq 0 -a $$turned -eq 0 -a $$lane -eq 0

# Seed each fault that must stop the top's placement, and see that it does
check-stage-faults: $(TOP_OUT)/place.odb
	PNR=$(PNR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(TOP_NETLIST) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
	  tests/floorplan/stage_faults.sh $(TOP_OUT)

# Run the top's ECO on copies with an output that cannot meet setup and with a
# scan enable net that no buffer can drive, each of which must stop it
check-top-eco-fault: $(TOP_OUT)/route.odb
	PNR=$(PNR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(TOP_NETLIST) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) tests/eco/top_eco_fault.sh $(TOP_OUT)
