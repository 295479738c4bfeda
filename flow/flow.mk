PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
# a release variant may bring its own configuration, which includes flow/config.mk, and its own
# placement hooks
FLOW_CONFIG ?= flow/config.mk
FLOW_HOOKS ?=
PLACE_HOOKS ?=
SYNTH_SOURCE ?= design.json rtl
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/northing_ecc/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/northing_ecc/$(FLOW_VARIANT)
# Results repeat exactly only at a fixed thread count: four up to the clock tree, eight for routing.
FLOW_CORES ?= 4
ROUTE_CORES ?= 8

# Detailed routes and the routed ECO take turns through this lock, since two of them do not fit in
# memory at once.
ROUTE_LOCK = flock $(CURDIR)/build/route.lock

# the platform sets DONT_USE_CELLS itself, so only the command line can extend it
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

.PHONY: synth floorplan place place-report cts route eco swap final

# a stage reruns when the content of its inputs changes, not their dates: when the
# stamp matches, its results are touched so that the flow's own date rules keep them
STAGE = $(PYTHON) scripts/stage.py
SYNTH_INPUTS = $(SYNTH_SOURCE) flow/config.mk flow/constraints flow/scripts/core_area.tcl flow/scripts/synth_keep_flops.tcl FLOW_VARIANT=$(FLOW_VARIANT) "DONT_USE=$(FLOW_DONT_USE)" $(FLOW_HOOKS)
SCRIPTS = flow/scripts
FLOORPLAN_INPUTS = build/stamps/synth-$(FLOW_VARIANT) flow/config.mk \
	$(addprefix $(SCRIPTS)/,floorplan.tcl pdn.tcl post_floorplan.tcl scan_swap.tcl) $(FLOW_HOOKS)
PLACE_INPUTS = build/stamps/floorplan-$(FLOW_VARIANT) flow/config.mk \
	$(addprefix $(SCRIPTS)/,clock_trunk_place.tcl post_global_place.tcl scan_stitch.tcl post_detail_place.tcl place_report.tcl) $(FLOW_HOOKS) $(PLACE_HOOKS)
CTS_INPUTS = build/stamps/place-$(FLOW_VARIANT) flow/config.mk flow/constraints \
	$(addprefix $(SCRIPTS)/,clock_tree.tcl clock_balance.tcl post_cts.tcl) $(FLOW_HOOKS)
ROUTE_INPUTS = build/stamps/cts-$(FLOW_VARIANT) flow/config.mk $(SCRIPTS)/pre_global_route.tcl $(FLOW_HOOKS)
ECO_INPUTS = build/stamps/route-$(FLOW_VARIANT) $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco_route.tcl $(FLOW_HOOKS)
SWAP_INPUTS = build/stamps/eco-$(FLOW_VARIANT) $(SCRIPTS)/swap_extract.tcl $(SCRIPTS)/eco_swap.tcl $(FLOW_HOOKS)
# a variant may add a stage of its own between the threshold swaps and the final stage
FINAL_AFTER ?= swap
FINAL_INPUTS = build/stamps/$(FINAL_AFTER)-$(FLOW_VARIANT) flow/config.mk $(SCRIPTS)/pre_final_report.tcl $(FLOW_HOOKS)

synth:
	@if $(STAGE) fresh synth-$(FLOW_VARIANT) $(SYNTH_INPUTS) && [ -f $(FLOW_OBJECTS)/core_area.mk ]; then \
	  echo "synth: inputs unchanged"; touch $(FLOW_RESULTS)/1_* $(FLOW_OBJECTS)/core_area.mk; \
	else \
	  $(FLOW_MAKE) synth && \
	  $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/scripts/core_area.tcl RUN_LOG_NAME_STEM=1_3_core_area CORE_AREA_OUT=$(FLOW_OBJECTS)/core_area.mk run && \
	  rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* && \
	  $(STAGE) stamp synth-$(FLOW_VARIANT) $(SYNTH_INPUTS); \
	fi

