# Lane layout stages

LANE_BUILD := $(BUILD)/stb_lane
LANE_NETLIST := $(SYNTH_DIR)/stb_lane/stb_lane.v
LANE_FUNC_SDC := constraints/stb_lane.func.sdc
LANE_SHIFT_SDC := constraints/stb_lane.shift.sdc
LANE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LANE_THREADS := 4
LANE_IMAGE := doc/images/stb_lane_placed.png
LANE_ROUTED_IMAGE := doc/images/stb_lane_routed.png
LANE_ROUTE_THREADS := 8
LANE_VIEW_FILES := $(LANE_BUILD)/views/stb_lane.lef $(foreach corner,SS TT FF,$(LANE_BUILD)/views/stb_lane_$(corner).lib)
KLAYOUT ?= klayout
OPENROAD ?= openroad

# Scripts that every stage reads
LANE_COMMON := flow/stb_lane/setup.tcl $(filter-out flow/lib/image.tcl,$(sort $(wildcard flow/lib/*.tcl))) flow/lane.mk

.PHONY: floorplan-lane place-lane cts-lane grt-lane route-lane eco-lane gds-lane views-lane \
	image-lane early-lane slack-lane signoff-lane check-stitch-faults check-eco-fault

floorplan-lane: $(LANE_BUILD)/floorplan.odb
place-lane: $(LANE_BUILD)/place.odb
cts-lane: $(LANE_BUILD)/cts.odb
grt-lane: $(LANE_BUILD)/grt.odb
route-lane: $(LANE_BUILD)/route.odb
eco-lane: $(LANE_BUILD)/final.odb
gds-lane: $(LANE_BUILD)/final.gds
views-lane: $(LANE_VIEW_FILES)
image-lane: $(LANE_IMAGE) $(LANE_ROUTED_IMAGE)

# Run one layout stage in a process of its own (stage, corner, threads)
define run_lane_stage
	@mkdir -p $(LANE_BUILD)/logs
	@echo "lane: $(1) at corner $(2)"
	set -o pipefail; PLATFORM_DIR='$(LANE_PLATFORM)' LANE_BUILD='$(LANE_BUILD)' LANE_NETLIST='$(LANE_NETLIST)' \
	LANE_FUNC_SDC='$(LANE_FUNC_SDC)' LANE_SHIFT_SDC='$(LANE_SHIFT_SDC)' \
	LANE_THREADS='$(or $(3),$(LANE_THREADS))' LANE_CORNER='$(2)' \
	$(PNR) -exit -no_init flow/stb_lane/$(1).tcl 2>&1 | tee $(LANE_BUILD)/logs/$(1)_$(2).log
endef

# Hash each stage's inputs on every call
$(LANE_BUILD)/floorplan.sha: digests $(LANE_NETLIST)
	@$(DIGEST) $@ $(LANE_NETLIST) $(LANE_SDC) $(LANE_COMMON) \
		flow/stb_lane/floorplan.tcl flow/stb_lane/pins.tcl flow/stb_lane/pdn.tcl

$(LANE_BUILD)/place.sha: digests $(LANE_BUILD)/floorplan.odb
	@$(DIGEST) $@ $(LANE_BUILD)/floorplan.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_COMMON) \
		flow/stb_lane/place.tcl flow/stb_lane/shift.tcl flow/stb_lane/congestion.tcl

$(LANE_BUILD)/cts.sha: digests $(LANE_BUILD)/place.odb
	@$(DIGEST) $@ $(LANE_BUILD)/place.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_COMMON) flow/stb_lane/cts.tcl

$(LANE_BUILD)/grt.sha: digests $(LANE_BUILD)/cts.odb
	@$(DIGEST) $@ $(LANE_BUILD)/cts.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_COMMON) flow/stb_lane/grt.tcl

$(LANE_BUILD)/route.sha: digests $(LANE_BUILD)/grt.odb
	@$(DIGEST) $@ $(LANE_BUILD)/grt.odb $(LANE_SDC) $(LANE_COMMON) flow/stb_lane/route.tcl

$(LANE_BUILD)/eco.sha: digests $(LANE_BUILD)/route.odb
	@$(DIGEST) $@ $(LANE_BUILD)/route.odb $(LANE_BUILD)/route.spef $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_COMMON) \
		flow/stb_lane/eco.tcl

$(LANE_BUILD)/gds.sha: digests $(LANE_BUILD)/final.def
	@$(DIGEST) $@ $(LANE_BUILD)/final.def flow/stb_lane/gds.py flow/lane.mk

$(LANE_BUILD)/views.sha: digests $(LANE_BUILD)/final.odb
	@$(DIGEST) $@ $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SDC) $(LANE_COMMON) flow/stb_lane/views.tcl

# Size the outline, build the grid, place the pins and the regions
$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.sha
	$(call run_lane_stage,floorplan,SS)

# Swap in scan, place, stitch the chains, repair and report at the slow corner,
# then check the shift mode and a trial global route of the same placement
$(LANE_BUILD)/place.odb $(LANE_BUILD)/place.def &: $(LANE_BUILD)/place.sha
	$(call run_lane_stage,place,SS)
	$(call run_lane_stage,shift,SS)
	$(call run_lane_stage,congestion,SS)
	@head -20 $(LANE_BUILD)/reports/place_timing.rpt

# Build the clock trees, then repair setup and hold on them
$(LANE_BUILD)/cts.odb $(LANE_BUILD)/cts.def &: $(LANE_BUILD)/cts.sha
	$(call run_lane_stage,cts,SS)
	@cat $(LANE_BUILD)/reports/cts_clocks.rpt
	@head -1 $(LANE_BUILD)/reports/cts_timing.rpt

# Route globally and judge congestion and timing before detailed routing
$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/grt.sha
	$(call run_lane_stage,grt,SS)
	@head -1 $(LANE_BUILD)/reports/grt_timing.rpt

# Route in detail and fill the rows
$(LANE_BUILD)/route.odb $(LANE_BUILD)/route.spef &: $(LANE_BUILD)/route.sha
	$(call run_lane_stage,route,SS,$(LANE_ROUTE_THREADS))

# Mend what extraction shows on the routed lane and write the final layout
$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef &: $(LANE_BUILD)/eco.sha
	$(call run_lane_stage,eco,SS,$(LANE_ROUTE_THREADS))
	@head -1 $(LANE_BUILD)/reports/final_timing.rpt

# Stream the final layout with the cells' own layouts
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.sha
	@echo "lane: gds"
	set -o pipefail; LANE_PLATFORM='$(LANE_PLATFORM)' $(KLAYOUT) -zz -r flow/stb_lane/gds.py \
	  -rd def_file=$(LANE_BUILD)/final.def -rd out_file=$@ 2>&1 | tee $(LANE_BUILD)/logs/gds.log

# Write the abstract and one timing view per corner, each in its own run
$(LANE_BUILD)/views/stb_lane_SS.lib $(LANE_BUILD)/views/stb_lane.lef &: $(LANE_BUILD)/views.sha
	$(call run_lane_stage,views,SS)

$(LANE_BUILD)/views/stb_lane_TT.lib: $(LANE_BUILD)/views.sha
	$(call run_lane_stage,views,TT)

$(LANE_BUILD)/views/stb_lane_FF.lib: $(LANE_BUILD)/views.sha
	$(call run_lane_stage,views,FF)

# Draw the placed lane for the documents
$(LANE_IMAGE): $(LANE_BUILD)/place.def
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(LANE_PLATFORM)' IMAGE_DEF='$(LANE_BUILD)/place.def' \
	IMAGE_FILE='$@' IMAGE_WIDTH=700 $(OPENROAD) -exit -no_init flow/lib/image.tcl

# Draw the routed lane for the documents
$(LANE_ROUTED_IMAGE): $(LANE_BUILD)/final.def
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(LANE_PLATFORM)' IMAGE_DEF='$(LANE_BUILD)/final.def' \
	IMAGE_FILE='$@' IMAGE_WIDTH=700 $(OPENROAD) -exit -no_init flow/lib/image.tcl

# Judge slack and electrical limits between layouts, then the whole lane
slack-lane: $(LANE_BUILD)/final.gds $(LANE_VIEW_FILES)
	signoff run signoff/stb_lane.toml --only slack,electrical --out $(BUILD)/so_lane_slack -j 8

signoff-lane: $(LANE_BUILD)/final.gds $(LANE_VIEW_FILES)
	signoff run signoff/stb_lane.toml --out $(BUILD)/signoff/stb_lane -j 8

# Hold the placed lane to its constraints and tap rule
early-lane: $(LANE_BUILD)/place.def
	signoff run signoff/stb_lane.toml --early $(LANE_BUILD)/place.def

# Stitch the lane's chains again on copies with seeded faults
check-stitch-faults: $(LANE_BUILD)/cts.odb
	PNR='$(PNR)' PLATFORM_DIR='$(LANE_PLATFORM)' LANE_NETLIST='$(LANE_NETLIST)' LANE_FUNC_SDC='$(LANE_FUNC_SDC)' \
	  tests/scan/stitch_faults.sh $(LANE_BUILD)

# Run the lane's ECO on copies with an output that cannot meet setup and with
# a scan enable edge over the slew limit, each of which must stop it
check-eco-fault: $(LANE_BUILD)/route.odb
	PNR='$(PNR)' PLATFORM_DIR='$(LANE_PLATFORM)' LANE_NETLIST='$(LANE_NETLIST)' LANE_FUNC_SDC='$(LANE_FUNC_SDC)' \
	  tests/eco/eco_fault.sh $(LANE_BUILD)
