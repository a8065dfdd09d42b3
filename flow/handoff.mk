# Handoff views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_BANK_LIB := $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SCRIPTS := flow/handoff/setup.tcl flow/lib/timing.tcl flow/handoff.mk

# Read the final layouts from here. Point these at a kept copy to hand off
# that layout, whose files then have no rules and are never rebuilt.
HANDOFF_LANE_LAYOUT ?= $(BUILD)/stb_lane
HANDOFF_TOP_LAYOUT ?= $(BUILD)/stb_top

HANDOFF_LANE := $(HANDOFF)/stb_lane
HANDOFF_TOP := $(HANDOFF)/stb_top
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_LAYOUT)/views/stb_lane_$(corner).lib)

# List what each level hands over
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) $(HANDOFF)/$(1)/README.rst

.PHONY: handoff handoff-views handoff-check offsets

# Bring the final layouts and the lane's views up to date by their own rules,
# then write the views in a make of its own, which finds them all in place
handoff:
	$(MAKE) $(HANDOFF_LANE_LAYOUT)/final.gds $(HANDOFF_LANE_LIBS) $(HANDOFF_LANE_LAYOUT)/views/stb_lane.lef
	$(MAKE) $(HANDOFF_TOP_LAYOUT)/final.gds
	$(MAKE) handoff-views
	@echo "handoff: views of both levels in $(HANDOFF)"

handoff-views: $(call handoff_files,stb_lane) $(call handoff_files,stb_top)

# Run one handoff script in the router (script, level, corner, settings)
define run_handoff
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $(1) of $(2) at $(3)"
	set -o pipefail; PLATFORM_DIR='$(HANDOFF_PLATFORM)' HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_THREADS=$(HANDOFF_THREADS) $(4) \
	$(PNR) -exit -no_init flow/handoff/$(1).tcl 2>&1 | tee $(HANDOFF)/logs/$(2)_$(1)_$(3)$(5).log
endef

# Hash each stage's inputs on every call
$(HANDOFF_LANE)/copy.sha: digests
	@$(DIGEST) $@ $(addprefix $(HANDOFF_LANE_LAYOUT)/,final.gds final.v final.spef views/stb_lane.lef) $(HANDOFF_LANE_LIBS)

$(HANDOFF_TOP)/copy.sha: digests
	@$(DIGEST) $@ $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.gds final.v final.spef)

$(HANDOFF_LANE)/sdc.sha: digests
	@$(DIGEST) $@ $(addprefix $(HANDOFF_LANE_LAYOUT)/,final.odb final.spef) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/stb_lane.$(mode).sdc) constraints/stb_lane.crossings.sdc \
	  flow/handoff/sdc.tcl $(HANDOFF_SCRIPTS)

$(HANDOFF_TOP)/sdc.sha: digests
	@$(DIGEST) $@ $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.odb final.spef) $(HANDOFF_LANE_LAYOUT)/views/stb_lane_SS.lib \
	  $(HANDOFF_BANK_LIB) $(foreach mode,$(HANDOFF_MODES),constraints/stb_top.$(mode).sdc) constraints/stb_top.crossings.sdc \
	  flow/handoff/sdc.tcl $(HANDOFF_SCRIPTS)

$(HANDOFF_TOP)/views_%.sha: digests
	@$(DIGEST) $@ $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.odb final.spef) $(HANDOFF_LANE_LAYOUT)/views/stb_lane_$*.lib \
	  $(HANDOFF_BANK_LIB) constraints/stb_top.func.sdc constraints/stb_top.crossings.sdc \
	  flow/handoff/top_views.tcl $(HANDOFF_SCRIPTS)

# Copy the lane's layout, netlist, wires and its own views, which its flow wrote
$(addprefix $(HANDOFF_LANE)/stb_lane,.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) &: $(HANDOFF_LANE)/copy.sha
	@echo "handoff: copying the lane"
	cp $(HANDOFF_LANE_LAYOUT)/final.gds $(HANDOFF_LANE)/stb_lane.gds
	cp $(HANDOFF_LANE_LAYOUT)/final.v $(HANDOFF_LANE)/stb_lane.v
	cp $(HANDOFF_LANE_LAYOUT)/final.spef $(HANDOFF_LANE)/stb_lane.spef
	cp $(HANDOFF_LANE_LAYOUT)/views/stb_lane.lef $(HANDOFF_LANE)/stb_lane.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_LANE_LAYOUT)/views/stb_lane_$(corner).lib $(HANDOFF_LANE)/stb_lane_$(corner).lib;)

