# Roselite-FMU top level build

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME   ?= /opt/orfs/flow
SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

TOP_DIR     := $(PROJECT_DIR)/flow/fmu_top
TOP_WORK    ?= $(PROJECT_DIR)/build/fmu_top
TOP_VIEWS   ?= $(TOP_WORK)/views
TOP_RESULTS := $(TOP_WORK)/results/asap7/fmu_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/fmu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/fmu_top/base
TOP_SDC     ?= $(PROJECT_DIR)/constraints/fmu_top.sdc
TOP_CORES   := 4
PLATFORM_DIR_ASAP7 := $(FLOW_HOME)/platforms/asap7

# Routed partition
TOP_SLICE_RESULTS ?= $(PROJECT_DIR)/build/rule_slice/results/asap7/rule_slice/base
TOP_SLICE_ODB     ?= $(TOP_SLICE_RESULTS)/6_final.odb
TOP_SLICE_SDC     ?= $(TOP_SLICE_RESULTS)/6_final.sdc
TOP_SLICE_SPEF    ?= $(TOP_SLICE_RESULTS)/6_final.spef
TOP_SLICE_GDS     ?= $(TOP_SLICE_RESULTS)/6_final.gds

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the
# list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# -j1: the flow's stage targets run in the order given, also under a parallel parent make.
# FIXED_LAYOUT (the Makefile's) runs each stage with the address layout fixed.
TOP_ORFS = $(FIXED_LAYOUT) $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(TOP_WORK) TOP_VIEWS=$(TOP_VIEWS) SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_SDC_FILE=$(abspath $(TOP_SDC)) TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# One OpenROAD session a corner, so the fast view keeps its own clock-to-output
TOP_VIEW_LIBS = $(wildcard $(PLATFORM_DIR_ASAP7)/lib/NLDM/asap7sc7p5t_*_*VT_$(1)_nldm_*.lib*) \
  $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram7_64x256.lib
define top_view
	cd $(TOP_VIEWS) && VIEW_CORNER=$(1) VIEW_WRITE_LEF=$(2) VIEWS_DIR=$(TOP_VIEWS) \
	  VIEW_LIB_FILES="$(call TOP_VIEW_LIBS,$(3))" PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	  SLICE_ODB=$(abspath $(TOP_SLICE_ODB)) SLICE_SDC=$(abspath $(TOP_SLICE_SDC)) \
	  SLICE_SPEF=$(abspath $(TOP_SLICE_SPEF)) \
	  $(FIXED_LAYOUT) openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_DIR)/slice_views.tcl \
	  2>&1 | tee $(TOP_VIEWS)/slice_views_$(1).log
endef

.PHONY: top-abstract-slice top-synth top-floorplan top-place top-cts top-route top-final \
  top-eco top-port-paths top-timing top-image top-clean

top-abstract-slice: $(TOP_VIEWS)/rule_slice.lef

# The views stand as they are while the partition rebuilds its database
# The three sessions run side by side and the target fails if any one does.
$(TOP_VIEWS)/rule_slice.lef: $(wildcard $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_SLICE_SPEF)) $(TOP_DIR)/slice_views.tcl \
  $(PROJECT_DIR)/flow/lib/timing_view.tcl $(PROJECT_DIR)/flow/lib/timing_view.py
	@mkdir -p $(TOP_VIEWS)
	{ $(call top_view,WC,1,SS); } > /dev/null & slow=$$!; \
	{ $(call top_view,TC,0,TT); } > /dev/null & typical=$$!; \
	{ $(call top_view,BC,0,FF); } > /dev/null & fast=$$!; \
	failed=0; for job in $$slow $$typical $$fast; do wait $$job || failed=$$((failed + 1)); done; \
	grep -h '^Slice views\|^timing view\|^FAIL' $(TOP_VIEWS)/slice_views_WC.log $(TOP_VIEWS)/slice_views_TC.log $(TOP_VIEWS)/slice_views_BC.log; \
	if [ $$failed -ne 0 ]; then echo "top-abstract-slice: $$failed view session(s) failed"; rm -f $@; exit 1; fi

# Each target reruns its own stages and builds missing earlier ones
top-synth: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_synth synth
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 1_
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/cell_report.tcl RUN_LOG_NAME_STEM=1_cell_report

top-floorplan: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_floorplan floorplan
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 2_

top-place: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_place place
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 3_
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

top-cts: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_cts cts
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 4_

# Global route stops on overflow and on a clear slack miss, ahead of detailed routing
top-route: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_route grt
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 5_1_
	$(TOP_ORFS) route
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 5_

top-final: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) clean_finish finish
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 6_
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/net_names.tcl RUN_LOG_NAME_STEM=6_net_names
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/final_figures.tcl RUN_LOG_NAME_STEM=6_final_figures

# One ECO round on the routed top (eco.tcl), then the flow's final report and GDS merge again
top-eco: $(TOP_VIEWS)/rule_slice.lef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_ORFS) do-6_report do-gds
	$(TOP_DIR)/check_logs.sh $(TOP_LOGS) 6_
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/net_names.tcl RUN_LOG_NAME_STEM=6_net_names
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/final_figures.tcl RUN_LOG_NAME_STEM=6_final_figures

# Port register clock paths of one stage's database
PORT_STAGE       ?= 4_cts
PORT_PARASITICS  ?= estimate
PORT_LEAF_LIMIT  ?= 20
PORT_TRACE       ?= u_intake.intake_key\[105\]$$_DFF_P_
top-port-paths:
	PORT_ODB=$(PORT_STAGE).odb PORT_SDC=$(PORT_STAGE).sdc PORT_TAG=$(PORT_STAGE)_$(PORT_PARASITICS) \
	  PORT_PARASITICS=$(PORT_PARASITICS) PORT_LIST=12 PORT_BOUND=30 PORT_LEAF_LIMIT=$(PORT_LEAF_LIMIT) PORT_TRACE='$(PORT_TRACE)' \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/port_clock_paths.tcl RUN_LOG_NAME_STEM=$(PORT_STAGE)_$(PORT_PARASITICS)_port_paths

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

top-image:
	TOP_IMAGE_ODB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_WORK)/fmu_top_routed.png \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_DIR)/image.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
