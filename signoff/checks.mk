# The project's own sign-off scripts, for what the signoff command does not measure

CHECK_DB ?= build/trap_engine/7_final.odb
CHECK_NETLIST ?= build/trap_engine/7_final.v
CHECK_SYNTH_NETLIST ?= build/trap_engine/1_synth.v
CHECK_SPEF ?= $(wildcard build/trap_engine/7_final.spef)
CHECK_DEF ?= build/trap_engine/7_final.def
CHECK_REPORTS ?= build/checks
CHECK_THREADS ?= 4
export CHECK_DB CHECK_NETLIST CHECK_SYNTH_NETLIST CHECK_SPEF CHECK_DEF CHECK_REPORTS CHECK_THREADS

OWN_CHECKS := bank-table pin-order vt-share area-shape m6-budget scan-shift xprop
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
