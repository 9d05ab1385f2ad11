# Release 1.3: threshold-voltage swaps on the routed release 1.2 layout
#
# The function is that of 1.2, so the 1.2 patched sources, synthesis and bench stand for 1.3. The
# stage swaps cells for their slower Vt twins on 1.2's final database, and no wire changes.

VT_DIR := build/trap_engine_vt
VT_HASH := $(VT_DIR)/hash
VT_LOG := $(VT_DIR)/logs
VT_START := $(METAL_DIR)/7_final.odb
VT_SPEF := $(METAL_DIR)/7_final.spef
VT_BATCHES := 0 1 2

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(METAL_DIR) $(VT_DIR)),)

VT_CONFIG := signoff/trap_engine_vt.toml
VT_STAGE := $(FLOW_DIR)/stages/vt_eco.tcl $(FLOW_DIR)/$(DESIGN)/vt_eco.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl \
  $(LIBRARY) $(SETUP) constraints/func.sdc constraints/shift.sdc

# The 1.2 final stage writes the start's database and parasitics beside its GDS.
$(VT_START) $(VT_SPEF): $(METAL_DIR)/7_final.gds

$(VT_HASH)/%.sha256: FORCE
	@$(FLOW_DIR)/lib/stage_hash.sh $@ $(filter-out FORCE,$^)

# step, mode, log name, further settings
run_vt_eco = mkdir -p $(VT_LOG) && BUILD_DIR=$(VT_DIR) VT_START=$(VT_START) VT_SPEF=$(VT_SPEF) VT_ECO_STEP=$(1) \
  VT_BATCH_COUNT=$(words $(VT_BATCHES)) SDC_FILE=constraints/$(2).sdc $(4) \
  /usr/bin/time -f "vt_eco $(3) %e s %M kB" -o $(VT_LOG)/vt_eco_$(3).time \
  $(OPENROAD) -log $(VT_LOG)/vt_eco_$(3).log $(FLOW_DIR)/stages/vt_eco.tcl

# Logic cells go first in one func session, in batches by slack. Each register batch is swapped
# in a func session that reads the constraints after the swaps, and judged in a fresh shift
# session. Fresh func and shift sessions then judge the whole, until a pair undoes nothing.
$(VT_HASH)/vt_eco.sha256: $(VT_STAGE) $(VT_START) $(VT_SPEF)

$(VT_DIR)/6_eco.odb: $(VT_HASH)/vt_eco.sha256
	rm -f $(VT_DIR)/6_vt_judged.odb
	$(call run_vt_eco,baseline,func,baseline_func)
	$(call run_vt_eco,baseline,shift,baseline_shift)
	$(call run_vt_eco,logic,func,logic,VT_OUTPUT=6_vt_logic.odb)
	$(call run_vt_eco,judge,shift,logic_shift,VT_INPUT=$(VT_DIR)/6_vt_logic.odb VT_OUTPUT=6_vt_registers_start.odb)
	input=$(VT_DIR)/6_vt_registers_start.odb; \
	for batch in $(VT_BATCHES); do \
	  $(call run_vt_eco,registers,func,registers_$$batch,VT_BATCH=$$batch VT_INPUT=$$input VT_OUTPUT=6_vt_registers_$$batch.odb) \
	    || exit 1; \
	  $(call run_vt_eco,judge,shift,registers_$${batch}_shift,VT_INPUT=$(VT_DIR)/6_vt_registers_$$batch.odb \
	    VT_OUTPUT=6_vt_registers_$${batch}_shift.odb) || exit 1; \
	  input=$(VT_DIR)/6_vt_registers_$${batch}_shift.odb; \
	done; \
	for round in 1 2 3; do \
	  $(call run_vt_eco,judge,func,judge_$${round}_func,VT_INPUT=$$input VT_OUTPUT=6_vt_judge_$${round}_func.odb) || exit 1; \
	  $(call run_vt_eco,judge,shift,judge_$${round}_shift,VT_INPUT=$(VT_DIR)/6_vt_judge_$${round}_func.odb \
	    VT_OUTPUT=6_vt_judge_$${round}_shift.odb) || exit 1; \
	  input=$(VT_DIR)/6_vt_judge_$${round}_shift.odb; \
	  if [ "$$(cat $(VT_DIR)/vt_eco_judge_func.txt $(VT_DIR)/vt_eco_judge_shift.txt)" = "$$(printf '0\n0')" ]; then \
	    cp $$input $(VT_DIR)/6_vt_judged.odb; break; \
	  fi; \
	done; \
	test -f $(VT_DIR)/6_vt_judged.odb || { \
	  echo "vt_eco: the judging sessions still undo swaps after 3 rounds"; exit 1; }
	$(call run_vt_eco,finish,func,finish,VT_INPUT=$(VT_DIR)/6_vt_judged.odb VT_OUTPUT=6_eco.odb)

