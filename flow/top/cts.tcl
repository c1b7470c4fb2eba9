# ---------------------------------------------------------------------------
# cts.tcl  Stage 4: clock trees and timing repair
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_RESULTS)/3_place.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The partitions' views carry their own insertion delay, which the tree
# balances the top's registers against. The PHY's clock pin is a plain sink
# because its insertion is already inside its output arcs.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf      $cts_root_buffer \
    -buf_list      $cts_buffers \
    -max_skew      $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source $scripts/scan_stitch.tcl

# The chain ends' port buffers are made legal and then stay, as the other
# port buffers do since placement.
detailed_placement
foreach inst $scan_port_buffers {
    $inst setPlacementStatus LOCKED
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source $scripts/../common/report.tcl
report_clock_skew > $results/reports/4_cts_skew.txt
report_stage 4_cts

write_db  $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
