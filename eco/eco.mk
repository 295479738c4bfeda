# Release 1.1: a functional ECO on the release 1.0 final database. The patched RTL and testbench
# are a copy under build/eco1; the layout is the flow variant eco1.
ECO_BUILD = build/eco1
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCH = eco/control_scrub_log_mask.patch
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_CONFIG = signoff/northing_ecc_eco1.toml
ECO_SOURCE_INPUTS = rtl tb $(ECO_PATCH) scripts/design_json.py

.PHONY: eco-source eco-bench eco-function

# patched copy of the RTL and testbench, and its design.json
eco-source:
	@if $(STAGE) fresh eco1-source $(ECO_SOURCE_INPUTS) && [ -f $(ECO_DESIGN) ]; then \
	  echo "eco-source: inputs unchanged"; \
	else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	  patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH) && \
	  $(PYTHON) scripts/design_json.py --source $(ECO_SOURCE) --out $(ECO_DESIGN) && \
	  $(STAGE) stamp eco1-source $(ECO_SOURCE_INPUTS); \
	fi

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1-bench

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1-function

# resynthesis of the patched RTL, the reference of the equivalence check; the layout is not
# built from it
ECO_VARIANT = eco1
ECO_RESULTS = $(FLOW_WORK)/results/asap7/northing_ecc/$(ECO_VARIANT)
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_VERILOG = $(shell test -f $(ECO_DESIGN) && $(PYTHON) -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SYNTH_INPUTS = build/stamps/eco1-source flow/config.mk flow/constraints flow/scripts/synth_keep_flops.tcl "DONT_USE=$(FLOW_DONT_USE)"

.PHONY: eco-synth
eco-synth: eco-source
	@if $(STAGE) fresh eco1-synth $(ECO_SYNTH_INPUTS) && [ -f $(ECO_RESULTS)/1_2_yosys.v ]; then \
	  echo "eco-synth: inputs unchanged"; \
	else \
	  rm -f $(ECO_RESULTS)/1_* && \
	  $(MAKE) --no-print-directory eco-synth-run && \
	  $(STAGE) stamp eco1-synth $(ECO_SYNTH_INPUTS); \
	fi

# a make of its own, so that the file list is read after eco-source has written it
eco-synth-run:
	$(ECO_FLOW_MAKE) VERILOG_FILES="$(ECO_VERILOG)" synth

# the hand edits, legalization of the new cells and the incremental global route; the edits read
# no RTL, and the equivalence check holds them to the patched RTL
ECO_BASE_RESULTS = $(FLOW_WORK)/results/asap7/northing_ecc/base
ECO_EDIT_INPUTS = build/stamps/final-base eco/eco1_edit.tcl flow/config.mk flow/scripts/pre_global_route.tcl

.PHONY: eco-edit
eco-edit: final
	@if $(STAGE) fresh eco1-edit $(ECO_EDIT_INPUTS) && [ -f $(ECO_RESULTS)/5_1_eco1_grt.odb ]; then \
	  echo "eco-edit: inputs unchanged"; \
	else \
	  rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* && mkdir -p $(ECO_RESULTS) && \
	  cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_eco1_start.odb && \
	  cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco1_start.sdc && \
	  $(ECO_FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/eco/eco1_edit.tcl RUN_LOG_NAME_STEM=5_1_eco1_edit run && \
	  $(STAGE) stamp eco1-edit $(ECO_EDIT_INPUTS); \
	fi

# Detailed route of the changed nets. An attempt that stops with DRT-1231 on a pin adds that pin
# to the list, and the next attempt routes its net again as well.
ECO_ROUTE_ATTEMPTS = 4
# results repeat exactly only at a fixed thread count
ECO_ROUTE_CORES = 8
ECO_REROUTE = $(ECO_RESULTS)/5_2_eco1_reroute_pins.txt
ECO_ROUTE_INPUTS = build/stamps/eco1-edit eco/eco1_route.tcl

.PHONY: eco-route
eco-route: eco-edit
	@if $(STAGE) fresh eco1-route $(ECO_ROUTE_INPUTS) && [ -f $(ECO_RESULTS)/5_2_eco1_route.odb ]; then \
	  echo "eco-route: inputs unchanged"; \
	else \
	  rm -f $(ECO_RESULTS)/5_2_* $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/6_* && touch $(ECO_REROUTE) && \
	  cp $(ECO_RESULTS)/5_0_eco1_start.sdc $(ECO_RESULTS)/5_1_eco1_grt.sdc && \
	  for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    echo "eco-route: attempt $$attempt, $$(wc -l < $(ECO_REROUTE)) pins added"; \
	    if $(ROUTE_LOCK) $(ECO_FLOW_MAKE) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_2_eco1_route_$$attempt \
	         ECO_INPUT=5_1_eco1_grt ECO_INPUT_SDC=5_1_eco1_grt.sdc ECO_OUTPUT=5_2_eco1_route ECO_REROUTE=$(ECO_REROUTE) run; then \
	      break; \
	    fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_WORK)/logs/asap7/northing_ecc/$(ECO_VARIANT)/5_2_eco1_route_$$attempt.log); \
	    if [ -z "$$pins" ]; then echo "eco-route: attempt $$attempt failed without DRT-1231"; exit 1; fi; \
	    echo "$$pins" >> $(ECO_REROUTE); \
	  done && \
	  [ -f $(ECO_RESULTS)/5_2_eco1_route.odb ] && \
	  $(STAGE) stamp eco1-route $(ECO_ROUTE_INPUTS); \
	fi

