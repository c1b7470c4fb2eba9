# ---------------------------------------------------------------------------
# route.tcl  Stage 5: global route, repair and detailed route
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/4_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
    -congestion_iterations  100 \
    -congestion_report_file $results/reports/5_congestion.rpt \
    -guide_file             $results/5_route.guide

estimate_parasitics -global_routing
report_stage 5_1_global_route

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
source [file dirname [info script]]/repair.tcl
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_stage 5_2_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
detailed_route \
    -output_drc     $results/reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose        1

repair_routed_timing -setup_margin 0 -hold_margin 0 \
    -route_args [list -output_drc $results/reports/5_route_drc.rpt]

# ---------------------------------------------------------------------------
# Database, then parasitics and reports
# ---------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
write_db  $results/5_route.odb
write_def $results/5_route.def

extract_parasitics
write_spef $results/5_route.spef
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
report_stage 5_route
