export PLATFORM = asap7
export DESIGN_NAME = northing_ecc
export DESIGN_NICKNAME = northing_ecc

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(FLOW_DIR)/constraints/northing_ecc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# threshold voltages, the first one gives flops, ties, taps and fill
export ASAP7_USE_VT = RVT LVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# corners; the macros have one view, read at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep_flops.tcl

# the egress FIFO and the error counters are flops by design
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan; the core size is written by scripts/core_area.tcl after synthesis
-include $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/core_area.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl

# placement, with the clock trunk fixed beside the clock pin from the start
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/clock_trunk_place.tcl
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_detail_place.tcl

# clock tree; timing repair waits for the hook, where port budgets follow the built tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export NORTHING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# repair margins: routing cost 16 ps of setup after global-route repair, and wire slews grew past the
# limit on long scan nets once extracted (Sizes and margins)
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
