PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/northing_ecc/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/northing_ecc/$(FLOW_VARIANT)
FLOW_CORES ?= 8

# the platform sets DONT_USE_CELLS itself, so only the command line can extend it
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

.PHONY: synth floorplan place place-report

# a stage reruns when the content of its inputs changes, not their dates: when the
# stamp matches, its results are touched so that the flow's own date rules keep them
STAGE = $(PYTHON) scripts/stage.py
SYNTH_INPUTS = design.json rtl flow/config.mk flow/constraints flow/scripts/core_area.tcl FLOW_VARIANT=$(FLOW_VARIANT) "DONT_USE=$(FLOW_DONT_USE)"
FLOORPLAN_INPUTS = build/stamps/synth-$(FLOW_VARIANT) flow/config.mk flow/scripts
PLACE_INPUTS = build/stamps/floorplan-$(FLOW_VARIANT) flow/config.mk flow/scripts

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
