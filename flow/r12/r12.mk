# Release 1.2: the patched RTL of release 1.1 in a full build of its own (flow variant r12), with
# the log region. Each target runs the release 1.0 stage of the same name with the r12 settings.
R12_VARIANT = r12
R12_RESULTS = $(FLOW_WORK)/results/asap7/northing_ecc/$(R12_VARIANT)
R12_LOGS = $(FLOW_WORK)/logs/asap7/northing_ecc/$(R12_VARIANT)
R12_CONFIG = signoff/northing_ecc_r12.toml
R12_REGION = flow/r12/log_region.tcl
# Routes take turns through the route lock and so run alone, on 14 threads here; results repeat
# exactly only at this count.
R12_ROUTE_CORES = 14
R12_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(R12_VARIANT) FLOW_CONFIG=flow/r12/config.mk ROUTE_CORES=$(R12_ROUTE_CORES) FINAL_AFTER=close \
	SYNTH_SOURCE="$(R12_DESIGN) $(R12_SOURCE)/rtl" FLOW_HOOKS=flow/r12/config.mk \
	PLACE_HOOKS="$(R12_REGION) flow/r12/pre_global_place.tcl flow/r12/pre_detail_place.tcl"

# the RTL and testbench with both patches, the second after release 1.1's
R12_BUILD = build/r12
R12_SOURCE = $(R12_BUILD)/source
R12_PATCHES = $(ECO_PATCH) eco/scrub_writeback_wait.patch
R12_DESIGN = $(R12_BUILD)/design.json
R12_SOURCE_INPUTS = rtl tb $(R12_PATCHES) scripts/design_json.py

.PHONY: r12-source r12-bench r12-function
r12-source:
	@if $(STAGE) fresh r12-source $(R12_SOURCE_INPUTS) && [ -f $(R12_DESIGN) ]; then \
	  echo "r12-source: inputs unchanged"; \
	else \
	  rm -rf $(R12_SOURCE) && mkdir -p $(R12_SOURCE) && cp -r rtl tb $(R12_SOURCE)/ && \
	  for patch in $(R12_PATCHES); do patch -p1 -s -d $(R12_SOURCE) < $$patch || exit 1; done && \
	  $(PYTHON) scripts/design_json.py --source $(R12_SOURCE) --out $(R12_DESIGN) && \
	  $(STAGE) stamp r12-source $(R12_SOURCE_INPUTS); \
	fi

