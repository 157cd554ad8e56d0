# Global and detailed routing

# Global route stops on any overflow, so detailed routing starts only from clean guides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair margins at global route, in ps (grt_start.tcl)
export PRE_GLOBAL_ROUTE_TCL     = $(SLICE_DIR)/grt_start.tcl
export SLICE_ROUTE_SETUP_MARGIN = 25
export SLICE_ROUTE_HOLD_MARGIN  = 20
