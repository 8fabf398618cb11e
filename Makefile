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
FLOW_COMMON  := flow/common.tcl $(SDC_FILE)

# Layout views for the GDS. The kit ships no layout for the fakeram and
# fakeregfile macros, so their cells stay empty.
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS  := L R SL
MACROS       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
GDS_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
GDS_FILES    := $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(KIT_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
GDS_EMPTY    := fake(ram|regfile)_.*

VIEWS        := build/views
export VIEWS_DIR := $(VIEWS)

.PHONY: all synth floorplan pdn taps scan place repair ci-flow check-floorplan picture gds-picture \
        cts groute droute eco finish gds views clean-flow ci ci-model ci-function lanes signoff scan-shift check-final \
        clock-report cell-shares signoff-checks pin-table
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

# A stage reads flow/settings.tcl up to its own section, so a setting of a later
# stage does not run earlier ones again. Each stage's part of the file is cut
# out here and kept only when it changed. The sections follow the stages' order.
SETTINGS := $(BUILD)/settings
settings_end_synth     := Floorplan
settings_end_floorplan := Placement and repair
settings_end_place     := Clock tree
settings_end_cts       := Routing
settings_end_route     := Finishing
settings_end_finish    :=

$(SETTINGS)/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v end="$(settings_end_$*)" '/^# -+$$/ {rule = !rule} rule && end != "" && $$0 == "# " end {exit} {print}' \
	  $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(SYNTH_FILES) flow/synth.tcl flow/abc.script $(SETTINGS)/synth.tcl
	$(stamp)
$(STAMPS)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)/floorplan.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)/floorplan.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/taps.sum: $(BUILD)/3_pdn.odb flow/taps.tcl $(SETTINGS)/floorplan.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/scan.sum: $(BUILD)/4_taps.odb flow/scan.tcl $(SETTINGS)/floorplan.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/place.sum: $(BUILD)/4_scan.odb flow/place.tcl flow/scan_chains.tcl $(SETTINGS)/place.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/repair.sum: $(BUILD)/5_place.odb flow/repair.tcl $(SETTINGS)/place.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/groute.sum: $(BUILD)/7_cts.odb flow/groute.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/droute.sum: $(BUILD)/8_groute.odb flow/droute.tcl flow/detail_route.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/eco.sum: $(BUILD)/9_route.odb flow/eco.tcl flow/extract.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/eco_route.sum: $(BUILD)/9_eco_repair.odb flow/eco_route.tcl flow/eco_route.sh flow/detail_route.tcl $(SETTINGS)/route.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/eco_swap.sum: $(BUILD)/9_eco.odb flow/eco_swap.tcl flow/extract.tcl $(SETTINGS)/finish.tcl $(FLOW_COMMON) \
                        constraints/shift.sdc
	$(stamp)
$(STAMPS)/finish.sum: $(BUILD)/9_eco_swap.odb flow/finish.tcl $(SETTINGS)/finish.tcl $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/gds.sum: $(BUILD)/10_final.def scripts/gds_merge.py $(GDS_LEFS) $(GDS_FILES)
	$(stamp)
$(STAMPS)/views.sum: $(BUILD)/10_final.odb flow/views.tcl $(SETTINGS)/finish.tcl $(FLOW_COMMON) constraints/shift.sdc
	$(stamp)
$(STAMPS)/cts.sum: $(BUILD)/6_repair.odb flow/cts.tcl flow/scan_order.tcl flow/scan_chains.tcl $(SETTINGS)/cts.tcl \
                   $(FLOW_COMMON)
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
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
repair: $(BUILD)/6_repair.odb
cts: $(BUILD)/7_cts.odb

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call run,SYNTH_FILES="$(SYNTH_FILES)" yosys -c flow/synth.tcl,1_synth)
	@cat $(BUILD)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_taps.odb: $(STAMPS)/taps.sum
	$(call run,$(OPENROAD) flow/taps.tcl,4_taps)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sum
	$(call run,$(OPENROAD) flow/scan.tcl,4_scan)