floorplan: synth
	@if $(STAGE) fresh floorplan-$(FLOW_VARIANT) $(FLOORPLAN_INPUTS) && [ -f $(FLOW_RESULTS)/2_floorplan.odb ]; then \
	  echo "floorplan: inputs unchanged"; touch $(FLOW_RESULTS)/2_*; \
	else \
	  rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* && \
	  $(FLOW_MAKE) floorplan && \
	  $(STAGE) stamp floorplan-$(FLOW_VARIANT) $(FLOORPLAN_INPUTS); \
	fi

# placement, then global route, the legality and supply checks and the placed timing
place: floorplan
	@if $(STAGE) fresh place-$(FLOW_VARIANT) $(PLACE_INPUTS) && [ -f $(FLOW_RESULTS)/3_6_place_groute.odb ]; then \
	  echo "place: inputs unchanged"; touch $(FLOW_RESULTS)/3_*; \
	else \
	  rm -f $(FLOW_RESULTS)/3_* && \
	  $(FLOW_MAKE) place && \
	  $(MAKE) --no-print-directory -f flow/flow.mk place-report && \
	  $(STAGE) stamp place-$(FLOW_VARIANT) $(PLACE_INPUTS); \
	fi

place-report:
	$(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report run

# clock trunk, regional trees, balancing and repair at both corners
cts: place
	@if $(STAGE) fresh cts-$(FLOW_VARIANT) $(CTS_INPUTS) && [ -f $(FLOW_RESULTS)/4_cts.odb ]; then \
	  echo "cts: inputs unchanged"; touch $(FLOW_RESULTS)/4_*; \
	else \
	  rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
	  $(FLOW_MAKE) cts && \
	  $(STAGE) stamp cts-$(FLOW_VARIANT) $(CTS_INPUTS); \
	fi

# global route with repair, then detailed route and fill
route: cts
	@if $(STAGE) fresh route-$(FLOW_VARIANT) $(ROUTE_INPUTS) && [ -f $(FLOW_RESULTS)/5_route.odb ]; then \
	  echo "route: inputs unchanged"; touch $(FLOW_RESULTS)/5_*; \
	else \
	  rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
	  $(ROUTE_LOCK) $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) route && \
	  $(STAGE) stamp route-$(FLOW_VARIANT) $(ROUTE_INPUTS); \
	fi

# the last fixes, by script on the routed database and its extracted parasitics; the routed
# result is kept beside it
eco: route
	@if $(STAGE) fresh eco-$(FLOW_VARIANT) $(ECO_INPUTS) && [ -f $(FLOW_RESULTS)/5_route_pre_eco.odb ]; then \
	  echo "eco: inputs unchanged"; touch $(FLOW_RESULTS)/5_route.odb; \
	else \
	  rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/5_route_pre_swap.odb && \
	  if [ ! -f $(FLOW_RESULTS)/5_route_pre_eco.odb ]; then cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb; fi && \
	  $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run && \
	  $(ROUTE_LOCK) $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  $(STAGE) stamp eco-$(FLOW_VARIANT) $(ECO_INPUTS); \
	fi

# threshold swaps on the routed and repaired database; the routed result is kept beside it
swap: eco
	@if $(STAGE) fresh swap-$(FLOW_VARIANT) $(SWAP_INPUTS) && [ -f $(FLOW_RESULTS)/5_route_pre_swap.odb ]; then \
	  echo "swap: inputs unchanged"; touch $(FLOW_RESULTS)/5_route.odb; \
	else \
	  rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/5_route_pre_close.odb && \
	  if [ ! -f $(FLOW_RESULTS)/5_route_pre_swap.odb ]; then cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_swap.odb; fi && \
	  $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/swap_extract.tcl RUN_LOG_NAME_STEM=5_5_swap_extract run && \
	  $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap run && \
	  $(STAGE) stamp swap-$(FLOW_VARIANT) $(SWAP_INPUTS); \
	fi

# final database, reports and GDS
final: $(FINAL_AFTER)
	@if $(STAGE) fresh final-$(FLOW_VARIANT) $(FINAL_INPUTS) && [ -f $(FLOW_RESULTS)/6_final.gds ]; then \
	  echo "final: inputs unchanged"; touch $(FLOW_RESULTS)/6_*; \
	else \
	  rm -f $(FLOW_RESULTS)/6_* && \
	  $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) finish && \
	  $(STAGE) stamp final-$(FLOW_VARIANT) $(FINAL_INPUTS); \
	fi
