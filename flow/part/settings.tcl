# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of the decoder partition swd_part
# ---------------------------------------------------------------------------

set design           swd_part
set platform         $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform/lib/NLDM
set site             asap7sc7p5t
set vt_flavors       {L R SL}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macro_masters    {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}

# Each rule gives an instance pattern, its master and an arrangement. The
# pins lie on the left edge in R0, so MY turns them to the east.
#   posterior regfiles  column flush west, centred, pins face east
#   edge-sign regfiles  column flush east, centred, pins face west
#   DEM slices          back to back on the north edge at the centre
#   commit ring         south edge, east of centre, clear of the east column
set macro_rules {
    {*u_post*  fakeregfile_128x64  west_column}
    {*u_sign*  fakeregfile_128x64  east_column}
    {*u_dem*   fakeram_256x64      north_pair}
    {*u_ring*  fakeram7_64x256     south_east}
}

# Distance in front of each pin edge that is kept free of macros and cells,
# as a channel for the wires into the macro.
set pin_edge_clearance   14.0
set macro_row_halo       1.08

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Synthesis gives 10,830 um2 of cells beside 5,208 um2 of macros
# (2 x 702.2 + 8 x 280.9 + 1,556.1). The scan swap adds 0.073 um2 to each of
# the 12,400 flops, so 16,940 um2 of cells and macros at 52% of the core
# need 32,580 um2. The aspect is chosen for the die: 181.656 x 179.280 um
# (3,364 sites, 664 rows, 32,567 um2) gives, with the PHY column, the
# channel and the spine, a die of about 1.2 : 1. Rows are 0.270 um and
# sites 0.054 um, and the die is the core.
set core_rows        664
set core_sites       3364

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# M3 pins of the least size were out of reach of the top's router. They are
# made 0.2 um long, and other nets keep a wide-metal space beside them, which
# the abstract view leaves open.
set pin_long_layers  {M3}
set pin_length       0.200
set pin_keepout      0.072

# All signal pins lie on the south edge, which faces the spine, in this order
# from west to east. Each group gets an edge, its span as shares of that edge
# and its layers. Where a macro covers the edge only the upper layer is used,
# since the macros block M1 to M4. The gaps between groups take the steps
# that move a pin off a strap or a macro corner.
set pin_groups {
    {south 0.015 0.290 {M3 M5} {syn_valid syn_data[*] syn_round[*]}}
    {south 0.330 0.440 {M3 M5} {scan_en scan_in[*] scan_out[*]}}
    {south 0.495 0.505 {M3 M5} {core_clk rst_n}}
    {south 0.520 0.660 {M3 M5} {cfg_valid cfg_addr[*] cfg_wdata[*] cfg_ready}}
    {south 0.680 0.800 {M3 M5} {sts_data[*]}}
    {south 0.820 0.985 {M3 M5} {cor_valid cor_data[*] cor_last cor_credit}}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top joins from M7.
set pdn_rail_width       0.018
set pdn_m5_width         0.120
set pdn_m5_pitch         2.160
set pdn_m5_offset        1.500
set pdn_m6_width         0.288
set pdn_m6_pitch         4.320
set pdn_m6_offset        1.504
set pdn_pin_layer        M6

# ---------------------------------------------------------------------------
# Taps and fillers
# ---------------------------------------------------------------------------
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# Fillers and decaps come in every threshold, since a gap takes the implant
# of the cells beside it.
set fill_masters {}
foreach flavor $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layers        M2-M6
set clock_layers         M4-M6
set route_adjustment     0.25

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains          8
set scan_enable          scan_en
set scan_in_pattern      scan_in\[%d\]
set scan_out_pattern     scan_out\[%d\]
set scan_exclude         {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density        0.62
set port_buffer          BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_max_skew         30
set cts_max_sink_slew    70

# The tree builder balances the SRAM clock pins with the registers. Hanging
# them on the nearest leaf net after the tree instead nearly doubled the hold
# buffers, since the leaf buffers stand 15 to 80 um from the macro pins.
set sram_clock_hang      0

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold inside the partition reads a few ps worse in flat timing at the top.
set setup_margin         10
set hold_margin          10
set max_slvt_share       0.28
