# Implementation flow of trap_engine

DESIGN ?= trap_engine
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
FLOW_DIR := flow
THREADS ?= 8

export DESIGN BUILD_DIR RTL_FILES SDC_FILE FLOW_DIR THREADS

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
LIBRARY := $(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))
SETUP := $(FLOW_DIR)/$(DESIGN)/setup.tcl
HASH := $(BUILD_DIR)/hash
LOG := $(BUILD_DIR)/logs

SYNTH := $(BUILD_DIR)/1_synth.v
FLOORPLAN := $(BUILD_DIR)/2_floorplan.odb
PLACE := $(BUILD_DIR)/3_place.odb
CTS := $(BUILD_DIR)/4_cts.odb
GRT := $(BUILD_DIR)/5_grt.odb
ROUTE := $(BUILD_DIR)/6_route.odb
ECO := $(BUILD_DIR)/6_eco.odb
SLEW := $(BUILD_DIR)/6_slew.odb
FINAL := $(BUILD_DIR)/7_final.odb
GDS := $(BUILD_DIR)/7_final.gds
TIMING_MODES := func shift
GRT_TIMING := $(TIMING_MODES:%=$(BUILD_DIR)/reports/grt.%.rpt)
FINAL_TIMING := $(TIMING_MODES:%=$(BUILD_DIR)/reports/final.%.rpt)

.PHONY: all synth floorplan place cts grt route eco slew final ci-flow check-floorplan clean bank-pins FORCE
.PHONY: test model-test cases-check bench bench-bad early signoff
all: final
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
grt: $(GRT) $(GRT_TIMING)
route: $(ROUTE)
eco: $(ECO)
slew: $(SLEW)
final: $(GDS) $(FINAL_TIMING)

# Each stage depends on a hash of its inputs that changes only with their content.
$(HASH)/%.sha256: FORCE
	@$(FLOW_DIR)/lib/stage_hash.sh $@ $(filter-out FORCE,$^)

$(HASH)/synth.sha256: $(FLOW_DIR)/stages/synth.tcl $(FLOW_DIR)/lib/platform.tcl $(SETUP) $(RTL_FILES)
$(HASH)/floorplan.sha256: $(FLOW_DIR)/stages/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/grid.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(SYNTH)
$(HASH)/place.sha256: $(FLOW_DIR)/stages/place.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(FLOORPLAN)
$(HASH)/cts.sha256: $(FLOW_DIR)/stages/cts.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(PLACE)
$(HASH)/grt.sha256: $(FLOW_DIR)/stages/grt.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(CTS)
$(HASH)/route.sha256: $(FLOW_DIR)/stages/route.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(GRT)
$(HASH)/eco.sha256: $(FLOW_DIR)/stages/eco.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) constraints/shift.sdc $(ROUTE)
$(HASH)/slew.sha256: $(FLOW_DIR)/stages/slew.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(ECO)
$(HASH)/final.sha256: $(FLOW_DIR)/stages/final.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) $(SDC_FILE) $(SLEW)

# Each stage records its run time and peak memory beside its log.
run_stage = @mkdir -p $(LOG) && /usr/bin/time -f "$(1) %e s %M kB" -o $(LOG)/$(1).time \
  $(OPENROAD) -log $(LOG)/$(1).log $(FLOW_DIR)/stages/$(1).tcl

$(SYNTH): $(HASH)/synth.sha256
	@mkdir -p $(LOG)
	/usr/bin/time -f "synth %e s %M kB" -o $(LOG)/synth.time yosys -q -l $(LOG)/synth.log -c $(FLOW_DIR)/stages/synth.tcl

$(FLOORPLAN): $(HASH)/floorplan.sha256
	$(call run_stage,floorplan)

$(PLACE): $(HASH)/place.sha256
	@mkdir -p $(LOG)
	PLACE_STEP=legalize /usr/bin/time -f "place %e s %M kB" -o $(LOG)/place.time \
	  $(OPENROAD) -log $(LOG)/place.log $(FLOW_DIR)/stages/place.tcl
	PLACE_STEP=mirror /usr/bin/time -f "place mirror %e s %M kB" -o $(LOG)/place_mirror.time \
	  $(OPENROAD) -log $(LOG)/place_mirror.log $(FLOW_DIR)/stages/place.tcl

$(CTS): $(HASH)/cts.sha256
	$(call run_stage,cts)

$(GRT): $(HASH)/grt.sha256
	$(call run_stage,grt)

$(ROUTE): $(HASH)/route.sha256
	$(call run_stage,route)

