# Floorplan, macros and power grid

export PRE_FLOORPLAN_TCL    = $(SLICE_DIR)/size.tcl
export FOOTPRINT_TCL        = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/blockages.tcl
export PDN_TCL              = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL         = $(SLICE_DIR)/grid_finish.tcl

# Outline fixed at RTL freeze
# The core is 52% full at the start, with 2.16 um above and below the rows for the outer rails' vias.
# The floorplan check holds the starting utilization to SLICE_UTILIZATION within one point.
export DIE_AREA               = 0 0 224.532 178.740
export CORE_AREA              = 0 2.160 224.532 176.580
export SLICE_UTILIZATION      = 0.52
export SLICE_CHANNEL_BLOCKAGE = 0.5
export MACRO_PLACE_HALO       = 1.0 1.0
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export M6_RESERVED_PERIOD    = 3
export M6_STRAP_PERIODS      = 14