$(BUILD)/5_place.odb: $(STAMPS)/place.sum
	$(call run,$(OPENROAD) flow/place.tcl,5_place)

$(BUILD)/6_repair.odb: $(STAMPS)/repair.sum
	$(call run,$(OPENROAD) flow/repair.tcl,6_repair)

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sum
	$(call run,$(OPENROAD) flow/cts.tcl,7_cts)
	@cat $(BUILD)/7_cts.txt

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/5_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $(BUILD)/5_place.odb

# The final database, with the start utilization taken from the netlist
check-final: $(BUILD)/10_final.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $(BUILD)/10_final.odb $(BUILD)/synth.v

# CI: the flow through placement, its floorplan check and the early sign-off
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place && \
	$(MAKE) --no-print-directory check-floorplan && \
	echo "flow to placement: $$(( $$(date +%s) - start )) s" && \
	signoff run signoff/pucch_demod.toml --early $(BUILD)/5_place.odb

# Shift through every chain of the final netlist. The clock tree stage
# restitches the chains and rewrites the list, which the later stages keep.
SCAN_SHIFT_FILES := scripts/scan_shift.sh flow/scan_order.tcl flow/scan_chains.tcl tb/scan_shift_tb.sv \
                    sim/ICGx1_ASAP7_75t_R.v $(wildcard sim/fake*.v)
SCAN_DB          ?= $(BUILD)/10_final.odb

$(BUILD)/scan_chains.txt: $(BUILD)/7_cts.odb ;

$(STAMPS)/scan_shift.sum: $(SCAN_DB) $(BUILD)/scan_chains.txt $(SCAN_SHIFT_FILES)
	$(stamp)

scan-shift: $(BUILD)/scan_shift.txt
	@cat $<

$(BUILD)/scan_shift.txt: $(STAMPS)/scan_shift.sum
	$(call run,bash scripts/scan_shift.sh $(SCAN_DB) $(BUILD)/scan_chains.txt,scan_shift)
	@grep -E '^(chain|SCAN) ' $(BUILD)/scan_shift.log > $@

# Clock and cell-share checks read the newest stage database unless given
# another (STAGE_DB, and CLOCK_SPEF once there is one)
STAGE_DB      ?= $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.odb)) $(wildcard $(BUILD)/10_final.odb))
CLOCK_SPEF    ?=
CLOCK_CORNERS ?= SS FF TT

