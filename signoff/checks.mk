# The project's own sign-off scripts, for what the signoff command does not measure

CHECK_DB ?= build/trap_engine/7_final.odb
CHECK_NETLIST ?= build/trap_engine/7_final.v
CHECK_SYNTH_NETLIST ?= build/trap_engine/1_synth.v
CHECK_SPEF ?= $(wildcard build/trap_engine/7_final.spef)
CHECK_DEF ?= build/trap_engine/7_final.def
CHECK_REPORTS ?= build/checks
CHECK_THREADS ?= 4
export CHECK_DB CHECK_NETLIST CHECK_SYNTH_NETLIST CHECK_SPEF CHECK_DEF CHECK_REPORTS CHECK_THREADS

OWN_CHECKS := bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion leakage
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# A crash prints no FAIL line of its own, so the exit status is reported here.
define run_check
	@mkdir -p $(CHECK_REPORTS)
	@$(1) || { status=$$?; echo "FAIL $(2): exit status $$status"; exit 1; }
endef

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS)"

bank-table:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/bank_table.tcl,bank_table)

pin-order:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/pin_order.tcl,pin_order)

vt-share:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/vt_share.tcl,vt_share)

area-shape:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/area_shape.tcl,area_shape)

m6-budget:
	$(call run_check,python3 signoff/checks/m6_budget.py,m6_budget)

scan-shift:
	$(call run_check,python3 signoff/checks/scan_shift.py,scan_shift)

xprop:
	$(call run_check,python3 signoff/checks/xprop.py,xprop)

clock-insertion:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/clock_insertion.tcl,clock_insertion)

# Release 1.3 bound for CHECK_LEAKAGE_TARGET_SS_UW: half of the 849.975 uW of standard-cell leakage at SS that make leakage gave on the 1.2 layout (build/trap_engine_metal)
LEAKAGE_TARGET_SS_UW := 424.987

leakage:
	$(call run_check,$(CHECK_OPENROAD) signoff/checks/leakage.tcl,leakage)

# Bad inputs
# Each script must also fail, with its own FAIL line, on a deliberately bad input that a generator in
# tests/cases/checks makes from the current inputs.
BAD_INPUTS := build/checks_bad
BAD_GENERATORS := tests/cases/checks
BAD_TIMEOUT ?= 3600

# check, bad file, generator, script run on $bad, expected FAIL line (extended regular expression)
bad_input_check = \
  directory=$(BAD_INPUTS)/$(1); bad=$$directory/$(2); rm -rf $$directory; mkdir -p $$directory; \
  if ! CHECK_BAD_OUT=$$bad timeout $(BAD_TIMEOUT) $(3) > $$directory/generate.log 2>&1 || [ ! -s $$bad ]; then \
    echo "FAIL own-checks-bad: no bad input for $(1), see $$directory/generate.log"; failed="$$failed $(1)"; \
  else \
    status=0; timeout $(BAD_TIMEOUT) env CHECK_REPORTS=$$directory $(4) > $$directory/check.log 2>&1 || status=$$?; \
    line=$$(grep -m 1 -E '^FAIL $(5)' $$directory/check.log); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
      echo "$(1): $$line"; \
    else \
      echo "FAIL own-checks-bad: $(1) exit status $$status without 'FAIL $(5)', see $$directory/check.log"; \
      failed="$$failed $(1)"; \
    fi; \
  fi;

.PHONY: own-checks-bad

own-checks-bad:
	@failed=""; \
	$(call bad_input_check,bank-table,7_final.spef,python3 $(BAD_GENERATORS)/bank_table_slow_read.py,\
	  CHECK_SPEF=$$bad $(CHECK_OPENROAD) signoff/checks/bank_table.tcl,bank_table: bank M1: read slack -) \
	$(call bad_input_check,pin-order,7_final.odb,$(CHECK_OPENROAD) $(BAD_GENERATORS)/pin_order_swap.tcl,\
	  CHECK_DB=$$bad $(CHECK_OPENROAD) signoff/checks/pin_order.tcl,pin_order: south: in_ready at .* is not after in_valid) \
	$(call bad_input_check,vt-share,7_final.odb,$(CHECK_OPENROAD) $(BAD_GENERATORS)/vt_share_slvt.tcl,\
	  CHECK_DB=$$bad $(CHECK_OPENROAD) signoff/checks/vt_share.tcl,vt_share: SLVT is .* above the specification) \
	$(call bad_input_check,area-shape,7_final.odb,$(CHECK_OPENROAD) $(BAD_GENERATORS)/area_shape_tall_die.tcl,\
	  CHECK_DB=$$bad $(CHECK_OPENROAD) signoff/checks/area_shape.tcl,area_shape: die aspect .* is outside) \
	$(call bad_input_check,m6-budget,7_final.def,python3 $(BAD_GENERATORS)/m6_budget_stripe.py,\
	  CHECK_DEF=$$bad python3 signoff/checks/m6_budget.py,m6_budget: bank M1: 1 M6 supply stripes in its read band) \
	$(call bad_input_check,scan-shift,7_final.odb,$(CHECK_OPENROAD) $(BAD_GENERATORS)/scan_shift_open_si.tcl,\
	  CHECK_DB=$$bad python3 signoff/checks/scan_shift.py,scan_shift: chain [0-9]+ breaks) \
	$(call bad_input_check,xprop,7_final.v,python3 $(BAD_GENERATORS)/xprop_ack_no_reset.py,\
	  CHECK_NETLIST=$$bad python3 signoff/checks/xprop.py,xprop: final netlist: a control output was unknown) \
	$(call bad_input_check,clock-insertion,7_final.spef,python3 $(BAD_GENERATORS)/clock_insertion_slow_leaf.py,\
	  CHECK_SPEF=$$bad $(CHECK_OPENROAD) signoff/checks/clock_insertion.tcl,clock_insertion: SS: port register .* from the mean clock arrival) \
	$(call bad_input_check,leakage,7_final.odb,$(CHECK_OPENROAD) $(BAD_GENERATORS)/vt_share_slvt.tcl,\
	  CHECK_DB=$$bad CHECK_LEAKAGE_TARGET_SS_UW=$(LEAKAGE_TARGET_SS_UW) $(CHECK_OPENROAD) signoff/checks/leakage.tcl,leakage: standard-cell leakage at SS is [0-9.]+ uW. above the target) \
	$(call bad_input_check,gds-layers,7_final.gds,env CHECK_GDS=build/trap_engine/7_final.gds klayout -zz -r $(BAD_GENERATORS)/gds_layers_m2_move.py,\
	  klayout -zz -rd before=build/trap_engine/7_final.gds -rd after=$$bad -rd "allowed=LVT SLVT" -r signoff/checks/gds_layers.py,gds_layers: M2 \(20/0\) differs) \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-bad:$$failed"; exit 1; fi; \
	echo "PASS own-checks-bad: every own script failed on its bad input"
