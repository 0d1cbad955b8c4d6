# Settings shared by every level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FTC_ROOT := $(abspath $(FLOW_DIR)/..)
export FTC_SCRIPTS := $(FLOW_DIR)/scripts
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

export PLATFORM = asap7
export SDC_FILE ?= $(FLOW_DIR)/sdc/$(DESIGN_NAME)_flow.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Both corners in every later stage, with the macros' views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the partition views that sign-off's top groups read
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FTC_SCRIPTS)/rc.tcl

# The fakeregfile and fakeram7 macros have no layout
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PDN_TCL ?= $(FTC_SCRIPTS)/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY ?= 0.60
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export SKIP_LAST_GASP = 0
export POST_RESIZE_TCL = $(FTC_SCRIPTS)/place_repair.tcl
