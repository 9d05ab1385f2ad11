# Release 1.1: a functional ECO on the routed release 1.0 layout
#
# The released sources stay as they are. The patches below are applied, in this order, to a copy
# of them in the ECO's build folder, and the ECO's stages start from 1.0's final database.

ECO_DIR := build/trap_engine_eco
ECO_SRC := $(ECO_DIR)/src
ECO_HASH := $(ECO_DIR)/hash
ECO_LOG := $(ECO_DIR)/logs
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/checks.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) design.json tests/xprop_tb.sv \
  $(shell find tests/cases -type f -not -path 'tests/cases/checks/*'))
ECO_START := build/trap_engine/7_final.odb

# Stages of 1.0 run again in the ECO's folder by a second make with BUILD_DIR set to it, which
# must not see the rules below.
ifneq ($(BUILD_DIR),$(ECO_DIR))

.PHONY: eco-source eco-synth

eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_HASH)/%.sha256: FORCE
	@$(FLOW_DIR)/lib/stage_hash.sh $@ $(filter-out FORCE,$^)

# patched copy of the sources, and its design description with paths from the project's root
$(ECO_HASH)/source.sha256: $(ECO_COPIED) $(ECO_PATCHES) eco/design_paths.py

$(ECO_DIR)/design.json: $(ECO_HASH)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(filter-out tests/cases/%,$(ECO_COPIED)) tests/cases | tar -xf - -C $(ECO_SRC) --exclude tests/cases/checks
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

# The patched RTL goes through 1.0's synthesis script unchanged.
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)" $@

# functional patch, spare cells and routing
# The start's netlist is named by its absolute path, so that make never applies 1.0's synthesis
# rule to it. Each step saves its database: a failed detailed route restarts from 5_eco_grt.odb, and
# the corner check and patches (6_route.odb) from the routed 6_1_route.odb.
ECO_START_NETLIST := $(abspath $(dir $(ECO_START))1_synth.v)
ECO_STAGE := $(FLOW_DIR)/stages/functional_eco.tcl $(FLOW_DIR)/$(DESIGN)/functional_eco.tcl \
  $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/eco_cones.py $(FLOW_DIR)/lib/eco_held_nets.py $(LIBRARY) $(SETUP)

run_functional_eco = @mkdir -p $(ECO_LOG) && BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) FUNCTIONAL_ECO_STEP=$(1) $(3) \
  /usr/bin/time -f "functional_eco $(2) %e s %M kB" -o $(ECO_LOG)/functional_eco_$(2).time \
  $(OPENROAD) -log $(ECO_LOG)/functional_eco_$(2).log $(FLOW_DIR)/stages/functional_eco.tcl

$(ECO_HASH)/functional_eco_patch.sha256: $(ECO_STAGE) $(ECO_START) $(ECO_START_NETLIST) $(ECO_DIR)/1_synth.v
$(ECO_HASH)/functional_eco_hold.sha256: $(ECO_STAGE) constraints/func.sdc constraints/shift.sdc $(ECO_DIR)/5_eco_place.odb
$(ECO_HASH)/functional_eco_grt.sha256: $(ECO_STAGE) $(ECO_DIR)/5_eco_place.odb $(ECO_DIR)/functional_eco_delay_shift.tcl
$(ECO_HASH)/functional_eco_route.sha256: $(ECO_STAGE) $(ECO_DIR)/5_eco_grt.odb
$(ECO_HASH)/functional_eco_corners.sha256: $(ECO_STAGE) $(ECO_DIR)/6_1_route.odb

$(ECO_DIR)/5_eco_place.odb: $(ECO_HASH)/functional_eco_patch.sha256
	$(call run_functional_eco,patch,patch)

# delay cells for the new paths, one mode a session, the second after the first's cells
$(ECO_DIR)/functional_eco_delay_shift.tcl: $(ECO_HASH)/functional_eco_hold.sha256
	$(call run_functional_eco,hold,hold_func,SDC_FILE=constraints/func.sdc)
	$(call run_functional_eco,hold,hold_shift,SDC_FILE=constraints/shift.sdc FUNCTIONAL_ECO_DELAYS=$(ECO_DIR)/functional_eco_delay_func.tcl)

$(ECO_DIR)/5_eco_grt.odb: $(ECO_HASH)/functional_eco_grt.sha256
	$(call run_functional_eco,grt,grt,FUNCTIONAL_ECO_DELAYS=$(ECO_DIR)/functional_eco_delay_shift.tcl)

