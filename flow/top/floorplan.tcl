# ---------------------------------------------------------------------------
# floorplan.tcl  Stage 2: outline, blocks, keep-out, grid and pins
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_NETLIST)
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]
set common  $scripts/../common

# ---------------------------------------------------------------------------
# Outline and tracks
# ---------------------------------------------------------------------------
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space 0
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Scan flops, blocks, keep-out, taps, grid and pins
# ---------------------------------------------------------------------------
source $common/scan_swap.tcl
source $scripts/macros.tcl
source $scripts/keepout.tcl
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_row_halo \
    -halo_width_y   $macro_row_halo \
    -row_min_width  $row_min_width
source $scripts/pdn.tcl
source $common/io_pins.tcl
global_connect

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
report_design_area
report_design_area > $results/reports/2_floorplan_area.txt
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
