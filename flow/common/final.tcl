# ---------------------------------------------------------------------------
# final.tcl  Stage 6: fillers, final database, parasitics and GDS
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(FLOW_RESULTS)/5_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement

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
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
report_stage 6_final
report_clock_skew > $results/reports/6_final_skew.txt
report_power -corner slow > $results/reports/6_final_power.txt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The cells' layouts are merged by KLayout. The SRAM models have no layout,
# so their LEF views stand in for them.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
}
set layouts {}
foreach flavor $vt_flavors {
    lappend layouts $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
exec klayout -zz \
    -rd design=$design \
    -rd def_file=$results/6_final.def \
    -rd tech=$platform/KLayout/asap7.lyt \
    -rd lefs=[join $lefs ,] \
    -rd layouts=[join $layouts ,] \
    -rd empty=[join $macro_masters ,] \
    -rd out=$results/6_final.gds \
    -r $scripts/stream_out.py >@ stdout 2>@ stderr
