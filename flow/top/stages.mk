# Later stages of the top, each run again from the database of the one before

TOP_RESULTS = $(BUILD)/top/results/asap7/ftc_top/base
TOP_PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/results/asap7/ftc_$(partition)/base/6_final.gds)
.PHONY: top-cts top-grt top-route top-eco top-hold-list top-final top-signoff

top-cts:
	$(call orfs,top,place do-cts)

top-grt:
	$(call orfs,top,cts do-5_1_grt)

top-route:
	$(call orfs,top,grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair the routed level in two rounds. The first mends slew, setup and
# hold with sizes and buffers and routes the level again from the updated
# guides. The second takes the setup misses on those new wires by SLVT swaps
# in bulk, which keep every wire. In top-route-6 the rounds ran the other way
# round, and the new wires undid the swaps (setup +8.3 to -165.3 ps).
# Synthesis and placement map to LVT and RVT only, and the swaps may take up
# to 15% of the cells, against the 32% limit.
TOP_LATE_VT = ASAP7_USE_VT='LVT RVT SLVT' \
  FTC_ECO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

top-eco:
	$(call orfs,top,route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_buffers \
	  FTC_ECO_SOURCE=5_3_fillcell FTC_ECO_STAGE=5_4_buffers FTC_ECO_HOLD_ONLY=1 FTC_ECO_SETUP=1 \
	  FTC_ECO_HOLD_MARGIN=4 FTC_ECO_ROUTE_ALL=1)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_slvt $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_4_buffers FTC_ECO_STAGE=5_5_slvt FTC_ECO_SLVT_SHARE=0.15)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_slvt_swaps $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_4_buffers FTC_ECO_STAGE=5_5_slvt FTC_ECO_SWAPS=$(TOP_RESULTS)/5_5_slvt_swaps.txt)
	cp $(TOP_RESULTS)/5_5_slvt.odb $(TOP_RESULTS)/5_route.odb

# List hold swaps in place of buffers, where a new route is not wanted: the
# launching flops of the hold misses at FF go from LVT to RVT where their
# setup allows (top-route-5 took the 95 swaps of eco_last_swaps.txt)
top-hold-list:
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_5_hold_list $(TOP_LATE_VT) \
	  FTC_ECO_STAGE=5_5_slvt)

# The GDS takes whatever partition layouts exist, and a missing one stays an
# empty cell of its abstract
top-final:
	$(call orfs,top,route do-finish do-gds $(TOP_LATE_VT))
	@for gds in $(TOP_PARTITION_GDS); do \
	  if [ -f $$gds ]; then echo "top-final: merged $$gds"; \
	  else echo "top-final: WARNING $$gds is missing, so its partition is an empty cell in the GDS"; fi; \
	done

top-signoff:
	signoff run signoff/ftc_top.toml -D root=$(patsubst $(CURDIR)/%,%,$(BUILD)) \
	  --out $(patsubst $(CURDIR)/%,%,$(BUILD))/signoff
