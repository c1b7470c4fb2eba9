# ---------------------------------------------------------------------------
# tapcells.tcl  Well taps and row ends
# ---------------------------------------------------------------------------

# Rows stop pin_edge_clearance short of the macros at their sides, which
# clears the channel in front of every pin edge, and macro_row_halo short
# above and below them.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $pin_edge_clearance \
    -halo_width_y   $macro_row_halo
