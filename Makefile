# File-type classifier build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(CURDIR)/build
LEVELS := lane seq top
PARTITIONS := lane seq

# The platform resets DONT_USE_CELLS, so the flow gets it on the command line.
# DFFHQx4 has no scan twin: without it every flop maps to DFFHQN, which the floorplan swaps for SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = mkdir -p $(BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

.PHONY: all model ci clean
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-report $(level)-clean)
.PHONY: $(foreach level,$(PARTITIONS),$(level)-views)

all: top-place

# Flow stages, each run again on request after the one before is brought up to date
$(LEVELS:=-synth): %-synth:
	$(call orfs,$*,synth)

$(LEVELS:=-floorplan): %-floorplan:
	$(call orfs,$*,synth do-floorplan)

$(LEVELS:=-place): %-place:
	$(call orfs,$*,floorplan do-place)

$(LEVELS:=-clean): %-clean:
	rm -rf $(BUILD)/$*/results $(BUILD)/$*/logs $(BUILD)/$*/reports $(BUILD)/$*/objects $(BUILD)/$*/views

# Timing, congestion and pictures of the placed level
$(LEVELS:=-report): %-report:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report)
	mkdir -p $(BUILD)/$*/pictures
	RESULTS_DIR=$(BUILD)/$*/results/asap7/ftc_$*/base PICTURES_DIR=$(BUILD)/$*/pictures \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -gui flow/scripts/picture.tcl

# Setup timing of the synthesized netlist, without placement
.PHONY: $(LEVELS:=-synth-timing)
$(LEVELS:=-synth-timing): %-synth-timing:
	$(call orfs,$*,synth run RUN_SCRIPT=$(CURDIR)/flow/scripts/synth_timing.tcl RUN_LOG_NAME_STEM=synth_timing)

# Partition views for the top, one corner per session
define views_rule
$(1)-views: $(BUILD)/$(1)/views/ftc_$(1).lef

$(BUILD)/$(1)/results/asap7/ftc_$(1)/base/3_place.odb:
	$$(call orfs,$(1),place)

$(BUILD)/$(1)/views/ftc_$(1).lef: $(BUILD)/$(1)/results/asap7/ftc_$(1)/base/3_place.odb
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEWS_DIR=$(BUILD)/$(1)/views)
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEWS_DIR=$(BUILD)/$(1)/views)
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_typ \
	  CORNERS=typ VIEWS_DIR=$(BUILD)/$(1)/views)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call views_rule,$(partition))))

top-synth top-floorplan top-place: lane-views seq-views

# Later stages of the lane, each run again from the database of the one before
LANE_RESULTS = $(BUILD)/lane/results/asap7/ftc_lane/base
.PHONY: lane-cts lane-grt lane-route lane-eco lane-final lane-final-views lane-signoff

lane-cts:
	$(call orfs,lane,place do-cts)

lane-grt:
	$(call orfs,lane,cts do-5_1_grt)

lane-route:
	$(call orfs,lane,grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair what the routed timing leaves, on the routed database, and hand the
# result to the final stage as its routed stage
lane-eco:
	$(call orfs,lane,route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call orfs,lane,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps)
	cp $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_route.odb

lane-final:
	$(call orfs,lane,route do-finish do-gds)

# Views of the routed lane, from its extracted parasitics, one corner a session
lane-final-views:
	for corner in slow typ fast; do \
	  $(call orfs,lane,run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_SOURCE=6_final VIEWS_SPEF=$(LANE_RESULTS)/6_final.spef \
	    VIEWS_DIR=$(BUILD)/lane/views) || exit 1; \
	done

lane-signoff:
	signoff run signoff/ftc_lane.toml -D root=$(patsubst $(CURDIR)/%,%,$(BUILD))/lane \
	  --out $(patsubst $(CURDIR)/%,%,$(BUILD))/signoff

model:
	$(MAKE) -C model

ci:
	./.ci/run

clean: $(LEVELS:=-clean)

include ci.mk

# Later stages of the sequencer and the top, and the project's own sign-off checks
-include flow/seq/stages.mk
-include flow/top/stages.mk
-include scripts/checks.mk
