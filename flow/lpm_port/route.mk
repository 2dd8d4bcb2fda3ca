# global route with repair on its parasitics in both modes, antennas mended before and after detailed route
export PRE_GLOBAL_ROUTE_TCL = $(LPM_ROOT)/flow/lpm_port/global_route_before.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# final report: the stock one reads the parasitics once for both corners, so each corner's are read again
export POST_FINAL_REPORT_TCL = $(LPM_ROOT)/flow/lpm_port/final_timing.tcl
