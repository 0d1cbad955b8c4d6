# Sequencer
export DESIGN_NAME = ftc_seq

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

RTL = $(FTC_ROOT)/rtl
export VERILOG_FILES = $(RTL)/ftc_pkg.sv \
                       $(RTL)/ftc_seq.sv \
                       $(RTL)/ftc_track.sv \
                       $(RTL)/ftc_probe_q.sv \
                       $(RTL)/ftc_rule.sv \
                       $(RTL)/ftc_obj_state.sv \
                       $(RTL)/ftc_report.sv \
                       $(RTL)/ftc_seq_match.sv \
                       $(RTL)/ftc_seq_ready.sv \
                       $(RTL)/ftc_sram_128x64.sv \
                       $(RTL)/ftc_rf_128x64.sv \
                       $(RTL)/ftc_mbist.sv \
                       $(RTL)/ftc_clock_gate.sv

export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram7_128x64.lef \
                         $(PLATFORM_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram7_128x64.lib \
                         $(PLATFORM_LIB)/fakeregfile_128x64.lib

# Floorplan
export DIE_AREA = 0 0 124.848 186.3
export CORE_AREA = 1.08 1.08 123.768 185.22
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FTC_SCRIPTS)/seq_floorplan.tcl

# Placement
export FTC_SCAN_CHAINS = 7
export POST_GLOBAL_PLACE_TCL = $(FTC_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FTC_SCRIPTS)/place_connect.tcl

# Clock tree
export FTC_CLOCK_PORT = clk
export FTC_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FTC_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FTC_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Tree of BUFx12f in clusters of 30 sinks: at placement (seq-place-5) the
# stock BUFx24 tree reached 270 ps of mean insertion at SS, because a lightly
# loaded BUFx24 takes about 40 ps a level, and this one 223 ps
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 60
export FTC_CTS_SETUP_ITERATIONS ?= 0
export SKIP_REPORT_METRICS ?= 1

# Global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FTC_SCRIPTS)/grt_repair.tcl
