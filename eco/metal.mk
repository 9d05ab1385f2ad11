# Release 1.2: a metal-only ECO on the routed release 1.1 layout
#
# The patches below are applied after the 1.1 patches to a copy of the released sources in the
# ECO's own build folder. The stage starts from 1.1's final database and keeps every cell and
# its place, so only metal and via masks change.

METAL_DIR := build/trap_engine_metal
METAL_SRC := $(METAL_DIR)/src
METAL_HASH := $(METAL_DIR)/hash
METAL_LOG := $(METAL_DIR)/logs
METAL_PATCHES := eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch eco/metal_checks.patch
METAL_START := $(ECO_DIR)/7_final.odb

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(METAL_DIR)),)

.PHONY: metal-source metal-synth

metal-source: $(METAL_DIR)/design.json
metal-synth: $(METAL_DIR)/1_synth.v

$(METAL_HASH)/%.sha256: FORCE
	@$(FLOW_DIR)/lib/stage_hash.sh $@ $(filter-out FORCE,$^)

# patched copy of the sources: the 1.1 patches, then the 1.2 patches
$(METAL_HASH)/source.sha256: $(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) eco/design_paths.py

$(METAL_DIR)/design.json: $(METAL_HASH)/source.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - $(filter-out tests/cases/%,$(ECO_COPIED)) tests/cases | tar -xf - -C $(METAL_SRC) --exclude tests/cases/checks
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py $(METAL_SRC) > $@.tmp
	mv $@.tmp $@

# The 1.2 RTL goes through 1.0's synthesis script unchanged. Its netlist is the reference that
# sign-off's equivalence check holds the hand-edited layout to.
$(METAL_DIR)/1_synth.v: $(METAL_DIR)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) RTL_FILES="$$(echo $(METAL_SRC)/rtl/*.sv)" $@

endif

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(METAL_DIR)),)

METAL_CONFIG := signoff/trap_engine_metal.toml

# hand edit, routing and corner patches
# Each step saves its database. The start's netlist is named by its absolute path, so that make
# never applies a synthesis rule to it.
METAL_START_NETLIST := $(abspath $(dir $(METAL_START))1_synth.v)
METAL_STAGE := $(FLOW_DIR)/stages/metal_eco.tcl $(FLOW_DIR)/$(DESIGN)/metal_eco.tcl $(FLOW_DIR)/$(DESIGN)/functional_eco.tcl \
  $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/eco_cones.py $(FLOW_DIR)/lib/eco_held_nets.py $(FLOW_DIR)/lib/metal_wires.py \
  $(LIBRARY) $(SETUP)

run_metal_eco = @mkdir -p $(METAL_LOG) && BUILD_DIR=$(METAL_DIR) METAL_START=$(METAL_START) METAL_ECO_STEP=$(1) \
  /usr/bin/time -f "metal_eco $(1) %e s %M kB" -o $(METAL_LOG)/metal_eco_$(1).time \
  $(OPENROAD) -log $(METAL_LOG)/metal_eco_$(1).log $(FLOW_DIR)/stages/metal_eco.tcl

$(METAL_HASH)/metal_eco_patch.sha256: $(METAL_STAGE) $(METAL_START) $(METAL_START_NETLIST) $(METAL_DIR)/1_synth.v
$(METAL_HASH)/metal_eco_route.sha256: $(METAL_STAGE) $(METAL_DIR)/5_metal_patch.odb
$(METAL_HASH)/metal_eco_corners.sha256: $(METAL_STAGE) $(METAL_DIR)/6_1_route.odb

$(METAL_DIR)/5_metal_patch.odb: $(METAL_HASH)/metal_eco_patch.sha256
	$(call run_metal_eco,patch)

$(METAL_DIR)/6_1_route.odb: $(METAL_HASH)/metal_eco_route.sha256
	$(call run_metal_eco,route)

$(METAL_DIR)/6_route.odb: $(METAL_HASH)/metal_eco_corners.sha256
	$(call run_metal_eco,corners)

# Sign-off's frozen check on the routed database, before any timing: the ECO keeps every cell
# and every layer but its own.
$(METAL_HASH)/frozen_route.sha256: $(METAL_DIR)/6_route.odb $(METAL_START) signoff/trap_engine_metal.toml
$(METAL_DIR)/frozen_route.done: $(METAL_HASH)/frozen_route.sha256
	signoff run signoff/trap_engine_metal.toml --only frozen -D layout=$(METAL_DIR)/6_route.odb \
	  --out build/signoff/trap_engine_metal_route -j 4
	touch $@

