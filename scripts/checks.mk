# Our own sign-off checks, for the targets that the signoff command does not measure

PYTHON ?= python3
CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
CHECKS_BUILD := build/checks
CHECK_LOGS := $(CHECKS_BUILD)/logs

# Final layout and the views taken from it
FINAL_ODB ?= $(or $(BUILD),build/flow)/6_final.odb
FINAL_GDS ?= $(or $(BUILD),build/flow)/6_final.gds
FINAL_NETLIST := $(CHECKS_BUILD)/lichen_chip_final.v
CHECK_SDC := $(wildcard constraints/*.sdc)

# Inputs of the fault cases, which damage copies of these
FAULT_DB ?= $(or $(BUILD),build/flow)/3_place.odb
FAULT_GDS ?= $(FINAL_GDS)

OWN_CHECKS := own-spares own-decap own-tm2-spacing own-notch own-utilization own-bsdl own-scan-shift own-xprop own-clock-slew own-closure own-link-mux
SIGNOFF_CHECKS += own-checks

.PHONY: own-checks own-checks-faults own-netlist area-by-stage $(OWN_CHECKS)

# Running a check with its log kept
# $(call own_check,NAME,COMMAND)
own_check = mkdir -p $(CHECK_LOGS) && set -o pipefail && $(2) 2>&1 | tee $(CHECK_LOGS)/$(1).log

# Every check runs, and the target fails if any of them does.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "==== $$check"; \
		$(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-spares:
	@$(call own_check,spares,$(PYTHON) scripts/check_spares.py --db $(FINAL_ODB))

own-decap:
	@$(call own_check,decap,$(PYTHON) scripts/check_decap.py --db $(FINAL_ODB))

own-tm2-spacing:
	@$(call own_check,tm2_spacing,$(PYTHON) scripts/check_tm2_spacing.py --gds $(FINAL_GDS))

own-notch:
	@$(call own_check,notch,$(PYTHON) scripts/check_notch.py --db $(FINAL_ODB) --gds $(FINAL_GDS))

own-utilization:
	@$(call own_check,utilization,$(PYTHON) scripts/check_utilization.py --db $(FINAL_ODB))

own-bsdl: own-netlist
	@$(call own_check,bsdl,$(PYTHON) scripts/check_bsdl_netlist.py --bsdl bsdl/lichen_chip.bsd --netlist $(FINAL_NETLIST))

own-scan-shift: own-netlist
	@$(call own_check,scan_shift,bash scripts/scan_shift_sim.sh -d $(FINAL_ODB) -n $(FINAL_NETLIST) -o $(CHECKS_BUILD)/scan)

own-xprop: own-netlist
	@$(call own_check,xprop,bash scripts/xprop_check.sh -n $(FINAL_NETLIST) -o $(CHECKS_BUILD)/xprop)

# The closure pass's log and the final DEF: every step of the pass ended,
# the pass was kept, and the east link tap is in the layout
own-closure:
	@$(call own_check,closure,$(PYTHON) scripts/check_closure.py --log $(or $(BUILD),build/flow)/logs/5_3_closure.log \
		--def $(or $(BUILD),build/flow)/6_final.def)

# The final DEF: the east link mux drives only a buffer beside it
own-link-mux:
	@$(call own_check,link_mux,$(PYTHON) scripts/check_link_mux.py --def $(or $(BUILD),build/flow)/6_final.def)

# The SDC sets no clock-path transition limit, so there is no clock slew of
# ours to measure. Should one be added, this fails until a script measures it.
own-clock-slew:
	@if grep -n "set_max_transition.*-clock_path" $(CHECK_SDC); then \
		echo "FAIL clock slew: the SDC limits clock-path transition and nothing of ours measures it"; exit 1; \
	fi; \
	echo "PASS clock slew: no clock-path transition limit in $(CHECK_SDC)"

# The netlist is written afresh at every run. A rule on the database would
# start the flow, and the checks judge whatever layout there is.
own-netlist:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(FINAL_NETLIST)
	@test -f $(FINAL_ODB) || { echo "FAIL input: $(FINAL_ODB) is missing"; exit 1; }
	@NETLIST_DB=$(FINAL_ODB) NETLIST_OUT=$(FINAL_NETLIST) openroad -no_init -exit scripts/write_netlist.tcl \
		> $(CHECK_LOGS)/write_netlist.log 2>&1 || { tail -n 20 $(CHECK_LOGS)/write_netlist.log; exit 1; }
	@echo "netlist of $(FINAL_ODB) in $(FINAL_NETLIST)"

# Fault cases: each check must fail on a broken copy of its input
own-checks-faults:
	@$(call own_check,faults,$(PYTHON) tests/faults/run_own_faults.py --db $(FAULT_DB) --gds $(FAULT_GDS))

# Standard-cell area that each stage adds, by class, for the run record
area-by-stage:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/area_by_stage.py --build $(or $(BUILD),build/flow) --out $(CHECKS_BUILD)/area_by_stage.rst
