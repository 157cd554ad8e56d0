# Top level settings

export DESIGN_NAME     = fmu_top
export DESIGN_NICKNAME = fmu_top
export PLATFORM        = asap7

export TOP_DIR = $(PROJECT_DIR)/flow/fmu_top

# Synthesis
# The partition comes from the Liberty view of the placed partition, so its
# source is left out.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  fmu_top.sv key_intake.sv selector_table.sv context_buffer.sv spine_stage.sv \
  result_combine.sv counter_table.sv reg_frontend.sv reg_core.sv rule_write_buffer.sv \
  sync_2ff.sv clock_gate.sv ram_64x256.sv ram_128x64.sv)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Macros and the partition views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TOP_VIEWS)/rule_slice.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(RAM_LIBS) $(TOP_VIEWS)/rule_slice_WC.lib

# Corners
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TOP_VIEWS)/rule_slice_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TOP_VIEWS)/rule_slice_BC.lib

# Floorplan
export PRE_FLOORPLAN_TCL    = $(TOP_DIR)/size.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/blockages.tcl
export POST_TAPCELL_TCL     = $(TOP_DIR)/channel_rows.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL         = $(TOP_DIR)/channel_grid.tcl
export TOP_UNIT_WIDTH       = 456.084
export TOP_UNIT_HEIGHT      = 420.660
export TOP_SPINE_HEIGHT     = 56.16
export TOP_CHANNEL_WIDTH    = 5.76
export TOP_SELECTOR_X       = 30.0
export TOP_COUNTER_EAST_GAP = 30.0
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 3.0
export MACRO_ROWS_HALO_Y    = 1.0

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Hold the placer's step coefficient to 1.02 and stop it at an overflow of 0.19
# At the default 1.05 the top-level region diverged after the timing-driven pass near an
# overflow of 0.29 (run 21, an invalid step length), and run 20's placement was the snapshot
# that the placer went back to at 0.186. At 1.02 it reaches the 0.1 target, but the wider
# spread drew the register core east and lengthened the register tree (run 21).
export MAX_PLACE_STEP_COEF    = 1.02
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.19
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/guides.tcl
export PRE_IO_PLACEMENT_TCL   = $(TOP_DIR)/pins.tcl
export TOP_GUIDE_SPAN         = 120.0
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_DIR)/release_guides.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_DIR)/repair_place.tcl
export TNS_END_PERCENT        = 100

# Repair slew to 80% of the Liberty limit
# With no margin, 129 pins read up to 0.418 ns against 0.32 at SS after routing.
export SLEW_MARGIN            = 20

# Repair margins after the tree, in ps
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# Clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_DIR)/cts_start.tcl
export POST_CTS_TCL           = $(TOP_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60
export TOP_DELAY_CELL         = BUFx2_ASAP7_75t_L
export TOP_MAX_DELAY_CELLS    = 40
export TOP_LEAF_TOLERANCE     = 10
export TOP_PORT_SKEW_TARGET   = 25
export TOP_LEAF_ROUNDS        = 30
export TOP_SPREAD_TARGET      = 70
export TOP_LIFT_LIMIT         = 24
export TOP_PUSH_LIMIT         = 12
export TOP_RAISE_LIMIT        = 3
export TOP_REBALANCE_ROUNDS   = 10
export TOP_LEAF_REACH         = 30
export TOP_CLOCK_REACH        = 90
export TOP_GATE_REACH         = 10
export TOP_REGISTER_REACH     = 50
export TOP_SRAM_HOLD_MARGIN   = 20

# Clock wire RC for balance and repair after the tree, per um
# Fitted to the global-route parasitics of the register tree on the partition's
# run-09 views, where the tree's own M5 estimate read 52 ps early at the registers.
export TOP_CLOCK_WIRE_RES     = 0.025
export TOP_CLOCK_WIRE_CAP     = 0.21

# Routing
# Global route stops on any overflow, so detailed routing starts only from clean guides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/grt_finish.tcl
# The floor stops a clear miss only. On the partition's characterized views the unit's
# global route read -36.7 ps on a single input path (key_valid), and detailed routing
# has given 20 to 45 ps back on earlier builds.
export TOP_GRT_SETUP_FLOOR     = -40
export TOP_GRT_HOLD_FLOOR      = -10
export TOP_GRT_HOLD_MARGIN     = 25
export TOP_MAX_WIRE_LENGTH     = 100
export TOP_MAX_FANOUT          = 100
export TOP_GRT_OFFSET_TOLERANCE = 10
export TOP_GRT_PORT_TOLERANCE = 30
export TOP_GRT_TRIM_LIMIT     = 8
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_FILLCELL_TCL = $(PROJECT_DIR)/flow/lib/fill_check.tcl

# ECO round on the routed top: spread of the partition clock pins in ps, the partitions' register
# offset after the unit's in ps, the latest partition's offset at FF in ps (the plan's 25, less
# the 5.5 ps by which the flat measurement read it higher in run 21), setup margin in ps,
# hold margin of input paths with scan_en free in ps, setup margin of input paths in ps (against the
# flat mean, see eco.tcl), the largest distance of a port register from the mean in ps (the plan's
# 30, less 1 for the sign-off reading), and the most paths to swap
export TOP_ECO_TRUNK_TOLERANCE = 4
export TOP_ECO_TRUNK_OFFSET    = 10
export TOP_ECO_FF_OFFSET       = 18
export TOP_ECO_PORT_TOLERANCE  = 29
export TOP_ECO_SETUP_MARGIN    = 12
export TOP_ECO_HOLD_MARGIN     = 5
export TOP_ECO_INPUT_MARGIN    = 30
export TOP_ECO_PATHS           = 20

# Finishing
export ADDITIONAL_GDS       = $(TOP_SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_start.tcl