# parasitics of the routed ECO in a session of their own, then the timing of the changed paths
ECO_EXTRACT_INPUTS = build/stamps/eco1-route eco/eco1_extract.tcl eco/eco1_timing.tcl

.PHONY: eco-extract
eco-extract: eco-route
	@if $(STAGE) fresh eco1-extract $(ECO_EXTRACT_INPUTS) && [ -f $(ECO_RESULTS)/5_2_eco1_route.spef ]; then \
	  echo "eco-extract: inputs unchanged"; \
	else \
	  cp $(ECO_RESULTS)/5_1_eco1_grt.sdc $(ECO_RESULTS)/5_2_eco1_route.sdc && \
	  $(ECO_FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/eco/eco1_extract.tcl RUN_LOG_NAME_STEM=5_3_eco1_extract \
	    ECO_INPUT=5_2_eco1_route ECO_INPUT_SDC=5_2_eco1_route.sdc run && \
	  $(ECO_FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/eco/eco1_timing.tcl RUN_LOG_NAME_STEM=5_3_eco1_timing \
	    ECO_INPUT=5_2_eco1_route ECO_INPUT_SDC=5_2_eco1_route.sdc run && \
	  $(STAGE) stamp eco1-extract $(ECO_EXTRACT_INPUTS); \
	fi

# threshold swaps on the changed paths that miss setup or slew; the wires stay as routed
ECO_REPAIR_INPUTS = build/stamps/eco1-extract eco/eco1_repair.tcl

.PHONY: eco-repair
eco-repair: eco-extract
	@if $(STAGE) fresh eco1-repair $(ECO_REPAIR_INPUTS) && [ -f $(ECO_RESULTS)/5_3_eco1_repair.odb ]; then \
	  echo "eco-repair: inputs unchanged"; \
	else \
	  rm -f $(ECO_RESULTS)/5_3_eco1_repair.odb $(ECO_RESULTS)/6_* && \
	  $(ECO_FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/eco/eco1_repair.tcl RUN_LOG_NAME_STEM=5_3_eco1_repair \
	    ECO_INPUT=5_2_eco1_route ECO_INPUT_SDC=5_2_eco1_route.sdc ECO_OUTPUT=5_3_eco1_repair run && \
	  $(STAGE) stamp eco1-repair $(ECO_REPAIR_INPUTS); \
	fi

# fill, final report and GDS of the ECO database, as the release 1.0 flow's finish
ECO_FINAL_INPUTS = build/stamps/eco1-repair flow/config.mk flow/scripts/pre_final_report.tcl

.PHONY: eco-final
eco-final: eco-repair eco-synth
	@if $(STAGE) fresh eco1-final $(ECO_FINAL_INPUTS) && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "eco-final: inputs unchanged"; \
	else \
	  rm -f $(ECO_RESULTS)/6_* && \
	  cp $(ECO_RESULTS)/5_3_eco1_repair.odb $(ECO_RESULTS)/5_route.odb && \
	  cp $(ECO_RESULTS)/5_2_eco1_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ECO_FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) do-finish && \
	  $(ECO_FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) do-gds && \
	  $(STAGE) stamp eco1-final $(ECO_FINAL_INPUTS); \
	fi

# approach of the rerouted nets to the clock nets with a non-default rule, whose spacing the ECO
# route relaxed to the layer's
.PHONY: eco-ndr-spacing
eco-ndr-spacing:
	$(PYTHON) scripts/ndr_spacing.py --start $(ECO_BASE_RESULTS)/6_final.odb --final $(ECO_RESULTS)/6_final.odb \
	  --out $(BUILD)/checks/ndr_spacing_eco1.txt
