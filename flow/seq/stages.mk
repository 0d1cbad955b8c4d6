# Sequencer stages after placement

# Each stage runs again from the database of the one before
SEQ_RESULTS = $(BUILD)/seq/results/asap7/ftc_seq/base
.PHONY: seq-cts seq-grt seq-route seq-eco seq-final seq-final-views seq-signoff
.PHONY: seq-scan-trace seq-clock-report

seq-cts:
	$(call orfs,seq,place do-cts)

seq-grt:
	$(call orfs,seq,cts do-5_1_grt)

seq-route:
	$(call orfs,seq,grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair the routed timing by Vt swaps on the routed database, and hand the
# result to the final stage as its routed stage. The swaps take SLVT in bulk,
# up to 30% of the cells against the 32% limit, so the stages from the repair
# on load all three flavours, while synthesis and placement map to LVT and
# RVT only. Hold and slew are not repaired here, because the detailed router
# of a buffer round on the sequencer assigned every wire to tracks again, as
# the full route does (90 minutes and 25 GB), and ran out of memory. The last
# few misses of sign-off are mended by the listed swaps in eco_last_swaps.txt.
SEQ_LATE_VT = ASAP7_USE_VT='LVT RVT SLVT' \
  FTC_ECO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

seq-eco:
	$(call orfs,seq,route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(SEQ_LATE_VT) \
	  FTC_ECO_SLVT_SHARE=0.30)
	$(call orfs,seq,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps $(SEQ_LATE_VT))
	$(call orfs,seq,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_last $(SEQ_LATE_VT) \
	  FTC_ECO_SOURCE=5_4_eco FTC_ECO_STAGE=5_4_last FTC_ECO_SWAPS=$(CURDIR)/flow/seq/eco_last_swaps.txt)
	cp $(SEQ_RESULTS)/5_4_last.odb $(SEQ_RESULTS)/5_route.odb

seq-final:
	$(call orfs,seq,route do-finish do-gds $(SEQ_LATE_VT))

# Write the views from the extracted wires, one corner a session
seq-final-views:
	for corner in slow typ fast; do \
	  $(call orfs,seq,run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_SOURCE=6_final VIEWS_SPEF=$(SEQ_RESULTS)/6_final.spef \
	    VIEWS_DIR=$(BUILD)/seq/views $(SEQ_LATE_VT)) || exit 1; \
	done

# Trace the scan chains and report the clock tree of one stage
SEQ_STAGE ?= 6_final
seq-scan-trace:
	$(call orfs,seq,run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_trace.tcl RUN_LOG_NAME_STEM=scan_trace_$(SEQ_STAGE) \
	  REPORT_STAGE=$(SEQ_STAGE) $(SEQ_LATE_VT))

seq-clock-report:
	$(call orfs,seq,run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(SEQ_STAGE) \
	  REPORT_STAGE=$(SEQ_STAGE) $(if $(filter 6_final,$(SEQ_STAGE)),REPORT_SPEF=$(SEQ_RESULTS)/6_final.spef) $(SEQ_LATE_VT))

seq-signoff:
	signoff run signoff/ftc_seq.toml -D root=$(patsubst $(CURDIR)/%,%,$(BUILD))/seq \
	  --out $(patsubst $(CURDIR)/%,%,$(BUILD))/signoff
