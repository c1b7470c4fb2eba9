# ---------------------------------------------------------------------------
# settings.tcl  Layout settings of the assembled block swd_top
# ---------------------------------------------------------------------------

set design           swd_top
set platform         $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform/lib/NLDM
set site             asap7sc7p5t
set vt_flavors       {L R SL}
set row_height       0.270
set site_width       0.054

# ---------------------------------------------------------------------------
# Views of the partition and the PHY
# ---------------------------------------------------------------------------
# FLOW_PART_VIEWS and FLOW_PHY_VIEWS point elsewhere while views are made.
set part_master      swd_part
set phy_master       link_phy
set part_views       build/swd_part/views
set phy_views        views/link_phy
if {[info exists ::env(FLOW_PART_VIEWS)]} {
    set part_views $::env(FLOW_PART_VIEWS)
}
if {[info exists ::env(FLOW_PHY_VIEWS)]} {
    set phy_views $::env(FLOW_PHY_VIEWS)
}
set macro_lefs       [list $part_views/swd_part.lef $phy_views/link_phy.lef]
set macro_libs [dict create \
    slow    [list $part_views/swd_part_ss.lib $phy_views/link_phy_ss.lib] \
    typical [list $part_views/swd_part_tt.lib $phy_views/link_phy_tt.lib] \
    fast    [list $part_views/swd_part_ff.lib $phy_views/link_phy_ff.lib]]

proc lef_size {file master} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set start [string first "MACRO $master" $text]
    if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
        error "no SIZE of $master in $file"
    }
    return [list $width $height]
}
lassign [lef_size [lindex $macro_lefs 0] $part_master] part_width part_height
lassign [lef_size [lindex $macro_lefs 1] $phy_master] phy_width phy_height

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Columns from west to east: the PHY column, the west partitions, the
# channel and the east partitions, which are flush with the east edge. The
# PHY column holds the 8 um gap to the west edge, the PHY (60 um), its 8 um
# halo and an 8 um strip in front of the partitions, 84 um in all. Rows from
# south to north: the south partitions, the spine and the north partitions.
# With 181.656 x 179.280 um partitions the die is 459.324 x 382.590 um
# (1.20 : 1, 175,733 um2).
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
set phy_offset       8.0
set phy_halo         8.0
set phy_strip        8.0
set phy_column       [snap_up [expr {$phy_offset + $phy_width + $phy_halo + $phy_strip}] $site_width]
set channel_width    [snap_down 12.0 $site_width]
set spine_height     [snap_up 24.0 $row_height]

set core_sites       [expr {round(($phy_column + 2 * $part_width + $channel_width) / $site_width)}]
set core_rows        [expr {round((2 * $part_height + $spine_height) / $row_height)}]
set die_width        [expr {$core_sites * $site_width}]
set die_height       [expr {$core_rows * $row_height}]
set spine_bottom     $part_height
set spine_top        [expr {$part_height + $spine_height}]
set spine_middle     [expr {($spine_bottom + $spine_top) / 2}]
set channel_left     [expr {$phy_column + $part_width}]
set channel_right    [expr {$channel_left + $channel_width}]

# Partitions by instance name: half of the die, side and orientation. The
# south copies are mirrored about the x axis so that every pin edge faces
# the spine.
set partition_slots {
    {*u_part_x0  north  west  R0}
    {*u_part_z0  north  east  R0}
    {*u_part_x1  south  west  MX}
    {*u_part_z1  south  east  MX}
}

# Rows end 1.08 um (4 rows) from a partition, and pieces under 14 um hold no
# tap, so the channel and the strips beside the PHY carry wires only.
set macro_row_halo   1.08
set row_min_width    14.0
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Edge, span as shares of that edge, layers and ports. APB lies above the
# PHY, the core clock and reset at the mouth of the north channel, the
# corrections on the spine and the scan ports below the PHY.
set pin_groups [list \
    [list north [expr {2.0 / $die_width}] [expr {($phy_column - 2.0) / $die_width}] {M5 M7} \
        {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}] \
    [list north [expr {($channel_left + 3.0) / $die_width}] [expr {($channel_right - 3.0) / $die_width}] {M5 M7} \
        {core_clk core_rst_n}] \
    [list east [expr {($spine_bottom + 1.5) / $die_height}] [expr {($spine_top - 1.5) / $die_height}] {M4 M6} \
        {east_valid east_tag[*] east_credit east_data[*]}] \
    [list south [expr {2.0 / $die_width}] [expr {($phy_column - 2.0) / $die_width}] {M5 M7} \
        {scan_en scan_in[*] scan_out[*]}] \
]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# The top's own rows take the kit's rails on M1 and M2 and straps on M5 and
# M6. M7 straps join them and the partitions' M6 pins to the M8 and M9
# mesh. The mesh follows the bumps: a bump of each rail every 40 um, VDD and
# VSS interleaved, each on 16 um of an M9 strap of its net. Over the PHY and
# its halo the bumps come every 20 um. M9 is at most 2 um wide (M9.W.5), so
# its straps are all at that width.
set pdn_pin_layer    M9
set pdn_rail_width   0.018
set pdn_m5_width     0.120
set pdn_m5_spacing   0.072
set pdn_m5_pitch     5.400
set pdn_m5_offset    0.300
set pdn_m6_width     0.288
set pdn_m6_spacing   0.096
set pdn_m6_pitch     5.400
set pdn_m6_offset    0.513
set pdn_m7_width     0.544
set pdn_m7_pitch     10.80
set pdn_m7_offset    2.000
set pdn_m8_width     2.000
set pdn_m8_pitch     10.00
set pdn_m8_offset    1.000
set pdn_m8_phy_pitch 6.000
set pdn_m9_width     2.000
set pdn_m9_pitch     20.00
set pdn_m9_offset    8.000

set bump_pitch       40.0
set bump_phy_pitch   20.0
set bump_size        16.0

# Power drawn for the IR estimate, in W. The PHY's figure is its own, and a
# partition's is the 90.7 mW of its own sign-off power analysis.
set phy_power        0.050
set part_power       0.0907
set supply_slow      0.63

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set keepout_layers    {M1 M2 M3 M4 M5 M6 M7}
set route_adjustment  0.25

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains 0 to 31 are the partitions' own and pass through the top on wires.
# The top's flops form three chains on core_clk and one on apb_pclk.
set scan_chains      36
set scan_enable      scan_en
set scan_in_pattern  scan_in\[%d\]
set scan_out_pattern scan_out\[%d\]
set scan_chain_sets {
    {core_clk  32  3}
    {apb_pclk  35  1}
}

# First stages of the two-flop synchronizers, which no chain may end on
set scan_first_stages {*first_stage*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.55

# Every output port gets a buffer of its own next to its pin, the scan
# outputs of the top's chains too. The timing model leaves out the wire
# between the last cell and the pin, so that wire is kept short and its
# driver strong. The smallest buffer, which buffer_ports takes by default,
# put the model up to 8.6 ps off at an east output (release run 1).
set port_buffer      BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_max_skew      15
set cts_max_sink_slew 60

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold margins sit just under zero, because at zero and above the repair
# also pads ends that already meet hold, which took 2,400 buffers at the top.
set setup_margin      10
set hold_margin       -0.5
set route_hold_margin -0.5

# The routed design is repaired once more on its extracted parasitics, with
# a margin for the few ps that sign-off and the flow differ by.
set eco_hold_margin   4
set max_slvt_share    0.28

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Every Vt needs fill of its own implant. Decap comes first, so the free
# rows around the PHY's supply pins fill with it.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
