# Hand-off views for chip integration, from the final database

DESIGN ?= trap_engine
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR ?= flow
SDC_FILE ?= constraints/func.sdc

# The views can be built from another run's database into a folder of their own, for example
# make views VIEWS_RUN=build/run_a VIEWS_OUT=build/run_a_views
VIEWS_RUN ?= $(BUILD_DIR)
VIEWS_OUT ?= $(VIEWS_RUN)
VIEWS_DB ?= $(VIEWS_RUN)/7_final.odb
VIEWS_GDS ?= $(VIEWS_RUN)/7_final.gds
VIEWS_DEF ?= $(VIEWS_RUN)/7_final.def
VIEWS_THREADS ?= 4
VIEWS_DIR := $(VIEWS_OUT)/views
VIEWS_WORK := $(VIEWS_OUT)/views_work
VIEWS_REPORTS ?= $(VIEWS_WORK)/checks
VIEWS_HASH := $(VIEWS_WORK)/hash
VIEWS_LOG := $(VIEWS_WORK)/logs

VIEWS_CORNERS := slow typical fast
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_PINS := $(VIEWS_DIR)/$(DESIGN)_pins.csv
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEWS_SLOW_SPEF := $(VIEWS_DIR)/$(DESIGN)_slow.spef
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN).sdc
VIEWS_COPY_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_BANKS := $(VIEWS_DIR)/$(DESIGN)_banks.csv
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_model.sdc
VIEWS_CHECKS := $(VIEWS_WORK)/check_abstract.rpt $(VIEWS_WORK)/check_netlist.rpt
VIEWS_SCRIPTS := $(FLOW_DIR)/stages/views.tcl $(FLOW_DIR)/lib/platform.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl
VIEWS_BANK_SCRIPTS := signoff/checks/bank_table.tcl signoff/checks/common.tcl signoff/checks/net_lengths.py

# Each group of views depends on a hash of its inputs, as the flow's stages do. A group that was
# made from the current hash gets a stamp dated to the epoch, and any other group a stamp dated
# now. Restored files with new dates are then never remade, and a group left from other inputs
# (or from a session that failed) is never kept.
$(VIEWS_HASH)/%.sha256: FORCE
	@$(FLOW_DIR)/lib/stage_hash.sh $@ $(filter-out FORCE,$^) $(VIEWS_UNMADE)
	@if cmp -s $@ $(@:.sha256=.done); then touch -d @0 $@; else touch $@; fi

$(VIEWS_HASH)/abstract.sha256: $(VIEWS_DB) $(VIEWS_SCRIPTS)
$(VIEWS_HASH)/model_sdc.sha256: $(SDC_FILE)
$(VIEWS_CORNERS:%=$(VIEWS_HASH)/%.sha256): $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS)
$(VIEWS_HASH)/netlist.sha256: $(VIEWS_DB) $(SDC_FILE) $(VIEWS_SLOW_SPEF) $(VIEWS_DIR)/$(DESIGN)_fast.spef $(VIEWS_SCRIPTS)
$(VIEWS_HASH)/check_abstract.sha256: $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_LIBS) $(VIEWS_SCRIPTS)
$(VIEWS_HASH)/check_netlist.sha256: $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_SLOW_SPEF) $(VIEWS_SCRIPTS)
$(VIEWS_HASH)/bank_table.sha256: $(VIEWS_DB) $(VIEWS_SLOW_SPEF) $(VIEWS_DEF) $(SDC_FILE) $(VIEWS_BANK_SCRIPTS)

# The GDS is a target of the flow's final stage, which make views must never start, so it is
# hashed without being a prerequisite.
$(VIEWS_HASH)/gds.sha256: VIEWS_UNMADE = $(VIEWS_GDS)

views_done = cp $(VIEWS_HASH)/$(1).sha256 $(VIEWS_HASH)/$(1).done

# One OpenROAD session per group of views, with the run-time copies of Liberty files under the
# views' own work folder. A constraint that matches nothing only warns, so the log is searched
# for it, and the session's views are removed if it is found. STA-1111 (an arc that one corner's
# library lacks) also says "not found", and is left to the sessions that time with it.
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	VIEW=$(1) BUILD_DIR=$(VIEWS_WORK) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_THREADS=$(VIEWS_THREADS) \
	  FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) SDC_FILE=$(SDC_FILE) \
	  /usr/bin/time -f "views $(1) %e s %M kB" -o $(VIEWS_LOG)/$(1).time \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit -log $(VIEWS_LOG)/$(1).log \
	  $(FLOW_DIR)/stages/views.tcl
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(VIEWS_LOG)/$(1).log | grep -v "STA-1111\]"; then \
	  rm -f $(2); echo "views $(1): a constraint matches nothing"; exit 1; fi
	@cat $(VIEWS_LOG)/$(1).time
	@$(call views_done,$(1))
