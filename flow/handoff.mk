# Hand-over views of one flow variant. They are built from the final database and the sign-off
# parasitics, and run neither the flow nor the sign-off command: make final and the sign-off first.
HANDOFF = build/handoff/$(FLOW_VARIANT)
HANDOFF_SPEF ?= build/signoff/full/parasitics
HANDOFF_DB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_SDC = flow/constraints/northing_ecc.sdc
HANDOFF_SCRIPTS = flow/scripts
HANDOFF_PLATFORM = $(HANDOFF)/platform.env
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
HANDOFF_CORNERS = ss tt ff

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/northing_ecc,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)

# Release 1.2 is the r12 variant (signed off into build/signoff/r12); release 1.1 is the ECO
# database (variant eco1, signed off into build/signoff/eco1), and release 1.0 the base variant.
.PHONY: handoff handoff-check handoff-1.1 handoff-check-1.1 handoff-1.0 handoff-check-1.0 \
	handoff-views handoff-inputs handoff-read-back
handoff:
	@$(MAKE) --no-print-directory handoff-views FLOW_VARIANT=r12 HANDOFF_SPEF=build/signoff/r12/parasitics

handoff-check:
	@$(MAKE) --no-print-directory handoff-read-back FLOW_VARIANT=r12 HANDOFF_SPEF=build/signoff/r12/parasitics

handoff-1.1:
	@$(MAKE) --no-print-directory handoff-views FLOW_VARIANT=eco1 HANDOFF_SPEF=build/signoff/eco1/parasitics

handoff-check-1.1:
	@$(MAKE) --no-print-directory handoff-read-back FLOW_VARIANT=eco1 HANDOFF_SPEF=build/signoff/eco1/parasitics

handoff-1.0:
	@$(MAKE) --no-print-directory handoff-views FLOW_VARIANT=base HANDOFF_SPEF=build/signoff/full/parasitics

handoff-check-1.0:
	@$(MAKE) --no-print-directory handoff-read-back FLOW_VARIANT=base HANDOFF_SPEF=build/signoff/full/parasitics

handoff-views: $(HANDOFF_VIEWS)
	@echo "handoff: views of $(FLOW_VARIANT) in $(HANDOFF)"

# The parasitics must be those of this database: sign-off extracts them from its own copy of it.
handoff-inputs:
	@for file in $(HANDOFF_DB) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v \
	  $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/TT.spef $(HANDOFF_SPEF)/FF.spef; do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
	done
	@if ! cmp -s $(HANDOFF_DB) $(HANDOFF_SPEF)/../layout/final.odb; then \
	  echo "handoff: $(HANDOFF_SPEF) was not extracted from $(HANDOFF_DB)"; exit 1; fi

$(HANDOFF_PLATFORM): flow/config.mk | handoff-inputs
	mkdir -p $(HANDOFF_LOGS)
	$(FLOW_MAKE) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  print-ADDITIONAL_LIBS print-TECH_LEF > $@.part
	grep -E '^[A-Z_]+: ' $@.part | sed -E 's/^([A-Z_]+): (.*)$$/export \1="\2"/' > $@
	rm $@.part
	@[ $$(grep -c '^export' $@) -eq 5 ] || { echo "handoff: the platform's file lists were not read"; rm $@; exit 1; }

# layout, netlist, parasitics
$(HANDOFF)/northing_ecc.gds: $(FLOW_RESULTS)/6_final.gds | handoff-inputs
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/northing_ecc.v: $(FLOW_RESULTS)/6_final.v | handoff-inputs
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/northing_ecc.lef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)/handoff_lef.tcl | handoff-inputs
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/lef.log; rm -f $@; exit 1; }

# parasitics and timing models, one session a corner with that corner's Liberty alone
HANDOFF_LIBERTY_ss = $$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS
HANDOFF_LIBERTY_tt = $$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS
HANDOFF_LIBERTY_ff = $$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS

define HANDOFF_CORNER
$$(HANDOFF)/northing_ecc_$(1).spef: $$(HANDOFF_SPEF)/$(2).spef | handoff-inputs
	mkdir -p $$(HANDOFF)
	cp $$< $$@

