# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of the top and its joins to the blocks
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and straps of the top's rows
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains {CORE} -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset

# ---------------------------------------------------------------------------
# Mesh
# ---------------------------------------------------------------------------
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset

# M8 pairs come closer over the PHY band: below it, across it, above it.
set phy_box     [$phy getBBox]
set band_bottom [expr {[$phy_box yMin] / double([$block getDbUnitsPerMicron]) - $phy_halo}]
set band_top    [expr {[$phy_box yMax] / double([$block getDbUnitsPerMicron]) + $phy_halo}]
set south_sets  [expr {int(floor(($band_bottom - $pdn_m8_offset) / $pdn_m8_pitch))}]
set band_offset [expr {$pdn_m8_offset + $south_sets * $pdn_m8_pitch}]
set band_sets   [expr {int(ceil(($band_top - $band_offset) / $pdn_m8_phy_pitch))}]
set band_end    [expr {$band_offset + $band_sets * $pdn_m8_phy_pitch}]
set north_offset [expr {$pdn_m8_offset + ceil(($band_end - $pdn_m8_offset) / $pdn_m8_pitch) * $pdn_m8_pitch}]
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch \
    -offset $pdn_m8_offset -number_of_straps $south_sets
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_phy_pitch \
    -offset $band_offset -number_of_straps $band_sets
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset $north_offset

add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $pdn_m9_pitch -offset $pdn_m9_offset

# ---------------------------------------------------------------------------
# Vias
# ---------------------------------------------------------------------------
# The cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and PHY
# ---------------------------------------------------------------------------
# Partition supply pins are M6 straps, joined by the M7 straps above them.
# The PHY's supply pins are M7 straps, joined by the M8 straps above them.
define_pdn_grid -name partition -macro -cells $part_master -voltage_domains {CORE}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name phy -macro -cells $phy_master -voltage_domains {CORE}
add_pdn_connect -grid phy -layers {M7 M8}

pdngen
