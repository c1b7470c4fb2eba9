# ---------------------------------------------------------------------------
# eco.tcl  Stage 7: hold repair on the routed top
# ---------------------------------------------------------------------------
# The router's wires move the fast corner's hold a few ps from the global
# route estimate, so the last misses are mended on the extracted parasitics.

set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/6_final.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]
source $scripts/../common/report.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics of the routed design
# ---------------------------------------------------------------------------
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_RESULTS)/6_final.spef
}
report_stage 7_eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells that stand are locked, so that only new and resized cells move.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route, fill and database
# ---------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $results/reports/7_eco_drc.rpt \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/7_eco.spef
}
report_stage 7_eco