# Final stage and timing of 1.3: 1.0's own scripts, run in the ECO's folder. Since no wire
# changed, the extraction must equal 1.2's but for its date line and the cells' Vt suffixes.
VT_RUN := env BUILD_DIR=$(VT_DIR) $(OPENROAD)
VT_TIME = /usr/bin/time -f "$(1) %e s %M kB" -o $(VT_LOG)/$(2).time

$(VT_HASH)/final.sha256: $(FLOW_DIR)/stages/final.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(LIBRARY) $(SETUP) \
  constraints/func.sdc $(VT_DIR)/6_eco.odb
$(foreach mode,$(TIMING_MODES),$(eval \
  $(VT_HASH)/timing_final_$(mode).sha256: $(VT_DIR)/7_final.gds constraints/$(mode).sdc \
    $(FLOW_DIR)/stages/timing.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl))

$(VT_DIR)/7_final.gds: $(VT_HASH)/final.sha256
	@mkdir -p $(VT_LOG)
	$(call VT_TIME,final,final) $(VT_RUN) -log $(VT_LOG)/final.log $(FLOW_DIR)/stages/final.tcl
	@sed -e 3d -e 's/_ASAP7_75t_[A-Z]*/_ASAP7_75t/g' $(VT_DIR)/7_final.spef > $(VT_DIR)/7_final.spef.nodate
	@sed -e 3d -e 's/_ASAP7_75t_[A-Z]*/_ASAP7_75t/g' $(VT_SPEF) > $(VT_DIR)/start.spef.nodate
	@cmp $(VT_DIR)/7_final.spef.nodate $(VT_DIR)/start.spef.nodate || { \
	  echo "vt_eco: the 1.3 extraction differs from 1.2's"; rm -f $@; exit 1; }
	@rm -f $(VT_DIR)/7_final.spef.nodate $(VT_DIR)/start.spef.nodate

$(VT_DIR)/reports/final.%.rpt: $(VT_HASH)/timing_final_%.sha256
	@mkdir -p $(VT_LOG)
	TIMING_STAGE=final TIMING_MODE=$* TIMING_SDC=constraints/$*.sdc $(call VT_TIME,timing final $*,timing_final_$*) \
	  $(VT_RUN) -log $(VT_LOG)/timing_final_$*.log $(FLOW_DIR)/stages/timing.tcl

# layout picture coloured by Vt
VT_PICTURE_LEFS := $(shell echo $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef | tr ' ' ',')

$(VT_DIR)/reports/layout_vt.png: $(VT_DIR)/7_final.gds flow/lib/vt_image.py
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd design_def=$(VT_DIR)/7_final.def \
	  -rd lefs=$(VT_PICTURE_LEFS) -rd width=800 -rd out=$@ -r flow/lib/vt_image.py

.PHONY: vt-eco vt-final vt-views vt-signoff vt-own-checks vt-gds-layers vt-test

vt-eco: $(VT_DIR)/6_eco.odb
vt-final: $(VT_DIR)/7_final.gds $(TIMING_MODES:%=$(VT_DIR)/reports/final.%.rpt) $(VT_DIR)/reports/layout_vt.png

vt-views: vt-final
	$(MAKE) --no-print-directory views VIEWS_RUN=$(VT_DIR)

# the project's own scripts on the 1.3 layout
VT_CHECKS := CHECK_DB=$(VT_DIR)/7_final.odb CHECK_NETLIST=$(VT_DIR)/7_final.v \
  CHECK_SYNTH_NETLIST=$(METAL_DIR)/1_synth.v CHECK_SPEF=$(VT_DIR)/7_final.spef \
  CHECK_DEF=$(VT_DIR)/7_final.def CHECK_REPORTS=build/checks_vt CHECK_XPROP_TB=$(METAL_SRC)/tests/xprop_tb.sv

# Only the threshold-voltage implants may differ from the 1.2 GDS.
vt-gds-layers:
	$(call run_check,klayout -zz -rd before=$(METAL_DIR)/7_final.gds -rd after=$(VT_DIR)/7_final.gds \
	  -rd "allowed=LVT SLVT" -rd report=build/checks_vt/gds_layers.rpt -r signoff/checks/gds_layers.py,gds_layers)

vt-own-checks:
	$(MAKE) --no-print-directory own-checks $(VT_CHECKS) CHECK_LEAKAGE_TARGET_SS_UW=$(LEAKAGE_TARGET_SS_UW); status=$$?; \
	$(MAKE) --no-print-directory vt-gds-layers || status=1; \
	exit $$status

# the locked bench and limits, compared by the 1.3 configuration
vt-test: metal-source
	signoff run $(VT_CONFIG) --only lock --out build/signoff/vt_lock

vt-signoff: vt-final vt-views
	signoff run $(VT_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory vt-own-checks || status=1; \
	exit $$status

endif
