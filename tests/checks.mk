# Project checks outside the sign-off

# Four-state reset simulation of the RTL, and scan shift through the placed netlists.
# Include from the root Makefile, or run alone: make -f tests/checks.mk check-fourstate

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK     ?= build/checks
CHECKS_RTL      ?= $(CHECKS_ROOT)/rtl
CHECKS_SLICE_DB ?= $(CHECKS_ROOT)/build/rule_slice/results/asap7/rule_slice/base/3_place.odb
CHECKS_TOP_DB   ?= $(CHECKS_ROOT)/build/fmu_top/results/asap7/fmu_top/base/3_place.odb
CHECKS_TOP_LOGS ?= $(CHECKS_ROOT)/build/fmu_top/logs/asap7/fmu_top/base

.PHONY: check-fourstate check-scan check-scan-slice check-scan-top

check-fourstate:
	cd $(CHECKS_ROOT) && python3 scripts/fourstate.py --rtl $(abspath $(CHECKS_RTL)) \
	  --work $(CHECKS_WORK)/fourstate

# Both designs; with make -j2 they run side by side
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	cd $(CHECKS_ROOT) && python3 scripts/scan_shift.py --design rule_slice \
	  --odb $(abspath $(CHECKS_SLICE_DB)) --work $(CHECKS_WORK)/scan

check-scan-top:
	cd $(CHECKS_ROOT) && python3 scripts/scan_shift.py --design fmu_top \
	  --odb $(abspath $(CHECKS_TOP_DB)) --slice-odb $(abspath $(CHECKS_SLICE_DB)) --work $(CHECKS_WORK)/scan

# SLVT share of the unit, from the final databases
CHECKS_SLICE_FINAL ?= $(CHECKS_ROOT)/build/rule_slice/results/asap7/rule_slice/base/6_final.odb
CHECKS_TOP_FINAL   ?= $(CHECKS_ROOT)/build/fmu_top/results/asap7/fmu_top/base/6_final.odb
vt_share = openroad -python -exit $(CHECKS_ROOT)/scripts/vt_share.py --

.PHONY: check-vt check-vt-bad

check-vt:
	$(vt_share) --top $(CHECKS_TOP_FINAL) --slice $(CHECKS_SLICE_FINAL)

# Swapped levels and a limit below the measured share must each fail
check-vt-bad:
	@if $(vt_share) --top $(CHECKS_SLICE_FINAL) --slice $(CHECKS_TOP_FINAL); then \
	  echo "check-vt-bad: swapped levels passed"; exit 1; fi
	@if $(vt_share) --top $(CHECKS_TOP_FINAL) --slice $(CHECKS_SLICE_FINAL) --limit 0.0001; then \
	  echo "check-vt-bad: a limit of 0.01% passed"; exit 1; fi
	@echo "check-vt-bad: both bad inputs failed"

# Own checks on bad inputs, each of which must fail
CHECKS_BAD := $(CHECKS_WORK)/bad

.PHONY: check-own-bad

check-own-bad:
	@mkdir -p $(CHECKS_BAD)
	rm -rf $(CHECKS_BAD)/rtl && cp -r $(CHECKS_RTL) $(CHECKS_BAD)/rtl
	sed -i 's/        res_valid <= present;/        res_valid <= present | res_valid;/' $(CHECKS_BAD)/rtl/result_combine.sv
	grep -q 'res_valid <= present | res_valid;' $(CHECKS_BAD)/rtl/result_combine.sv
	@if python3 $(CHECKS_ROOT)/scripts/fourstate.py --rtl $(abspath $(CHECKS_BAD))/rtl --work $(CHECKS_BAD)/fourstate; then \
	  echo "check-own-bad: four-state passed an unreset res_valid"; exit 1; fi
	BAD_SOURCE_DB=$(abspath $(CHECKS_SLICE_DB)) BAD_DB=$(abspath $(CHECKS_BAD))/open_chain.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/bad/break_chain.tcl
	@if python3 $(CHECKS_ROOT)/scripts/scan_shift.py --design rule_slice --odb $(abspath $(CHECKS_BAD))/open_chain.odb \
	  --work $(CHECKS_BAD)/scan; then echo "check-own-bad: scan shift passed an open chain"; exit 1; fi
	BAD_SOURCE_DB=$(abspath $(CHECKS_TOP_DB)) BAD_DB=$(abspath $(CHECKS_BAD))/open_top_chain.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/bad/break_top_chain.tcl
	@if python3 $(CHECKS_ROOT)/scripts/scan_shift.py --design fmu_top --odb $(abspath $(CHECKS_BAD))/open_top_chain.odb \
	  --slice-odb $(abspath $(CHECKS_SLICE_DB)) --work $(CHECKS_BAD)/scan_top; then \
	  echo "check-own-bad: scan shift passed an open head flop on a partition chain"; exit 1; fi
	@if openroad -python -exit $(CHECKS_ROOT)/scripts/check_floorplan.py -- \
	  --floorplan $(abspath $(dir $(CHECKS_SLICE_DB)))/2_floorplan.odb --placed $(abspath $(CHECKS_BAD))/open_chain.odb \
	  --config $(CHECKS_ROOT)/flow/rule_slice/config.mk; then echo "check-own-bad: floorplan check passed an open chain"; exit 1; fi
	BAD_SOURCE_DB=$(abspath $(dir $(CHECKS_SLICE_DB)))/2_floorplan.odb BAD_DB=$(abspath $(CHECKS_BAD))/small_core.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/bad/shrink_core.tcl
	@openroad -python -exit $(CHECKS_ROOT)/scripts/check_floorplan.py -- \
	  --floorplan $(abspath $(CHECKS_BAD))/small_core.odb --placed $(abspath $(CHECKS_SLICE_DB)) \
	  --config $(CHECKS_ROOT)/flow/rule_slice/config.mk > $(CHECKS_BAD)/small_core.log 2>&1 || true
	@cat $(CHECKS_BAD)/small_core.log
	@grep -q '^FAIL  starting utilization' $(CHECKS_BAD)/small_core.log \
	  || { echo "check-own-bad: floorplan check passed a core 40 rows short"; exit 1; }
	rm -rf $(CHECKS_BAD)/diverged && mkdir -p $(CHECKS_BAD)/diverged
	cp $(CHECKS_TOP_LOGS)/3_3_place_gp.log $(CHECKS_BAD)/diverged/
	echo '[WARNING GPL-0999] Revert to iter: 1178 overflow: 0.230 HPWL: 354491849' >> $(CHECKS_BAD)/diverged/3_3_place_gp.log
	@if $(CHECKS_ROOT)/flow/fmu_top/check_logs.sh $(CHECKS_BAD)/diverged 3_; then \
	  echo "check-own-bad: the stage log check passed a diverged placement"; exit 1; fi
	@echo "check-own-bad: every bad input failed"
