# ---------------------------------------------------------------------------
# keepout.tcl  PHY halo free of rows, cells and wires
# ---------------------------------------------------------------------------
# The halo holds no rows and a hard placement blockage. Routing blockages on
# M1 to M7 cover the PHY and its halo. On the pin layers each pin keeps a
# corridor from the pin to the halo's east edge, three tracks clear on
# either side because the blockages count as wide metal, so only wires to
# the pins enter.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  [expr {round($phy_halo * $dbu)}]
set body  [$phy getBBox]
set keep_left   [expr {max([$body xMin] - $halo, [$die xMin])}]
set keep_bottom [expr {max([$body yMin] - $halo, [$die yMin])}]
set keep_right  [expr {min([$body xMax] + $halo, [$die xMax])}]
set keep_top    [expr {min([$body yMax] + $halo, [$die yMax])}]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Rows stop two rows short of the blockages, or the rails at the edge get
# no vias to the straps.
set margin     [expr {round(2 * $row_height * $dbu)}]
set row_left   [expr {$keep_left - $margin}]
set row_bottom [expr {$keep_bottom - $margin}]
set row_right  [expr {$keep_right + $margin}]
set row_top    [expr {$keep_top + $margin}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
        continue
    }
    if {[$box xMax] <= $row_left || [$box xMin] >= $row_right} {
        continue
    }
    set name      [$row getName]
    set row_site  [$row getSite]
    set orient    [$row getOrient]
    set spacing   [$row getSpacing]
    set start     [$box xMin]
    set end       [$box xMax]
    set y         [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($row_left - $start) / $spacing}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $start $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$start + int(ceil(double($row_right - $start) / $spacing)) * $spacing}]
    set east_sites [expr {($end - $east_start) / $spacing}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
}

set to_um [expr {1.0 / $dbu}]
create_blockage -region [list [expr {$keep_left * $to_um}] [expr {$keep_bottom * $to_um}] \
    [expr {$keep_right * $to_um}] [expr {$keep_top * $to_um}]]

# ---------------------------------------------------------------------------
# Routing blockages
# ---------------------------------------------------------------------------
set corridors {}
foreach pin [$phy getITerms] {
    if {[$pin isSpecial] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [[$pin getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            set pitch [[$shape getTechLayer] getPitch]
        }
    }
    set box [$pin getBBox]
    dict lappend corridors $layer [list [$box xMin] [expr {[$box yMin] - 3 * $pitch}] [expr {[$box yMax] + 3 * $pitch}]]
}

set blockages 0
foreach layer_name $keepout_layers {
    set layer [$tech findLayer $layer_name]
    if {![dict exists $corridors $layer_name]} {
        odb::dbObstruction_create $block $layer $keep_left $keep_bottom $keep_right $keep_top
        incr blockages
        continue
    }
    set bottom $keep_bottom
    foreach corridor [lsort -integer -index 1 [dict get $corridors $layer_name]] {
        lassign $corridor pin_left low high
        if {$low > $bottom} {
            odb::dbObstruction_create $block $layer $keep_left $bottom $keep_right $low
            incr blockages
        }
        odb::dbObstruction_create $block $layer $keep_left $low $pin_left $high
        incr blockages
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $keep_top} {
        odb::dbObstruction_create $block $layer $keep_left $bottom $keep_right $keep_top
        incr blockages
    }
}
puts "keepout: $cut rows cut, $blockages routing blockages"