# Copy the top's merged GDS, netlist and wires
$(addprefix $(HANDOFF_TOP)/stb_top,.gds .v .spef) &: $(HANDOFF_TOP)/copy.sha
	@echo "handoff: copying the top"
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_TOP)/stb_top.gds
	cp $(HANDOFF_TOP_LAYOUT)/final.v $(HANDOFF_TOP)/stb_top.v
	cp $(HANDOFF_TOP_LAYOUT)/final.spef $(HANDOFF_TOP)/stb_top.spef

# Write each mode's constraints as the final layout resolves them, at SS
define sdc_rule
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF)/$(1)/sdc.sha
	$$(call run_handoff,sdc,$(1),SS,HANDOFF_MACRO_LIBS='$(3)' \
	  HANDOFF_ODB=$(4)/final.odb HANDOFF_SPEF=$(4)/final.spef \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_SDC_OUT=$$@,_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,stb_lane,$(mode),,$(HANDOFF_LANE_LAYOUT))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,stb_top,$(mode),\
  $(HANDOFF_BANK_LIB) $(HANDOFF_LANE_LAYOUT)/views/stb_lane_SS.lib,$(HANDOFF_TOP_LAYOUT))))

# Write the top's timing view of each corner in a run of its own, from
# constraints without the driving cells, and the abstract from the SS run
define top_views_rule
$(HANDOFF_TOP)/stb_top_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_TOP)/stb_top.lef) &: $(HANDOFF_TOP)/views_$(1).sha
	$$(call run_handoff,top_views,stb_top,$(1),SDC_DRIVING_CELLS=0 \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_BANK_LIB) $(HANDOFF_LANE_LAYOUT)/views/stb_lane_$(1).lib' \
	  HANDOFF_ODB=$(HANDOFF_TOP_LAYOUT)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP_LAYOUT)/final.spef \
	  HANDOFF_SDC=constraints/stb_top.func.sdc HANDOFF_VIEWS=$(HANDOFF_TOP))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_views_rule,$(corner))))

# Describe what each level hands over and where it came from
define readme_rule
$(HANDOFF)/$(1)/readme.sha: digests $(filter-out %/README.rst,$(call handoff_files,$(1)))
	@$$(DIGEST) $$@ $(filter-out %/README.rst,$(call handoff_files,$(1))) flow/handoff/readme.py

$(HANDOFF)/$(1)/README.rst: $(HANDOFF)/$(1)/readme.sha
	python3 flow/handoff/readme.py --level $(1) --folder $(HANDOFF)/$(1) --layout $(2)
endef
$(eval $(call readme_rule,stb_lane,$(HANDOFF_LANE_LAYOUT)))
$(eval $(call readme_rule,stb_top,$(HANDOFF_TOP_LAYOUT)))

# Open every view and hold its pins and arcs to the netlist
handoff-check:
	tests/handoff/run.sh $(HANDOFF)

# Measure the clock arrival of every endpoint group at SS and write the table.
# A copy with a 150 ps offset seeded on one group must fail the 120 ps limit.
OFFSETS := $(BUILD)/offsets

offsets_command = set -o pipefail; PLATFORM_DIR='$(HANDOFF_PLATFORM)' HANDOFF_DESIGN=$(1) HANDOFF_CORNER=SS \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_MACRO_LIBS='$(3)' HANDOFF_ODB=$(2)/final.odb \
  HANDOFF_SPEF=$(2)/final.spef HANDOFF_SDC=constraints/$(1).func.sdc OFFSETS_OUT=$(OFFSETS)/$(1)$(4).csv \
  OFFSETS_SEED='$(5)' $(PNR) -exit -no_init tests/offsets/offsets.tcl 2>&1 | tee $(OFFSETS)/$(1)$(4).log \
  | grep '^offsets:\|^OFFSETS'

offsets:
	@mkdir -p $(OFFSETS)
	$(call offsets_command,stb_lane,$(HANDOFF_LANE_LAYOUT),,,)
	$(call offsets_command,stb_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_BANK_LIB) $(HANDOFF_LANE_LAYOUT)/views/stb_lane_SS.lib,,)
	@echo "offsets: a copy with 150 ps seeded on the bank clock pins must fail"
	@if $(call offsets_command,stb_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_BANK_LIB),_seeded,bank_clock 150); then \
	  echo "offsets: the seeded offset was not caught"; exit 1; fi
	@grep -q '^offsets: scheduled offsets beyond 120.0 ps: bank_clock 150 ps' $(OFFSETS)/stb_top_seeded.log
	@echo "offsets: the seeded offset was caught, as it must be"
	python3 tests/offsets/format_offsets.py --lane $(OFFSETS)/stb_lane.csv --top $(OFFSETS)/stb_top.csv \
	  --lane-layout $(HANDOFF_LANE_LAYOUT) --top-layout $(HANDOFF_TOP_LAYOUT) --out doc/offsets.rst