endef

.PHONY: views FORCE
.NOTPARALLEL: views

views: $(VIEWS_COPY_GDS) $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_NETLIST) $(VIEWS_SDC) \
    $(VIEWS_BANKS) $(VIEWS_CHECKS)
	@grep -h "bank_table:" $(VIEWS_REPORTS)/bank_table.txt
	@cat $(VIEWS_CHECKS)
	@cat $(VIEWS_LOG)/*.time
	@ls -l $(VIEWS_DIR)

$(VIEWS_COPY_GDS): $(VIEWS_HASH)/gds.sha256
	@mkdir -p $(@D)
	@test -s $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is empty"; exit 1; }
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@
	@$(call views_done,gds)

$(VIEWS_LEF) $(VIEWS_PINS) &: $(VIEWS_HASH)/abstract.sha256
	$(call views_session,abstract,$(VIEWS_LEF) $(VIEWS_PINS))

# write_timing_model counts a port's driving cell into every arc, so the models are written
# from a copy of the constraints without one.
$(VIEWS_MODEL_SDC): $(VIEWS_HASH)/model_sdc.sha256
	@mkdir -p $(@D)
	{ echo "# $(SDC_FILE) without its driving cells, for the timing models"; grep -v "^[[:space:]]*set_driving_cell" $(SDC_FILE); } > $@.tmp
	@if grep -n "^[^#]*set_driving_cell" $@.tmp; then echo "views: a driving cell is left in $@"; exit 1; fi
	mv $@.tmp $@
	@$(call views_done,model_sdc)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_HASH)/%.sha256
	$(call views_session,$*,$(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.spef)

$(VIEWS_NETLIST) $(VIEWS_SDC) &: $(VIEWS_HASH)/netlist.sha256
	$(call views_session,netlist,$(VIEWS_NETLIST) $(VIEWS_SDC))

$(VIEWS_WORK)/check_abstract.rpt: $(VIEWS_HASH)/check_abstract.sha256
	$(call views_session,check_abstract,$@)

$(VIEWS_WORK)/check_netlist.rpt: $(VIEWS_HASH)/check_netlist.sha256
	$(call views_session,check_netlist,$@)

# The bank table is timed on the views' own slow parasitics, by the same script and command as
# make bank-table, and its report must name exactly these inputs.
$(VIEWS_BANKS): $(VIEWS_HASH)/bank_table.sha256
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	rm -f $(VIEWS_REPORTS)/bank_table.csv $(VIEWS_REPORTS)/bank_table.txt
	$(call run_check,CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_SLOW_SPEF) CHECK_DEF=$(VIEWS_DEF) CHECK_SDC=$(SDC_FILE) \
	  CHECK_REPORTS=$(VIEWS_REPORTS) /usr/bin/time -f "views bank_table %e s %M kB" -o $(VIEWS_LOG)/bank_table.time \
	  $(CHECK_OPENROAD) signoff/checks/bank_table.tcl,bank_table)
	@grep -qxF "bank_table on $(VIEWS_DB)" $(VIEWS_REPORTS)/bank_table.txt || { \
	  echo "views: $(VIEWS_REPORTS)/bank_table.txt was not made on $(VIEWS_DB)"; exit 1; }
	@grep -qF "parasitics extracted ($(VIEWS_SLOW_SPEF))" $(VIEWS_REPORTS)/bank_table.txt || { \
	  echo "views: $(VIEWS_REPORTS)/bank_table.txt was not timed on $(VIEWS_SLOW_SPEF)"; exit 1; }
	@test $$(grep -cv "^#" $(VIEWS_REPORTS)/bank_table.csv) -eq 21 || { \
	  echo "views: $(VIEWS_REPORTS)/bank_table.csv does not hold 20 banks"; exit 1; }
	cp $(VIEWS_REPORTS)/bank_table.csv $@.tmp
	mv $@.tmp $@
	@cat $(VIEWS_LOG)/bank_table.time
	@$(call views_done,bank_table)
