# ---------------------------------------------------------------------------
# floorplan.tcl  Stage 2: outline, macros, grid, pins and scan flops
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_NETLIST)
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]

# ---------------------------------------------------------------------------
# Outline and tracks
# ---------------------------------------------------------------------------
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space 0
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Scan flops, macros, taps, grid and pins
# ---------------------------------------------------------------------------
source $scripts/scan_swap.tcl
source $scripts/macros.tcl
source $scripts/tapcells.tcl
source $scripts/pdn.tcl
source $scripts/io_pins.tcl
global_connect

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
report_design_area
report_design_area > $results/reports/2_floorplan_area.txt
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
