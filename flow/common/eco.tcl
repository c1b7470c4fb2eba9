# ---------------------------------------------------------------------------
# eco.tcl  Change on the routed database, rerouted in place
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/6_final.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics of the routed design
# ---------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
report_stage 7_eco_before

# ---------------------------------------------------------------------------
# Edits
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

# FLOW_ECO_EDITS names a script of edits; without it the round repairs
# setup and hold on the extracted parasitics.
global_route -start_incremental
if {[info exists ::env(FLOW_ECO_EDITS)] && $::env(FLOW_ECO_EDITS) ne ""} {
    source $::env(FLOW_ECO_EDITS)
} else {
    source [file dirname [info script]]/repair.tcl
    repair_setup_and_hold 0 0
}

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
detailed_route -output_drc $results/reports/7_eco_drc.rpt -verbose 1
filler_placement $fill_masters
global_connect
check_placement

write_db  $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v

extract_parasitics
write_spef $results/6_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_eco.spef
}
report_stage 7_eco
