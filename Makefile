# Roselite-FMU build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
# Threads of each partition stage, pinned so that runs repeat; the stage hashes include it (run 13 used 7)
NUM_CORES   ?= 7
SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

SLICE_WORK    := $(PROJECT_DIR)/build/rule_slice
SLICE_CONFIG  := $(PROJECT_DIR)/flow/rule_slice/config.mk
SLICE_SDC     ?= $(PROJECT_DIR)/constraints/rule_slice.sdc
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rule_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/rule_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/rule_slice/base
STAMPS        := $(SLICE_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so extend it here on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# OpenROAD's repair in the partition's global route orders work by memory address: with several
# threads and a randomized address layout the same inputs gave four different databases, with the
# layout fixed five of five repeated (record of run 27). So every build stage of both levels runs
# with address-space layout randomization off (setarch -R, inherited by every process the stage
# starts), and the stage hashes include the setting. Where the kernel refuses it, make warns and
# the stages run with the layout randomized.
FIXED_LAYOUT := $(shell setarch $$(uname -m) -R true >/dev/null 2>&1 && echo setarch $$(uname -m) -R)
ifeq ($(FIXED_LAYOUT),)
$(warning setarch -R was refused: build stages run with a randomized address layout and may not repeat)
endif

# -j1: the flow's do-* targets name no order among themselves, so under a parallel parent make
# (make ci runs two jobs) a later stage could start before the one it reads has written.
orfs = $(FIXED_LAYOUT) $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(1) PROJECT_DIR=$(PROJECT_DIR) \
  FLOW_LIB=$(PROJECT_DIR)/flow/lib WORK_HOME=$(SLICE_WORK) \
  SDC_FILE=$(abspath $(SLICE_SDC)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call orfs,$(SLICE_CONFIG))

# From the clock tree on. The flow unsets SDC_FILE before the tree's hook reads the constraints again.
SLICE_LATE_CONFIG := $(PROJECT_DIR)/flow/rule_slice/backend.mk
ORFS_LATE = $(call orfs,$(SLICE_LATE_CONFIG)) SLICE_CONSTRAINTS=$(abspath $(SLICE_SDC))
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/$(1) RUN_LOG_NAME_STEM=$(2)

# Content of each stage's inputs, chained to the stage before
SLICE_FLOW       := $(PROJECT_DIR)/flow/rule_slice
hash = { cat $(1); echo '$(DONT_USE) $(NUM_CORES) $(FIXED_LAYOUT)'; } | sha256sum | cut -c1-16
SLICE_RTL        = $(sort $(wildcard $(addprefix $(PROJECT_DIR)/rtl/, rule_*.sv slice_*.sv lane_*.sv ram_64x256.sv clock_gate.sv)))
SYNTH_INPUTS     = $(SLICE_RTL) $(abspath $(SLICE_SDC)) $(SLICE_CONFIG) $(SLICE_FLOW)/synth.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth $(SLICE_FLOW)/floorplan.mk $(PROJECT_DIR)/flow/lib/scan.tcl \
  $(PROJECT_DIR)/flow/lib/macros.tcl $(PROJECT_DIR)/flow/lib/scan_swap.tcl $(addprefix $(SLICE_FLOW)/, size.tcl pins.tcl \
  macros.tcl blockages.tcl pdn.tcl m6_straps.tcl reserve_m6.tcl grid_finish.tcl)
GPL_INPUTS       = $(STAMPS)/floorplan $(SLICE_FLOW)/place.mk $(SLICE_FLOW)/scan_stitch.tcl
PLACE_INPUTS     = $(STAMPS)/gpl $(SLICE_FLOW)/clock.tcl $(SLICE_FLOW)/place_finish.tcl
CTS_INPUTS       = $(STAMPS)/place $(addprefix $(SLICE_FLOW)/, backend.mk cts.mk cts_start.tcl cts_finish.tcl) \
  $(addprefix $(PROJECT_DIR)/flow/lib/, sram_clocks.tcl clock_leaves.tcl clock_balance.tcl clock_cells.tcl)
ROUTE_INPUTS     = $(STAMPS)/cts $(SLICE_FLOW)/route.mk $(SLICE_FLOW)/grt_start.tcl
FINAL_INPUTS     = $(STAMPS)/route $(SLICE_FLOW)/finish.mk $(SLICE_FLOW)/vt_eco.tcl $(PROJECT_DIR)/flow/lib/fill_check.tcl

# Run a stage when its inputs' content differs from the last run
define stage
	@mkdir -p $(STAMPS)
	@new=$$($(call hash,$(2))); \
	if [ "$$new" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(3) ]; then \
	  echo "== $(1): inputs unchanged, skipped"; \
	else \
	  echo "== $(1): running"; rm -f $(STAMPS)/$(1); start=$$(date +%s); \
	  $(if $(5),$(5),$(ORFS)) $(4) || exit 1; \
	  echo "== $(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$new > $(STAMPS)/$(1); \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-timing slice-check-floorplan slice-picture slice-image slice-clean \
  slice-cts slice-route slice-final

slice-synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SLICE_RESULTS)/1_synth.odb,clean_synth do-yosys-canonicalize do-yosys do-1_synth)
	$(call ORFS_RUN,cell_report.tcl,1_cell_report)

