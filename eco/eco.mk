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
