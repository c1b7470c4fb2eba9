# ---------------------------------------------------------------------------
# route.tcl  Stage 5: global route, repair, fill and detailed route
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_RESULTS)/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $results/reports/5_congestion.rpt

# ---------------------------------------------------------------------------
# Decap and fill
# ---------------------------------------------------------------------------
# Decap placed after detailed routing could break spacing to the wires, so
# the rows are filled first. The gaps around the PHY column fill with decap
# as everywhere else.
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $results/reports/5_route_drc.rpt \
    -verbose 1

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
source $scripts/../common/report.tcl
report_stage 5_route

write_db  $results/5_route.odb
write_def $results/5_route.def
