# Later stages of the top, each run again from the database of the one before

TOP_RESULTS = $(BUILD)/top/results/asap7/ftc_top/base
TOP_LOGS = $(BUILD)/top/logs/asap7/ftc_top/base
TOP_PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/results/asap7/ftc_$(partition)/base/6_final.gds)
.PHONY: top-cts top-grt top-route top-eco top-mend top-buffer-round top-final top-signoff

top-cts:
	$(call orfs,top,place do-cts)

top-grt:
	$(call orfs,top,cts do-5_1_grt)

top-route:
	$(call orfs,top,grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Mend the routed slew misses, the clock pins over the clock-slew limit, the
# port registers clocked too far from the mean and the partition outputs
# that reach their pins over a long wire, with new and resized cells whose
# nets alone are routed again (eco_slew.tcl). Then repair the
# routed setup misses by SLVT swaps in bulk, and the hold misses by listed Vt
# swaps (LVT to RVT where setup allows), both on the detailed route of the
# slew round, since a swap keeps every wire. Last, route again the signal
# nets that ended closer to the clock trunk's wide wires than the kit's
# spacing table allows (eco_reroute.tcl), and apply the few swaps that
# sign-off of the routed level still asked for (eco_last_swaps.txt). Then
# take the reset synchronizers' flops off the scan chains, tied low
# (eco_reset_scan.tcl), and look for trunk neighbours once more. Synthesis and placement map to
# LVT and RVT only, and the swaps may take up to 15% of the cells, against
# the 32% limit.
TOP_LATE_VT = ASAP7_USE_VT='LVT RVT SLVT' \
  FTC_ECO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

TOP_PARTITION_SPEF = $(foreach partition,$(PARTITIONS),\
  --spef ftc_$(partition)=$(BUILD)/$(partition)/results/asap7/ftc_$(partition)/base/6_final.spef)

top-eco:
	python3 flow/scripts/partition_port_wires.py $(TOP_PARTITION_SPEF) --min-ohm 1000 --out $(TOP_RESULTS)/5_3_port_wires.txt
	$(call orfs,top,route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_3_slew_rc $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_3_fillcell FTC_ECO_EXTRACT_ONLY=1)
	# A detailed route that stops on a pin without access point (DRT-1231)
	# is run again from a new session, at most twice, with that pin's cell
	# listed to be legalized anew (eco_slew.tcl, FTC_ECO_MOVES)
	rm -f $(TOP_RESULTS)/5_3_slew.odb $(TOP_RESULTS)/5_3_slew_moves.txt
	touch $(TOP_RESULTS)/5_3_slew_moves.txt
	for try in 1 2 3; do \
	  if $(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_3_slew $(TOP_LATE_VT) \
	    FTC_ECO_SOURCE=5_3_fillcell FTC_ECO_STAGE=5_3_slew FTC_ECO_PORT_WIRES=$(TOP_RESULTS)/5_3_port_wires.txt \
	    FTC_ECO_MOVES=$(TOP_RESULTS)/5_3_slew_moves.txt); then break; fi; \
	  pin=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(TOP_LOGS)/5_3_slew.log | head -1 | sed 's/^.* Pin //'); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "top-eco: try $$try of 5_3_slew stopped on $$pin without access point; its cell is legalized anew"; \
	  echo "$${pin%/*}" >> $(TOP_RESULTS)/5_3_slew_moves.txt; \
	done
	test -f $(TOP_RESULTS)/5_3_slew.odb
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_3_slew FTC_ECO_STAGE=5_4_eco FTC_ECO_SLVT_SHARE=0.15)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_3_slew FTC_ECO_STAGE=5_4_eco FTC_ECO_SWAPS=$(TOP_RESULTS)/5_4_eco_swaps.txt)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_4_hold_list $(TOP_LATE_VT) \
	  FTC_ECO_STAGE=5_4_eco)
	cp $(TOP_RESULTS)/5_4_hold_swaps.txt $(TOP_RESULTS)/5_5_hold_swaps.txt
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_hold_swaps $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_4_eco FTC_ECO_STAGE=5_5_hold FTC_ECO_SWAPS=$(TOP_RESULTS)/5_5_hold_swaps.txt)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_6_reroute $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_5_hold FTC_ECO_STAGE=5_6_reroute)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_7_last_swaps $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_6_reroute FTC_ECO_STAGE=5_7_last FTC_ECO_SWAPS=$(CURDIR)/flow/top/eco_last_swaps.txt)
	# The detailed route of a few nets still walks the whole level, so this
	# stage gets twelve threads, pinned so that it repeats.
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reset_scan.tcl RUN_LOG_NAME_STEM=5_8_reset_scan $(TOP_LATE_VT) NUM_CORES=12 \
	  FTC_ECO_SOURCE=5_7_last FTC_ECO_STAGE=5_8_reset_scan)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_9_reroute $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_8_reset_scan FTC_ECO_STAGE=5_9_reroute)
	$(MAKE) --no-print-directory top-mend

# The listed repair (eco_mend.txt, from sign-off of 5_9_reroute on
# top-route-11): clock delay taken out ahead of the report buffer's
# registers, two late port registers moved up one level of their tree,
# delay buffers on the hold misses, Vt swaps and one larger flop for setup
# and slew, the net beside the trunk routed again from a new global route,
# and the grid's V7 arrays given their M7 enclosure. Then the trunk's
# neighbours are looked for once more. Ahead of it, the partitions' masters
# are read again from their current views where those changed
# (eco_views.tcl). A new layout of the top, whose instances the list does
# not name, takes an empty list (TOP_MEND) until its own sign-off gives one.
TOP_MEND ?= $(CURDIR)/flow/top/eco_mend.txt
top-mend:
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_views.tcl RUN_LOG_NAME_STEM=5_9_views_def $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_9_reroute FTC_ECO_STAGE=5_9_views FTC_VIEWS_STEP=def)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_views.tcl RUN_LOG_NAME_STEM=5_9_views_odb $(TOP_LATE_VT) \
	  FTC_ECO_SOURCE=5_9_reroute FTC_ECO_STAGE=5_9_views FTC_VIEWS_STEP=odb)
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_mend.tcl RUN_LOG_NAME_STEM=5_10_mend $(TOP_LATE_VT) NUM_CORES=12 \
	  FTC_ECO_SOURCE=5_9_views FTC_ECO_STAGE=5_10_mend FTC_ECO_MEND=$(TOP_MEND))
	$(call orfs,top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_11_reroute $(TOP_LATE_VT) NUM_CORES=12 \
	  FTC_ECO_SOURCE=5_10_mend FTC_ECO_STAGE=5_11_reroute)
	cp $(TOP_RESULTS)/5_11_reroute.odb $(TOP_RESULTS)/5_route.odb

# Mend slew, setup and hold with sizes and buffers, and route the level
# again from the updated guides, ahead of top-eco's swaps. On top-route-7 the
# detailed router of this round reported three violations, but sign-off's
# checker found over 40,000 markers on its layout, so top-eco does not use it.
top-buffer-round:
	$(call orfs,top,route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_buffers \
	  FTC_ECO_SOURCE=5_3_fillcell FTC_ECO_STAGE=5_4_buffers FTC_ECO_HOLD_ONLY=1 FTC_ECO_SETUP=1 \
	  FTC_ECO_HOLD_MARGIN=4 FTC_ECO_ROUTE_ALL=1)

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