$$(HANDOFF)/northing_ecc_$(1).lib: $$(HANDOFF_DB) $$(HANDOFF_SPEF)/$(2).spef $$(HANDOFF_SDC) $$(HANDOFF_PLATFORM) \
	  $$(HANDOFF_SCRIPTS)/handoff_model.tcl $$(HANDOFF_SCRIPTS)/handoff_ports.tcl | handoff-inputs
	source $$(HANDOFF_PLATFORM) && \
	HANDOFF_LIBERTY="$$(HANDOFF_LIBERTY_$(1))" HANDOFF_ODB=$$(HANDOFF_DB) HANDOFF_SPEF=$$(HANDOFF_SPEF)/$(2).spef \
	  HANDOFF_SDC=$$(HANDOFF_SDC) HANDOFF_LIBRARY=northing_ecc_$(1) HANDOFF_OUT=$$@ \
	  $$(HANDOFF_OPENROAD) $$(HANDOFF_SCRIPTS)/handoff_model.tcl > $$(HANDOFF_LOGS)/model_$(1).log 2>&1 \
	  || { tail -5 $$(HANDOFF_LOGS)/model_$(1).log; rm -f $$@; exit 1; }

$$(HANDOFF_CHECK)/block_$(1).tsv: $$(HANDOFF)/northing_ecc.v $$(HANDOFF)/northing_ecc_$(1).spef $$(HANDOFF_SDC) \
	  $$(HANDOFF_PLATFORM) $$(HANDOFF_SCRIPTS)/handoff_check_block.tcl $$(HANDOFF_SCRIPTS)/handoff_ports.tcl
	mkdir -p $$(HANDOFF_CHECK)
	source $$(HANDOFF_PLATFORM) && \
	HANDOFF_LIBERTY="$$(HANDOFF_LIBERTY_$(1))" HANDOFF_NETLIST=$$(HANDOFF)/northing_ecc.v \
	  HANDOFF_SPEF=$$(HANDOFF)/northing_ecc_$(1).spef HANDOFF_SDC=$$(HANDOFF_SDC) HANDOFF_OUT=$$@.part \
	  sta -no_splash -exit $$(HANDOFF_SCRIPTS)/handoff_check_block.tcl > $$(HANDOFF_CHECK)/block_$(1).log 2>&1 \
	  || { tail -5 $$(HANDOFF_CHECK)/block_$(1).log; exit 1; }
	mv $$@.part $$@

$$(HANDOFF_CHECK)/ports_$(1).txt: $$(HANDOFF)/northing_ecc.lef $$(HANDOFF)/northing_ecc_$(1).lib \
	  $(3) $$(HANDOFF_PLATFORM) $$(HANDOFF_SCRIPTS)/handoff_check_model.tcl $$(HANDOFF_SCRIPTS)/handoff_ports.tcl
	mkdir -p $$(HANDOFF_CHECK)
	source $$(HANDOFF_PLATFORM) && \
	HANDOFF_CORNER=$(2) HANDOFF_TECH_LEF=$$$$TECH_LEF HANDOFF_LEF=$$(HANDOFF)/northing_ecc.lef \
	  HANDOFF_LIBERTY=$$(HANDOFF)/northing_ecc_$(1).lib HANDOFF_BLOCK=$(3) \
	  HANDOFF_WRAPPER=$$(HANDOFF_CHECK)/wrapper_$(1).v HANDOFF_OUT=$$(HANDOFF_CHECK)/model_$(1).tsv \
	  HANDOFF_TABLE=$$@.part \
	  $$(HANDOFF_OPENROAD) $$(HANDOFF_SCRIPTS)/handoff_check_model.tcl > $$(HANDOFF_CHECK)/model_$(1).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $$(HANDOFF_CHECK)/model_$(1).log; echo "handoff-check: $(2) failed"; exit 1; }
	mv $$@.part $$@
endef

# constraints of each mode, resolved against every corner
$(HANDOFF)/northing_ecc_%.sdc: $(HANDOFF_DB) $(addprefix $(HANDOFF_SPEF)/,SS.spef TT.spef FF.spef) $(HANDOFF_SDC) \
	  $(HANDOFF_PLATFORM) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl | handoff-inputs
	source $(HANDOFF_PLATFORM) && \
	HANDOFF_CORNERS="SS TT FF" HANDOFF_LIBERTY_SS="$(HANDOFF_LIBERTY_ss)" \
	  HANDOFF_LIBERTY_TT="$(HANDOFF_LIBERTY_tt)" HANDOFF_LIBERTY_FF="$(HANDOFF_LIBERTY_ff)" \
	  HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_MODE=$* HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }

# Read-back: the LEF and each model in a wrapper that instantiates the block, its ports timed at
# the budgets, against the block's own netlist and parasitics at SS and FF. TT is read and its
# arcs are checked, without a comparison.
HANDOFF_CHECK = $(HANDOFF)/check

handoff-read-back: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/ports_$(corner).txt)
	@cat $^

$(eval $(call HANDOFF_CORNER,ss,SS,$$(HANDOFF_CHECK)/block_ss.tsv))
$(eval $(call HANDOFF_CORNER,tt,TT,))
$(eval $(call HANDOFF_CORNER,ff,FF,$$(HANDOFF_CHECK)/block_ff.tsv))