r12-bench: r12-source
	signoff run $(R12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/r12-bench

r12-function: r12-source
	signoff run $(R12_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r12-function

.PHONY: r12-synth r12-floorplan r12-place r12-cts r12-route r12-eco r12-swap r12-close r12-final

r12-synth r12-floorplan r12-place r12-cts r12-route r12-eco r12-swap r12-close r12-final: r12-source
	$(R12_MAKE) $(patsubst r12-%,%,$@)

# Closing ECO on the routed and swapped database, in the r12 make (FLOW_VARIANT r12), in two rounds.
# Each round extracts its input, makes its edits and repairs with global routes of the changed nets,
# and then runs the detailed route of release 1.1's ECO, which routes only the nets without wires.
# The first round makes the clock and rule edits as well, and the second repairs what the first
# round's estimate of its new wires missed. A route attempt that stops with DRT-1231 on a pin adds
# that pin to the round's list, and the next attempt routes its net again as well.
CLOSE_INPUTS = build/stamps/swap-$(FLOW_VARIANT) flow/r12/close_extract.tcl flow/r12/close_eco.tcl eco/eco1_route.tcl $(FLOW_HOOKS)
CLOSE_ROUTE_ATTEMPTS = 4

# round number, input database, whether the round makes the clock and rule edits
define close_round
$(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/r12/close_extract.tcl RUN_LOG_NAME_STEM=5_6_close_extract_$(1) \
  CLOSE_INPUT=$(2) CLOSE_ROUND=$(1) run && \
$(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/r12/close_eco.tcl RUN_LOG_NAME_STEM=5_6_close_eco_$(1) \
  CLOSE_INPUT=$(2) CLOSE_ROUND=$(1) CLOSE_EDITS=$(3) run && \
cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_6_close_grt_$(1).sdc && touch $(FLOW_RESULTS)/5_6_close_reroute_$(1).txt && \
for attempt in $$(seq $(CLOSE_ROUTE_ATTEMPTS)); do \
  echo "close: round $(1), route attempt $$attempt, $$(wc -l < $(FLOW_RESULTS)/5_6_close_reroute_$(1).txt) pins added"; \
  if $(ROUTE_LOCK) $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_6_close_route_$(1)_$$attempt \
       ECO_INPUT=5_6_close_grt_$(1) ECO_INPUT_SDC=5_6_close_grt_$(1).sdc ECO_OUTPUT=5_6_close_route_$(1) \
       ECO_REROUTE=$(FLOW_RESULTS)/5_6_close_reroute_$(1).txt run; then \
    break; \
  fi; \
  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_WORK)/logs/asap7/northing_ecc/$(FLOW_VARIANT)/5_6_close_route_$(1)_$$attempt.log); \
  if [ -z "$$pins" ]; then echo "close: round $(1), route attempt $$attempt failed without DRT-1231"; exit 1; fi; \
  echo "$$pins" >> $(FLOW_RESULTS)/5_6_close_reroute_$(1).txt; \
done && \
[ -f $(FLOW_RESULTS)/5_6_close_route_$(1).odb ]
endef

.PHONY: close
close: swap
	@if $(STAGE) fresh close-$(FLOW_VARIANT) $(CLOSE_INPUTS) && [ -f $(FLOW_RESULTS)/5_route_pre_close.odb ]; then \
	  echo "close: inputs unchanged"; touch $(FLOW_RESULTS)/5_route.odb; \
	else \
	  rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/5_6_* && \
	  if [ ! -f $(FLOW_RESULTS)/5_route_pre_close.odb ]; then cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_close.odb; fi && \
	  $(call close_round,1,5_route_pre_close,1) && \
	  $(call close_round,2,5_6_close_route_1,0) && \
	  cp $(FLOW_RESULTS)/5_6_close_route_2.odb $(FLOW_RESULTS)/5_route.odb && \
	  $(STAGE) stamp close-$(FLOW_VARIANT) $(CLOSE_INPUTS); \
	fi

# placement checks of release 1.2, as CI runs them
R12_PLACED = $(R12_RESULTS)/3_place.odb
R12_FLOORPLAN = $(R12_RESULTS)/2_floorplan.odb

.PHONY: r12-early r12-check-placement r12-check-placement-faults r12-vt-share r12-reset-check
r12-early: r12-place
	signoff run $(R12_CONFIG) --early $(R12_PLACED) --out $(BUILD)/signoff/r12-early

r12-check-placement: r12-place
	$(PYTHON) scripts/check_placement.py $(R12_PLACED) --floorplan $(R12_FLOORPLAN) --region log

r12-check-placement-faults: r12-place
	$(PYTHON) tests/check_placement_faults.py --results $(R12_RESULTS) --region log --scratch $(BUILD)/checks/placement_faults_r12

r12-vt-share: r12-place
	$(PYTHON) scripts/check_vt_share.py $(R12_PLACED)

r12-reset-check: r12-synth
	$(PYTHON) scripts/reset_x_check.py --require-netlist --design $(R12_DESIGN) --netlist $(R12_RESULTS)/1_2_yosys.v --work $(BUILD)/checks/reset_x_r12

# sign-off of release 1.2 and the project's checks on its final database
R12_FINAL_ODB = $(R12_RESULTS)/6_final.odb
R12_SIGNOFF_OUT = $(BUILD)/signoff/r12
R12_OWN_CHECKS = \
	"r12 utilization, floorplan and log region|$(PYTHON) scripts/check_placement.py $(R12_FINAL_ODB) --floorplan $(R12_FLOORPLAN) --region log" \
	"r12 SLVT share|$(PYTHON) scripts/check_vt_share.py $(R12_FINAL_ODB)" \
	"r12 clock trunk|$(PYTHON) scripts/trunk_report.py --odb $(R12_FINAL_ODB) --spef-dir $(R12_SIGNOFF_OUT)/parasitics --out $(BUILD)/trunk/r12/trunk_report.txt" \
	"r12 idle power|$(PYTHON) scripts/power_check.py --odb $(R12_FINAL_ODB) --design $(R12_DESIGN) --work $(BUILD)/power/r12" \
	"r12 scan shift|$(PYTHON) scripts/scan_shift_sim.py $(R12_FINAL_ODB) --work $(BUILD)/checks/scan_shift_r12" \
	"r12 four-state reset|$(PYTHON) scripts/reset_x_check.py --require-netlist --design $(R12_DESIGN) --netlist $(R12_RESULTS)/1_2_yosys.v --work $(BUILD)/checks/reset_x_r12"

.PHONY: signoff-run-r12 signoff-scripts-r12
signoff-run-r12: r12-source
	signoff run $(R12_CONFIG) --out $(R12_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-scripts-r12:
	@$(call run-checks,$(R12_OWN_CHECKS))

# approach of the nets that the closing ECO routed again to the ruled clock wires, since its route
# relaxes the rules' spacing
.PHONY: r12-ndr-spacing
r12-ndr-spacing:
	$(PYTHON) scripts/ndr_spacing.py --start $(R12_RESULTS)/5_route_pre_close.odb --final $(R12_RESULTS)/5_6_close_route_2.odb \
	  --out $(BUILD)/checks/ndr_spacing_r12.txt
