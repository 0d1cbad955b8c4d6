# Signature lane
export DESIGN_NAME = ftc_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

RTL = $(FTC_ROOT)/rtl
export VERILOG_FILES = $(RTL)/ftc_pkg.sv \
                       $(RTL)/ftc_lane.sv \
                       $(RTL)/ftc_sig_hash.sv \
                       $(RTL)/ftc_sig_bank.sv \
                       $(RTL)/ftc_sram_256x64.sv \
                       $(RTL)/ftc_match.sv \
                       $(RTL)/ftc_lane_hit.sv \
                       $(RTL)/ftc_mbist.sv \
                       $(RTL)/ftc_clock_gate.sv

export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib

# Floorplan
export DIE_AREA = 0 0 121.824 82.08
export CORE_AREA = 1.08 1.08 120.744 81.0
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FTC_SCRIPTS)/lane_floorplan.tcl

# Placement
export FTC_SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_TCL = $(FTC_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FTC_SCRIPTS)/place_connect.tcl

# Clock tree
export FTC_CLOCK_PORT = clk
export FTC_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FTC_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FTC_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
