# ---------------------------------------------------------------------------
# final.tcl  Stage 6: final database, parasitics and reports
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/5_route.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Database and netlist
# ---------------------------------------------------------------------------
write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
source $scripts/../common/report.tcl
report_stage 6_final
report_clock_skew > $results/reports/6_final_skew.txt

# ---------------------------------------------------------------------------
# Bumps and IR estimate
# ---------------------------------------------------------------------------
source $scripts/bumps.tcl