slice-floorplan: slice-synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(SLICE_RESULTS)/2_floorplan.odb,clean_floorplan do-floorplan)
	$(call ORFS_RUN,checks.tcl,2_checks) CHECK_STAGE=floorplan

slice-gpl: slice-floorplan
	$(call stage,gpl,$(GPL_INPUTS),$(SLICE_RESULTS)/3_3_place_gp.odb,clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call ORFS_RUN,checks.tcl,3_checks) CHECK_STAGE=gpl

slice-place: slice-gpl
	$(call stage,place,$(PLACE_INPUTS),$(SLICE_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

slice-timing: slice-place
	$(call ORFS_RUN,place_timing.tcl,3_place_timing)

# Clock tree, with setup and hold repair against the tree's port budgets
slice-cts: slice-place
	$(call stage,cts,$(CTS_INPUTS),$(SLICE_RESULTS)/4_cts.odb,clean_cts do-cts,$(ORFS_LATE))
	$(call ORFS_RUN,stage_report.tcl,4_cts_report) REPORT_STAGE=4_cts

# Global route stops on overflow, before detailed routing starts
slice-route: slice-cts
	$(call stage,route,$(ROUTE_INPUTS),$(SLICE_RESULTS)/5_2_route.odb,clean_route do-5_1_grt do-5_2_route,$(ORFS_LATE))
	$(call ORFS_RUN,stage_report.tcl,5_route_report) REPORT_STAGE=5_2_route

# Fill, final database, threshold ECO and GDS
# The ECO round rewrites the fill stage from the final database, and the final report runs again on it.
slice-final: slice-route
	$(call stage,final,$(FINAL_INPUTS),$(SLICE_RESULTS)/6_final.gds,do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  && $(ORFS_LATE) run RUN_SCRIPT=$(SLICE_FLOW)/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco \
	  && $(ORFS_LATE) do-6_report do-gds,$(ORFS_LATE))
	$(call ORFS_RUN,stage_report.tcl,6_final_report) REPORT_STAGE=6_final

# ECO round on the routed database, written as the flow variant eco
# Sign-off holds scan_en at 0 in func and times one corner a session, and each pass does the same:
# setup at the slow corner, then hold at the fast corner. With both corners loaded, the port budgets
# counted from a reference register chosen for both, 8 ps off sign-off's at FF. Only the touched nets
# are routed again, and the round is not part of make signoff.
# Run the stage with make -o slice-final slice-eco, since the earlier targets' reports run on NUM_CORES.
ECO_RESULTS := $(SLICE_WORK)/results/asap7/rule_slice/eco
ECO_INPUTS   = $(STAMPS)/final $(SLICE_FLOW)/eco.tcl
# Threads of the ECO round alone, so that the earlier stages keep their hashes
ECO_CORES   ?= 4
ORFS_ECO_LATE = $(ORFS_LATE) NUM_CORES=$(ECO_CORES)
ORFS_ECO     = $(ORFS_ECO_LATE) SCAN_EN_HELD=0 ECO_RESULTS=$(ECO_RESULTS) \
  ECO_SLEW_MARGIN=5 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_ROUTE_ITERATIONS=2 RUN_SCRIPT=$(SLICE_FLOW)/eco.tcl

.PHONY: slice-eco
slice-eco: slice-final
	$(call stage,eco,$(ECO_INPUTS),$(ECO_RESULTS)/6_final.gds,CORNERS=WC ECO_PASS=setup run RUN_LOG_NAME_STEM=6_eco_setup \
	  && $(ORFS_ECO) CORNERS=BC ECO_PASS=hold run RUN_LOG_NAME_STEM=6_eco_hold \
	  && $(ORFS_ECO_LATE) FLOW_VARIANT=eco do-6_report do-gds,$(ORFS_ECO))
	$(ORFS_ECO_LATE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/stage_report.tcl \
	  RUN_LOG_NAME_STEM=6_eco_report REPORT_STAGE=6_final

SLICE_PLACED ?= $(SLICE_RESULTS)/3_place.odb

slice-check-floorplan:
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py -- \
	  --floorplan $(SLICE_RESULTS)/2_floorplan.odb --placed $(SLICE_PLACED) --config $(SLICE_CONFIG)

slice-picture: slice-place
	RESULTS_DIR=$(SLICE_RESULTS) LAYOUT_BOXES=$(SLICE_WORK)/rule_slice_placed.boxes \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/lib/layout_boxes.tcl
	LAYOUT_BOXES=$(SLICE_WORK)/rule_slice_placed.boxes LAYOUT_IMAGE=$(SLICE_WORK)/rule_slice_placed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/lib/layout_picture.py

# Picture of the routed partition
slice-image:
	TOP_IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb TOP_IMAGE=$(SLICE_WORK)/rule_slice_routed.png \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  openroad -no_init -no_splash -threads 2 -exit $(PROJECT_DIR)/flow/fmu_top/image.tcl

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects $(STAMPS)

# Top level
include $(PROJECT_DIR)/flow/fmu_top/top.mk

# Own checks
include $(PROJECT_DIR)/tests/checks.mk
include $(PROJECT_DIR)/tests/flat.mk

# Hand-off views
include $(PROJECT_DIR)/flow/handoff.mk

# Sign-off of every level
# Builds each level to GDS, runs the sign-off command on both, then the project's own checks.
# A failing step is reported and the rest still run, so one pass shows every miss. The partition's
# sign-off runs beside the top's build, which needs only the partition's database, on
# SIGNOFF_SLICE_CORES threads while the top's stages take SIGNOFF_TOP_CORES.
SIGNOFF_CORES       ?= 8
SIGNOFF_SLICE_CORES ?= 6
SIGNOFF_TOP_CORES   ?= 8
SIGNOFF_OUT         := build/signoff

.PHONY: signoff

signoff:
	@failed=""; \
	step() { echo "== signoff step: $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	step $(MAKE) --no-print-directory slice-final; \
	step $(MAKE) --no-print-directory slice-check-floorplan; \
	mkdir -p $(SIGNOFF_OUT); \
	echo "== signoff step, beside the top's build: signoff run signoff/rule_slice.toml (log $(SIGNOFF_OUT)/rule_slice.log)"; \
	signoff run signoff/rule_slice.toml -j $(SIGNOFF_SLICE_CORES) --out $(SIGNOFF_OUT)/rule_slice \
	  > $(SIGNOFF_OUT)/rule_slice.log 2>&1 & slice_signoff=$$!; \
	step $(MAKE) --no-print-directory top-abstract-slice TOP_CORES=$(SIGNOFF_TOP_CORES); \
	step $(MAKE) --no-print-directory top-synth top-floorplan top-place top-cts top-route top-final top-eco \
	  TOP_CORES=$(SIGNOFF_TOP_CORES); \
	status=0; wait $$slice_signoff || status=$$?; \
	tail -n 30 $(SIGNOFF_OUT)/rule_slice.log; \
	echo "== signoff step: signoff run signoff/rule_slice.toml ended with exit $$status"; \
	[ $$status -eq 0 ] || failed="$$failed\n  signoff run signoff/rule_slice.toml"; \
	step signoff run signoff/fmu_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/fmu_top; \
	step $(MAKE) --no-print-directory check-fourstate; \
	step $(MAKE) --no-print-directory check-scan; \
	step $(MAKE) --no-print-directory check-vt check-vt-bad; \
	step $(MAKE) --no-print-directory flat-timing; \
	step $(MAKE) --no-print-directory clock-insertion; \
	step $(MAKE) --no-print-directory check-flat-bad; \
	step $(MAKE) --no-print-directory check-own-bad; \
	if [ -n "$$failed" ]; then printf "== signoff: these steps failed:$$failed\n"; exit 1; fi; \
	echo "== signoff: every step passed"

# Continuous integration
CI_OUT := build/signoff/ci
CI_CORES ?= 6

.PHONY: ci ci-function ci-flow

ci:
	$(MAKE) --no-print-directory -j2 -O ci-function ci-flow

ci-function:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory check-fourstate
	signoff run signoff/fmu_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/fmu_top_function
	signoff run signoff/rule_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/rule_slice_function

ci-flow:
	$(MAKE) --no-print-directory slice-gpl
	signoff run signoff/rule_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/rule_slice_early
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory slice-check-floorplan
	$(MAKE) --no-print-directory check-scan-slice
	$(MAKE) --no-print-directory top-synth TOP_SLICE_ODB=$(SLICE_RESULTS)/3_place.odb \
	  TOP_SLICE_SDC=$(SLICE_RESULTS)/3_place.sdc TOP_SLICE_SPEF=
	signoff run signoff/fmu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_CORES) --out $(CI_OUT)/fmu_top_early
