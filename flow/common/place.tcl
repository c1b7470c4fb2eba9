# ---------------------------------------------------------------------------
# place.tcl  Stage 3: placement, scan chains and electrical repair
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_RESULTS)/2_floorplan.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source $scripts/scan_stitch.tcl
detailed_placement
write_def $results/3_1_place_gp.def

# ---------------------------------------------------------------------------
# Port buffers and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# ---------------------------------------------------------------------------
# Setup repair with ideal clocks
# ---------------------------------------------------------------------------
# Paths are repaired here already, so that placement judges the netlist
# that the clock tree stage starts from. Hold waits for the tree.
source $scripts/repair.tcl
repair_setup $setup_margin

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source $scripts/report.tcl
report_stage 3_place

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v