$(ECO_DIR)/6_1_route.odb: $(ECO_HASH)/functional_eco_route.sha256
	$(call run_functional_eco,route,route)

$(ECO_DIR)/6_route.odb: $(ECO_HASH)/functional_eco_corners.sha256
	$(call run_functional_eco,corners,corners)

endif

# Timing, final stage and views of 1.1: 1.0's own scripts, run in the ECO's folder. The timing
# ECO extracts parasitics from the patched and routed database, then mends each mode by swaps.
ifneq ($(BUILD_DIR),$(ECO_DIR))

ECO_RUN := env BUILD_DIR=$(ECO_DIR) $(OPENROAD)
ECO_TIME = /usr/bin/time -f "$(1) %e s %M kB" -o $(ECO_LOG)/$(2).time

$(ECO_HASH)/timing_eco.sha256: $(FLOW_DIR)/stages/eco.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) \
  constraints/func.sdc constraints/shift.sdc $(ECO_DIR)/6_route.odb
$(ECO_HASH)/final.sha256: $(FLOW_DIR)/stages/final.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) \
  constraints/func.sdc $(ECO_DIR)/6_eco.odb
$(foreach mode,$(TIMING_MODES),$(eval \
  $(ECO_HASH)/timing_final_$(mode).sha256: $(ECO_DIR)/7_final.gds constraints/$(mode).sdc \
    $(FLOW_DIR)/stages/timing.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl))

$(ECO_DIR)/6_eco.odb: $(ECO_HASH)/timing_eco.sha256
	@mkdir -p $(ECO_LOG)
	ECO_STEP=extract $(call ECO_TIME,eco extract,eco_extract) $(ECO_RUN) -log $(ECO_LOG)/eco_extract.log \
	  $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=apply ECO_INPUT=6_route.odb ECO_OUTPUT=6_eco_func.odb $(call ECO_TIME,eco func,eco_func) \
	  $(ECO_RUN) -log $(ECO_LOG)/eco_func.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=apply ECO_INPUT=6_eco_func.odb ECO_OUTPUT=6_eco_shift.odb SDC_FILE=constraints/shift.sdc \
	  $(call ECO_TIME,eco shift,eco_shift) $(ECO_RUN) -log $(ECO_LOG)/eco_shift.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=check ECO_INPUT=6_eco_shift.odb ECO_OUTPUT=6_eco.odb $(call ECO_TIME,eco,eco) \
	  $(ECO_RUN) -log $(ECO_LOG)/eco.log $(FLOW_DIR)/stages/eco.tcl

$(ECO_DIR)/7_final.gds: $(ECO_HASH)/final.sha256
	@mkdir -p $(ECO_LOG)
	$(call ECO_TIME,final,final) $(ECO_RUN) -log $(ECO_LOG)/final.log $(FLOW_DIR)/stages/final.tcl

$(ECO_DIR)/reports/final.%.rpt: $(ECO_HASH)/timing_final_%.sha256
	@mkdir -p $(ECO_LOG)
	TIMING_STAGE=final TIMING_MODE=$* TIMING_SDC=constraints/$*.sdc $(call ECO_TIME,timing final $*,timing_final_$*) \
	  $(ECO_RUN) -log $(ECO_LOG)/timing_final_$*.log $(FLOW_DIR)/stages/timing.tcl

.PHONY: eco-timing eco-final eco-views eco-signoff eco-own-checks eco-test

eco-timing: $(ECO_DIR)/6_eco.odb
eco-final: $(ECO_DIR)/7_final.gds $(TIMING_MODES:%=$(ECO_DIR)/reports/final.%.rpt)

eco-views: eco-final
	$(MAKE) --no-print-directory views VIEWS_RUN=$(ECO_DIR)

# the project's own scripts on the 1.1 layout
ECO_CHECKS := CHECK_DB=$(ECO_DIR)/7_final.odb CHECK_NETLIST=$(ECO_DIR)/7_final.v \
  CHECK_SYNTH_NETLIST=$(ECO_DIR)/1_synth.v CHECK_SPEF=$(ECO_DIR)/7_final.spef \
  CHECK_DEF=$(ECO_DIR)/7_final.def CHECK_REPORTS=build/checks_eco CHECK_XPROP_TB=$(ECO_SRC)/tests/xprop_tb.sv

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

ECO_CONFIG := signoff/trap_engine_eco.toml

eco-signoff: eco-final eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# model and bench of the patched copy
eco-test: eco-source
	cd $(ECO_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench -j 4

endif
