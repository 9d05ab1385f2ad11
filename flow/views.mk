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
VIEWS_BANK_TABLE ?= $(or $(CHECK_REPORTS),build/checks)/bank_table
VIEWS_THREADS ?= 4
VIEWS_DIR := $(VIEWS_OUT)/views
VIEWS_WORK := $(VIEWS_OUT)/views_work

VIEWS_CORNERS := slow typical fast
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_PINS := $(VIEWS_DIR)/$(DESIGN)_pins.csv
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN).sdc
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_model.sdc
VIEWS_CHECKS := $(VIEWS_WORK)/check_abstract.rpt $(VIEWS_WORK)/check_netlist.rpt
VIEWS_SCRIPTS := $(FLOW_DIR)/stages/views.tcl $(FLOW_DIR)/lib/platform.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl

# One OpenROAD session per group of views, with the run-time copies of Liberty files under the
# views' own work folder. A constraint that matches nothing only warns, so the log is searched
# for it, and the session's views are removed if it is found.
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	VIEW=$(1) BUILD_DIR=$(VIEWS_WORK) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_THREADS=$(VIEWS_THREADS) \
	  FLOW_DIR=$(FLOW_DIR) DESIGN=$(DESIGN) SDC_FILE=$(SDC_FILE) \
	  /usr/bin/time -f "views $(1) %e s %M kB" -o $(VIEWS_WORK)/logs/$(1).time \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit -log $(VIEWS_WORK)/logs/$(1).log \
	  $(FLOW_DIR)/stages/views.tcl
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(VIEWS_WORK)/logs/$(1).log; then \
	  rm -f $(2); echo "views $(1): a constraint matches nothing"; exit 1; fi
	@cat $(VIEWS_WORK)/logs/$(1).time
endef

.PHONY: views
.NOTPARALLEL: views

views: $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_CHECKS)
	@test -s $(VIEWS_GDS) || { echo "views: missing $(VIEWS_GDS)"; exit 1; }
	@test ! $(VIEWS_GDS) -ot $(VIEWS_DB) || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_DB)"; exit 1; }
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	@test -f $(VIEWS_BANK_TABLE).csv -a -f $(VIEWS_BANK_TABLE).txt || { \
	  echo "views: no bank table at $(VIEWS_BANK_TABLE).csv; run"; \
	  echo "  make bank-table CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef"; exit 1; }
	@table_db=$$(sed -n '1s/^bank_table on //p' $(VIEWS_BANK_TABLE).txt); \
	if [ -z "$$table_db" ] || [ "$$(realpath -m $$table_db)" != "$$(realpath -m $(VIEWS_DB))" ]; then \
	  echo "views: the bank table was made on '$$table_db', not on $(VIEWS_DB)"; exit 1; fi
	@test ! $(VIEWS_BANK_TABLE).csv -ot $(VIEWS_DB) || { echo "views: the bank table is older than $(VIEWS_DB)"; exit 1; }
	@grep -q "parasitics extracted" $(VIEWS_BANK_TABLE).txt || { \
	  echo "views: the bank table was not timed on extracted parasitics; run"; \
	  echo "  make bank-table CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef"; exit 1; }
	@test $$(wc -l < $(VIEWS_BANK_TABLE).csv) -eq 21 || { echo "views: $(VIEWS_BANK_TABLE).csv does not hold 20 banks"; exit 1; }
	cp $(VIEWS_BANK_TABLE).csv $(VIEWS_DIR)/$(DESIGN)_banks.csv
	@grep -h "bank_table:" $(VIEWS_BANK_TABLE).txt
	@cat $(VIEWS_CHECKS)
	@ls -l $(VIEWS_DIR)

$(VIEWS_LEF) $(VIEWS_PINS) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call views_session,abstract,$(VIEWS_LEF) $(VIEWS_PINS))

# write_timing_model counts a port's driving cell into every arc, so the models are written
# from a copy of the constraints without one.
$(VIEWS_MODEL_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	{ echo "# $< without its driving cells, for the timing models"; grep -v "^[[:space:]]*set_driving_cell" $<; } > $@.tmp
	@if grep -n "^[^#]*set_driving_cell" $@.tmp; then echo "views: a driving cell is left in $@"; exit 1; fi
	mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS)
	$(call views_session,$*,$(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.spef)

$(VIEWS_NETLIST) $(VIEWS_SDC) &: $(VIEWS_DB) $(SDC_FILE) $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef $(VIEWS_SCRIPTS)
	$(call views_session,netlist,$(VIEWS_NETLIST) $(VIEWS_SDC))

$(VIEWS_WORK)/check_abstract.rpt: $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_LIBS) $(VIEWS_SCRIPTS)
	$(call views_session,check_abstract,$@)

$(VIEWS_WORK)/check_netlist.rpt: $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_SCRIPTS)
	$(call views_session,check_netlist,$@)