# Timing, final stage and views of 1.2: 1.0's own scripts, run in the ECO's folder. The timing
# ECO only checks here, since its swaps would change base layers: it fails on any miss.
METAL_RUN := env BUILD_DIR=$(METAL_DIR) $(OPENROAD)
METAL_TIME = /usr/bin/time -f "$(1) %e s %M kB" -o $(METAL_LOG)/$(2).time

$(METAL_HASH)/timing_eco.sha256: $(FLOW_DIR)/stages/eco.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) \
  constraints/func.sdc constraints/shift.sdc $(METAL_DIR)/6_route.odb $(METAL_DIR)/frozen_route.done
$(METAL_HASH)/final.sha256: $(FLOW_DIR)/stages/final.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) \
  constraints/func.sdc $(METAL_DIR)/6_eco.odb
$(foreach mode,$(TIMING_MODES),$(eval \
  $(METAL_HASH)/timing_final_$(mode).sha256: $(METAL_DIR)/7_final.gds constraints/$(mode).sdc \
    $(FLOW_DIR)/stages/timing.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl))

$(METAL_DIR)/6_eco.odb: $(METAL_HASH)/timing_eco.sha256
	@mkdir -p $(METAL_LOG)
	ECO_STEP=extract $(call METAL_TIME,eco extract,eco_extract) $(METAL_RUN) -log $(METAL_LOG)/eco_extract.log \
	  $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=check ECO_INPUT=6_route.odb ECO_OUTPUT=6_eco_func.odb $(call METAL_TIME,eco func,eco_func) \
	  $(METAL_RUN) -log $(METAL_LOG)/eco_func.log $(FLOW_DIR)/stages/eco.tcl
	ECO_STEP=check ECO_INPUT=6_eco_func.odb ECO_OUTPUT=6_eco.odb SDC_FILE=constraints/shift.sdc \
	  $(call METAL_TIME,eco shift,eco_shift) $(METAL_RUN) -log $(METAL_LOG)/eco_shift.log $(FLOW_DIR)/stages/eco.tcl
	for mode in $(TIMING_MODES); do \
	  BUILD_DIR=$(METAL_DIR) METAL_START=$(METAL_START) METAL_ECO_STEP=paths SDC_FILE=constraints/$$mode.sdc \
	    $(call METAL_TIME,metal_eco paths $$mode,metal_eco_paths_$$mode) \
	    $(OPENROAD) -log $(METAL_LOG)/metal_eco_paths_$$mode.log $(FLOW_DIR)/stages/metal_eco.tcl || exit 1; \
	done

$(METAL_DIR)/7_final.gds: $(METAL_HASH)/final.sha256
	@mkdir -p $(METAL_LOG)
	$(call METAL_TIME,final,final) $(METAL_RUN) -log $(METAL_LOG)/final.log $(FLOW_DIR)/stages/final.tcl

$(METAL_DIR)/reports/final.%.rpt: $(METAL_HASH)/timing_final_%.sha256
	@mkdir -p $(METAL_LOG)
	TIMING_STAGE=final TIMING_MODE=$* TIMING_SDC=constraints/$*.sdc $(call METAL_TIME,timing final $*,timing_final_$*) \
	  $(METAL_RUN) -log $(METAL_LOG)/timing_final_$*.log $(FLOW_DIR)/stages/timing.tcl

.PHONY: metal-route metal-timing metal-final metal-views metal-signoff metal-own-checks

metal-route: $(METAL_DIR)/frozen_route.done
metal-timing: $(METAL_DIR)/6_eco.odb
metal-final: $(METAL_DIR)/7_final.gds $(TIMING_MODES:%=$(METAL_DIR)/reports/final.%.rpt)

metal-views: metal-final
	$(MAKE) --no-print-directory views VIEWS_RUN=$(METAL_DIR)

# the project's own scripts on the 1.2 layout
METAL_CHECKS := CHECK_DB=$(METAL_DIR)/7_final.odb CHECK_NETLIST=$(METAL_DIR)/7_final.v \
  CHECK_SYNTH_NETLIST=$(METAL_DIR)/1_synth.v CHECK_SPEF=$(METAL_DIR)/7_final.spef \
  CHECK_DEF=$(METAL_DIR)/7_final.def CHECK_REPORTS=build/checks_metal CHECK_XPROP_TB=$(METAL_SRC)/tests/xprop_tb.sv

metal-own-checks:
	$(MAKE) --no-print-directory own-checks $(METAL_CHECKS)

metal-signoff: metal-final metal-views
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

.PHONY: metal-test

# model and bench of the 1.2 copy
metal-test: metal-source
	cd $(METAL_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/metal_bench -j 4

endif