clock-report:
	@test -n "$(STAGE_DB)" || { echo "clock-report: no stage database in $(BUILD)" >&2; exit 1; }
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(BUILD)/clock_report_$$corner.log; \
	  CLOCK_DB=$(STAGE_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(corner |clk_core latency|mean latency|internal clock|PASS|FAIL|per-pin|clock_report:)' $$log \
	    || tail -15 $$log; \
	done; \
	exit $$failed

cell-shares:
	@test -n "$(STAGE_DB)" || { echo "cell-shares: no stage database in $(BUILD)" >&2; exit 1; }
	$(ODB_PYTHON) scripts/cell_shares.py $(STAGE_DB)

# Placed cells by unit, the macros by short name and a legend, from the final
# database unless given another (PICTURE_DB)
PICTURE_DB      ?= $(BUILD)/10_final.odb
PICTURE         ?= $(BUILD)/layout.png
PICTURE_CAPTION ?= $(notdir $(PICTURE_DB))

picture:
	@test -f $(PICTURE_DB) || { echo "picture: no database $(PICTURE_DB)" >&2; exit 1; }
	@mkdir -p $(BUILD)
	$(ODB_PYTHON) scripts/layout_picture.py $(PICTURE_DB) $(BUILD)/layout_shapes.json
	$(PYTHON_EXE) scripts/layout_render.py $(BUILD)/layout_shapes.json $(PICTURE) "$(PICTURE_CAPTION)"

gds-picture: $(BUILD)/layout_gds.png

$(BUILD)/layout_gds.png: $(BUILD)/10_final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $(KIT_DIR)/KLayout/asap7.lyp $@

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
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-flow

# Rate at COMB_LANES 1, 2 and 4, which the sign-off bench cannot set
lanes:
	bash scripts/lane_rates.sh

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

UNIT         := build/unit
UNIT_BENCHES := backend cfg_regs combiner control cov_accum dmrs_gen ingest smoother solver solver_rsqrt
VERILATOR    := verilator --binary --timing -Wno-fatal -j $(THREADS) -Irtl

# The combiner at the design's lane count
UNIT_FLAGS_combiner := -GCOMB_LANES=1

# Vectors from the model, written beside each bench's binary
UNIT_VECTORS_combiner     = for profile in mixed single one_symbol large; do \
                               python3 tb/unit/combiner_vectors.py --profile $$profile --out $(UNIT)/combiner/$$profile \
                               || exit 1; done
UNIT_VECTORS_cov_accum    := python3 tb/unit/cov_accum_vectors.py --out $(UNIT)/cov_accum/vectors.txt
UNIT_VECTORS_dmrs_gen     := python3 tb/unit/dmrs_gen_vectors.py --output $(UNIT)/dmrs_gen/vectors.txt
UNIT_VECTORS_ingest       := python3 tb/unit/ingest_vectors.py --output $(UNIT)/ingest/vectors.txt
UNIT_VECTORS_smoother     := python3 tb/unit/smoother_vectors.py --out $(UNIT)/smoother/vectors.txt
UNIT_VECTORS_solver       := python3 tb/unit/solver_vectors.py solver $(UNIT)/solver/vectors.txt
UNIT_VECTORS_solver_rsqrt := python3 tb/unit/solver_vectors.py rsqrt $(UNIT)/solver_rsqrt/vectors.txt

# Runs, one quoted set of plusargs each, from the bench's directory
UNIT_RUNS_backend      := "" "+ready=100 +report_ready=100 +gap=0" "+ready=10 +report_ready=15 +gap=5" \
                          "+reset_at=3000" "+reset_at=3000 +minimum_reset"
UNIT_RUNS_cfg_regs     := ""
UNIT_RUNS_combiner     := "+vectors=mixed" "+vectors=mixed +mode=solver +latency=63" \
                          "+vectors=single +mode=ingest +limit=72" "+vectors=one_symbol" \
                          "+vectors=large +reset_at=500"
UNIT_RUNS_control      := ""
UNIT_RUNS_cov_accum    := "+vectors=vectors.txt"
UNIT_RUNS_dmrs_gen     := "+vectors=vectors.txt"
UNIT_RUNS_ingest       := "+vectors=vectors.txt" "+vectors=vectors.txt +full_rate"
UNIT_RUNS_smoother     := "+vectors=vectors.txt"
UNIT_RUNS_solver       := "+vectors=vectors.txt"
UNIT_RUNS_solver_rsqrt := "+vectors=vectors.txt"

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES)) solver-latency reset-four-state prove-zero-flag

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(UNIT)/%/obj/sim: tb/unit/%_tb.sv $(SYNTH_FILES) $(wildcard sim/*.v)
	@mkdir -p $(@D)
	@$(VERILATOR) $(UNIT_FLAGS_$*) --top-module $*_tb --Mdir $(@D) -o sim $(SYNTH_FILES) sim/*.v $< \
	  > $(UNIT)/$*/build.log 2>&1 || { tail -25 $(UNIT)/$*/build.log; exit 1; }

# A run passes on exit status 0, BENCH PASS as the bench's last line (Verilator's
# report lines start with "- ") and no BENCH FAIL, %Error or %Warning. A missing
# $readmemh file is only a warning in Verilator.
$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT)/%/obj/sim
	$(if $(UNIT_VECTORS_$*),@$(UNIT_VECTORS_$*) > $(UNIT)/$*/vectors.log)
	@rm -f $(UNIT)/$*/run_*.log; status=0; number=0; \
	for plusargs in $(UNIT_RUNS_$*); do \
	  number=$$((number + 1)); log=run_$$number.log; \
	  (cd $(UNIT)/$* && ./obj/sim $$plusargs > $$log 2>&1); code=$$?; \
	  last=$$(grep -v '^- ' $(UNIT)/$*/$$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [[ "$$last" == "BENCH PASS"* ]] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $(UNIT)/$*/$$log; then result=pass; \
	  else result="FAIL (see $(UNIT)/$*/$$log)"; status=1; fi; \
	  printf "%-13s %-2s %-44s %s\n" $* $$number "$${plusargs:-(defaults)}" "$$result"; \
	done; \
	exit $$status

# Solver latency, covariance read to weights, against 72 cycles
solver-latency:
	bash scripts/solver_latency.sh

# Zero-flag mutant of lane 0's normalization unit, register and output forms,
# proved in parts: the unit, the column bounds, the lane in 15 steps, and the
# two residual conditions on the solver that the lane steps assume. Each proof
# is stopped after ZERO_FLAG_SECONDS, and a stopped proof fails.
ZERO_FLAG_SECONDS ?= 1800
ZERO_FLAG_CHECKS = norm-register norm-output column lane-zero-register lane-zero-output \
                   $(foreach step,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,lane-register-$(step)) \
                   lane-output residual-weight residual-last

prove-zero-flag:
	@failed=0; \
	for check in $(ZERO_FLAG_CHECKS); do \
	  bash scripts/prove_zero_flag.sh $$check --seconds $(ZERO_FLAG_SECONDS) || failed=1; \
	done; \
	exit $$failed

# Control outputs known after both resets, on the netlist with four-state cells
reset-four-state: $(BUILD)/synth.v
	bash scripts/reset_four_state.sh $<

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

OWN_CHECKS := views clock-report cell-shares scan-shift reset-four-state solver-latency check-final

# The flow to GDS, the abstract and the timing models, then the full sign-off
# run with the other views and the own checks beside it. Sign-off compares the
# committed abstract and models with the ones just built, so those come first.
# The rest of the views lead the background checks, because the clock report
# reads their parasitics, and the checks follow one after the other, each to
# its own log. Every check runs even after a failure, and the target fails at
# the end. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
REBUILT_VIEWS := $(VIEWS)/pucch_demod.lef $(VIEWS)/pucch_demod_slow.lib $(VIEWS)/pucch_demod_fast.lib

signoff:
	$(MAKE) --no-print-directory scan cts groute droute eco finish gds
	$(MAKE) --no-print-directory $(REBUILT_VIEWS)
	$(MAKE) --no-print-directory signoff-checks

OWN_LOGS := $(BUILD)/own_checks

signoff-checks:
	@rm -rf $(OWN_LOGS); mkdir -p $(OWN_LOGS); \
	( for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check STAGE_DB=$(BUILD)/10_final.odb CLOCK_SPEF=$(VIEWS)/pucch_demod.spef \
	      > $(OWN_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(OWN_LOGS)/$$check.status; \
	  done ) & \
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || failed="signoff"; \
	wait; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  cat $(OWN_LOGS)/$$check.log; \
	  test "$$(cat $(OWN_LOGS)/$$check.status 2>/dev/null)" = 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed: $$failed"; exit 1; fi

groute: $(BUILD)/8_groute.odb
droute: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco_swap.odb
finish: $(BUILD)/10_final.odb
gds: $(BUILD)/10_final.gds

$(BUILD)/8_groute.odb: $(STAMPS)/groute.sum
	$(call run,$(OPENROAD) flow/groute.tcl,8_groute)
	@head -8 $(BUILD)/8_groute.txt

$(BUILD)/9_route.odb: $(STAMPS)/droute.sum
	$(call run,$(OPENROAD) flow/droute.tcl,9_route)
	@cat $(BUILD)/9_route.txt

$(BUILD)/9_eco_repair.odb: $(STAMPS)/eco.sum
	$(call run,$(OPENROAD) flow/eco.tcl,9_eco_repair)
	@cat $(BUILD)/9_eco_repair.txt

# The changed nets are routed first, and every signal net again only if
# that fails (flow/eco_route.sh)
$(BUILD)/9_eco.odb: $(STAMPS)/eco_route.sum
	@echo 9_eco
	@bash flow/eco_route.sh $(OPENROAD)
	@cat $(BUILD)/9_eco.txt

$(BUILD)/9_eco_swap.odb: $(STAMPS)/eco_swap.sum
	$(call run,$(OPENROAD) flow/eco_swap.tcl,9_eco_swap)
	@cat $(BUILD)/9_eco_swap.txt

$(BUILD)/10_final.odb $(BUILD)/10_final.def $(BUILD)/10_final.v &: $(STAMPS)/finish.sum
	$(call run,$(OPENROAD) flow/finish.tcl,10_final)

$(BUILD)/10_final.gds: $(STAMPS)/gds.sum
	$(call run,$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/10_final.def --top pucch_demod \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_EMPTY)' --out $@,10_gds)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The routed GDS, netlist and chains, the abstract, parasitics and SDC of the
# final database, then the Liberty of each corner and the clock latency
# reports. The abstract and the boundary SDC are read back before the
# manifest is written.
VIEW_NAMES   := pucch_demod.gds pucch_demod.v pucch_demod_scan_chains.txt pucch_demod.lef \
                pucch_demod_abstract.png pucch_demod.spef pucch_demod_func.sdc pucch_demod_shift.sdc \
                pucch_demod_slow.lib pucch_demod_fast.lib \
                pucch_demod_clock_ss.txt pucch_demod_clock_ff.txt pucch_demod_clock_tt.txt
VIEW_CHECKS  := $(BUILD)/abstract_check.txt $(BUILD)/gds_macros.txt \
                $(BUILD)/views_check_func.txt $(BUILD)/views_check_shift.txt

views: $(VIEWS)/MANIFEST

$(STAMPS)/chains.sum: $(BUILD)/10_final.odb scripts/scan_chain_file.tcl flow/scan_chains.tcl $(SETTINGS)/finish.tcl \
                      $(FLOW_COMMON)
	$(stamp)
$(STAMPS)/clock_views.sum: $(BUILD)/10_final.odb $(VIEWS)/pucch_demod.spef scripts/clock_report.tcl \
                           $(SETTINGS)/finish.tcl $(FLOW_COMMON)
	$(stamp)

$(VIEWS)/pucch_demod.gds: $(BUILD)/10_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pucch_demod.v: $(BUILD)/10_final.v
	@mkdir -p $(VIEWS)
	@{ echo "// pucch_demod.v : scan-inserted netlist, written by flow/finish.tcl with $(BUILD)/10_final.odb"; \
	   cat $<; } > $@

$(VIEWS)/pucch_demod_scan_chains.txt: $(STAMPS)/chains.sum
	@mkdir -p $(VIEWS)
	$(call run,CHAIN_DB=$(BUILD)/10_final.odb CHAIN_FILE=$@ $(OPENROAD) scripts/scan_chain_file.tcl,views_chains)

$(VIEWS)/pucch_demod.lef $(VIEWS)/pucch_demod.spef $(VIEWS)/pucch_demod_func.sdc &: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS)
	$(call run,VIEW=abstract $(OPENROAD) flow/views.tcl,views_abstract)

$(VIEWS)/pucch_demod_shift.sdc: $(VIEWS)/pucch_demod.spef
	$(call run,VIEW=shift $(OPENROAD) flow/views.tcl,views_shift)

$(VIEWS)/pucch_demod_%.lib: $(VIEWS)/pucch_demod.spef $(VIEWS)/pucch_demod_func.sdc
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

# A clock report over its limits is still the hand-off report (exit status 2)
# and fails only make clock-report; any other failure stops here
$(VIEWS)/pucch_demod_clock_%.txt: $(STAMPS)/clock_views.sum
	@echo views_clock_$*
	@CLOCK_DB=$(BUILD)/10_final.odb CLOCK_SPEF=$(VIEWS)/pucch_demod.spef CLOCK_REPORT=$@ \
	  CLOCK_CORNER=$$(echo $* | tr a-z A-Z) $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/views_clock_$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then tail -15 $(BUILD)/views_clock_$*.log; rm -f $@; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $@

# Read-back checks of the abstract (OpenROAD, then KLayout) and the SDC
$(BUILD)/abstract_check.txt: $(VIEWS)/pucch_demod.lef $(BUILD)/10_final.odb scripts/check_abstract.tcl \
                             scripts/check_abstract.py
	$(call run,ABSTRACT_DB=$(BUILD)/10_final.odb ABSTRACT_LEF=$< ABSTRACT_PINS=$(BUILD)/abstract_pins.txt \
	  $(OPENROAD) scripts/check_abstract.tcl,abstract_check)
	@$(PYTHON_EXE) scripts/check_abstract.py $< $(BUILD)/abstract_pins.txt >> $(BUILD)/abstract_check.log 2>&1 \
	  || { tail -25 $(BUILD)/abstract_check.log; exit 1; }
	@grep -E '^(outline|klayout|PASS|FAIL|MISS|[a-z]+ M[0-9]) ' $(BUILD)/abstract_check.log > $@
	@cat $@

# Pin tables of the integration notes, named after the run of the database
pin-table: $(BUILD)/10_final.odb
	@test -n "$(RUN)" || { echo "pin-table: name the run of the database, as in RUN='run 024'" >&2; exit 1; }
	$(ODB_PYTHON) scripts/pin_table.py $< "$(RUN)" doc/integration_pins.rst

$(VIEWS)/pucch_demod_abstract.png: $(VIEWS)/pucch_demod.lef scripts/abstract_picture.py
	$(PYTHON_EXE) scripts/abstract_picture.py $< $@

$(BUILD)/views_check_%.txt: $(VIEWS)/pucch_demod_%.sdc
	$(call run,VIEW=check_$* $(OPENROAD) flow/views.tcl,views_check_$*)
	@grep -E '^($* slack of|PASS )' $(BUILD)/views_check_$*.log > $@

# What stands in the macros' place in the GDS
$(BUILD)/gds_macros.txt: $(VIEWS)/pucch_demod.gds $(BUILD)/10_final.def scripts/gds_macros.py
	$(call run,$(PYTHON_EXE) scripts/gds_macros.py --def $(BUILD)/10_final.def --gds $< --top pucch_demod \
	  --lyp $(KIT_DIR)/KLayout/asap7.lyp --lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef),gds_macros)
	@cp $(BUILD)/gds_macros.log $@
	@cat $@

