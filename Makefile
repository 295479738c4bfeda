SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/northing_ecc.toml
THREADS ?= 8

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help model model-python model-murphi design bench mutants ci early check-placement vt-share reset-check

help:
	@echo "targets: model bench mutants synth floorplan place early check-placement reset-check ci"

# design.json follows the RTL file list
design: design.json
design.json: scripts/design_json.py $(wildcard rtl/*.sv) $(wildcard tb/plusargs.txt)
	$(PYTHON) scripts/design_json.py

# reference model and protocol models
model: model-python model-murphi
model-python:
	$(PYTHON) -m pytest -q model
model-murphi:
	bash model/murphi/run.sh $(BUILD)/murphi

# function checks of the sign-off command
bench: design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

include flow/flow.mk

# placed database against the constraints, taps and the floorplan and scan targets
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

check-placement: place
	$(PYTHON) scripts/check_placement.py $(FLOW_RESULTS)/3_place.odb --floorplan $(FLOW_RESULTS)/2_floorplan.odb

vt-share: place
	$(PYTHON) scripts/check_vt_share.py $(FLOW_RESULTS)/3_place.odb

reset-check: synth
	$(PYTHON) scripts/reset_x_check.py --require-netlist

# the continuous-integration run
ci: model-python mutants early check-placement vt-share reset-check