$(ECO): $(HASH)/eco.sha256
	@mkdir -p $(LOG)
	ECO_STEP=extract $(OPENROAD) -log $(LOG)/eco_extract.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=apply ECO_INPUT=6_route.odb ECO_OUTPUT=6_eco_func.odb /usr/bin/time -f "eco func %e s %M kB" -o $(LOG)/eco_func.time \
	  $(OPENROAD) -log $(LOG)/eco_func.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=apply ECO_INPUT=6_eco_func.odb ECO_OUTPUT=6_eco_shift.odb SDC_FILE=constraints/shift.sdc /usr/bin/time -f "eco shift %e s %M kB" -o $(LOG)/eco_shift.time \
	  $(OPENROAD) -log $(LOG)/eco_shift.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=check ECO_INPUT=6_eco_shift.odb ECO_OUTPUT=6_eco.odb /usr/bin/time -f "eco %e s %M kB" -o $(LOG)/eco.time \
	  $(OPENROAD) -log $(LOG)/eco.log $(FLOW_DIR)/stages/eco.tcl

$(SLEW): $(HASH)/slew.sha256
	$(call run_stage,slew)

$(GDS): $(HASH)/final.sha256
	$(call run_stage,final)

# Timing of a routed stage in each mode, at every corner
run_timing = @mkdir -p $(LOG) && TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_SDC=constraints/$(2).sdc \
  /usr/bin/time -f "timing $(1) $(2) %e s %M kB" -o $(LOG)/timing_$(1)_$(2).time \
  $(OPENROAD) -log $(LOG)/timing_$(1)_$(2).log $(FLOW_DIR)/stages/timing.tcl

$(foreach mode,$(TIMING_MODES),$(eval \
  $(HASH)/timing_grt_$(mode).sha256: $(GRT) constraints/$(mode).sdc $(FLOW_DIR)/stages/timing.tcl))
$(foreach mode,$(TIMING_MODES),$(eval \
  $(HASH)/timing_final_$(mode).sha256: $(GDS) constraints/$(mode).sdc $(FLOW_DIR)/stages/timing.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl))

$(BUILD_DIR)/reports/grt.%.rpt: $(HASH)/timing_grt_%.sha256
	$(call run_timing,grt,$*)

$(BUILD_DIR)/reports/final.%.rpt: $(HASH)/timing_final_%.sha256
	$(call run_timing,final,$*)

# Worst setup and hold slack at the banks' inputs, each corner and mode in a session of its own,
# with the constraints' check derate and without it
BANK_PINS := $(BUILD_DIR)/reports/bank_pins.rpt
bank-pins: $(BANK_PINS)

$(BANK_PINS): $(GDS)
	@mkdir -p $(LOG)
	for bare in 0 1; do for mode in $(TIMING_MODES); do for corner in slow typical fast; do \
	  MARGIN_BARE=$$bare MARGIN_CORNER=$$corner MARGIN_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) -log $(LOG)/bank_pins_$${mode}_$${corner}_$${bare}.log $(FLOW_DIR)/checks/bank_pin_margins.tcl \
	    | grep '^bank_pin_margins:' || exit 1; \
	done; done; done > $@.tmp
	mv $@.tmp $@
	cat $@

FLOORPLAN_CHECK_DB ?= $(PLACE)
check-floorplan: $(PLACE)
	CHECK_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) -log $(LOG)/check_floorplan.log $(FLOW_DIR)/checks/floorplan_check.tcl

# CI: synthesis through placement, the floorplan and scan targets, and no constraint that matches nothing
ci-flow: check-floorplan
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(LOG)/floorplan.log $(LOG)/place.log $(LOG)/place_mirror.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)

# tests of the model and the RTL
SIGNOFF_CONFIG := signoff/trap_engine.toml

# The bench runs from a copy of the released bench and cases with the bench patches applied in
# order, since the released files stay as they are.
BENCH_DIR := build/bench
BENCH_PATCHES := eco/bench.patch eco/metal_bench.patch tb/port_rules.patch

.PHONY: bench-source
test: model-test cases-check bench

bench-source:
	python3 tests/bench_source.py $(BENCH_DIR) $(BENCH_PATCHES)

model-test:
	python3 model/test_model.py

cases-check: bench-source
	python3 model/gen_cases.py --check --cases $(BENCH_DIR)/tests/cases

bench: bench-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

# the bench on deliberately bad designs and stimuli (tests/cases/checks/bench); passes when each fails
bench-bad:
	tests/bench_bad.sh 4

# constraints and taps of the placed design, every mode and corner
early: $(PLACE) bench-source
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE) --out build/signoff/early

# The whole sign-off on the final layout and its views, then the project's own scripts.
# A release run adds SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

signoff: final views bench-source
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include signoff/checks.mk
include flow/views.mk