# Generator and source of every view, and the checks it passed
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_NAMES)) $(VIEW_CHECKS) scripts/views_manifest.py
	python3 scripts/views_manifest.py --out $@ --database $(BUILD)/10_final.odb \
	  --commit "$$(git describe --always --dirty --exclude '*' 2>/dev/null || echo unknown)" \
	  --view $(VIEWS)/pucch_demod.gds            scripts/gds_merge.py      $(BUILD)/10_final.def \
	  --view $(VIEWS)/pucch_demod.v              flow/finish.tcl           $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_scan_chains.txt scripts/scan_chain_file.tcl $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod.lef            flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_abstract.png   scripts/abstract_picture.py $(VIEWS)/pucch_demod.lef \
	  --view $(VIEWS)/pucch_demod.spef           flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_func.sdc       flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_shift.sdc      flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_slow.lib       flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_fast.lib       flow/views.tcl            $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_clock_ss.txt   scripts/clock_report.tcl  $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_clock_ff.txt   scripts/clock_report.tcl  $(BUILD)/10_final.odb \
	  --view $(VIEWS)/pucch_demod_clock_tt.txt   scripts/clock_report.tcl  $(BUILD)/10_final.odb \
	  --check $(VIEW_CHECKS)
	@cat $@

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.log $(STAMPS)
