# ==============================================================================
# Makefile : synthesis and physical flow of pucch_demod
# ==============================================================================

SHELL        := /bin/bash
DESIGN_JSON  ?= design.json
BUILD        := build/flow
STAMPS       := $(BUILD)/stamps
THREADS      ?= 4

export TMPDIR    ?= /tmp
export BUILD_DIR := $(BUILD)
export SDC_FILE  := constraints/func.sdc

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON   := openroad -no_init -no_splash -python
SYNTH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_COMMON  := flow/settings.tcl flow/common.tcl $(SDC_FILE)

.PHONY: all synth floorplan pdn taps place repair ci-flow check-floorplan picture \
        cts route finish views clean-flow ci ci-model ci-function lanes signoff
.DELETE_ON_ERROR:

all: repair

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changed: each stamp
# holds their checksums and is rewritten only when those differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(SYNTH_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
	$(stamp)
$(STAMPS)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/taps.sum: $(BUILD)/3_pdn.odb flow/taps.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/place.sum: $(BUILD)/4_taps.odb flow/place.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/repair.sum: $(BUILD)/5_place.odb flow/repair.tcl $(FLOW_COMMON)
	$(stamp)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage logs to build/flow/STAGE.log and shows the log's tail if it fails
define run
	@echo "$(2)"
	@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -25 $(BUILD)/$(2).log; exit 1; }
endef

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
taps: $(BUILD)/4_taps.odb
place: $(BUILD)/5_place.odb
repair: $(BUILD)/6_repair.odb

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call run,SYNTH_FILES="$(SYNTH_FILES)" yosys -c flow/synth.tcl,1_synth)
	@cat $(BUILD)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_taps.odb: $(STAMPS)/taps.sum
	$(call run,$(OPENROAD) flow/taps.tcl,4_taps)

$(BUILD)/5_place.odb: $(STAMPS)/place.sum
	$(call run,$(OPENROAD) flow/place.tcl,5_place)

$(BUILD)/6_repair.odb: $(STAMPS)/repair.sum
	$(call run,$(OPENROAD) flow/repair.tcl,6_repair)

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/5_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $(BUILD)/5_place.odb

# CI: the flow through placement, its floorplan check and the early sign-off
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place && \
	$(MAKE) --no-print-directory check-floorplan && \
	echo "flow to placement: $$(( $$(date +%s) - start )) s" && \
	signoff run signoff/pucch_demod.toml --early $(BUILD)/5_place.odb

picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/6_repair.odb scripts/layout_picture.py
	$(ODB_PYTHON) scripts/layout_picture.py $< $@

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/pucch_demod.toml

# The model's own tests, and the committed cases against their generator
ci-model:
	python3 -m pytest -q model/tests
	python3 model/gen_cases.py --check

# The bench on the RTL, with coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# One after the other: run side by side, the mutant runs once failed to start a
# bench script that was still being written ("Text file busy")
ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-flow

# Rate at COMB_LANES 1, 2 and 4, which the sign-off bench cannot set
lanes:
	bash scripts/lane_rates.sh

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

cts route finish views:
	@echo "make $@: this stage has no script yet; the flow ends at 'make repair'" >&2
	@exit 1

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.log $(STAMPS)
