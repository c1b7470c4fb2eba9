# ---------------------------------------------------------------------------
# macros.tcl  Partitions and PHY placed by master and name
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set placed 0
foreach slot $partition_slots {
    lassign $slot pattern half side orientation
    set found [instances_of $block $part_master $pattern]
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances of $part_master"
    }
    set x [expr {$side eq "west" ? $phy_column : $channel_right}]
    set y [expr {$half eq "north" ? $spine_top : 0.0}]
    place_block [lindex $found 0] $x $y $orientation
    incr placed
}
if {$placed != [llength [instances_of $block $part_master *]]} {
    error "instances of $part_master outside the slots"
}

# ---------------------------------------------------------------------------
# PHY
# ---------------------------------------------------------------------------
# Pins face east in R0. The PHY is centred on the spine.
set found [instances_of $block $phy_master *]
if {[llength $found] != 1} {
    error "[llength $found] instances of $phy_master"
}
set phy [lindex $found 0]
set phy_bottom [expr {round(($spine_middle - $phy_height / 2) * 1000) / 1000.0}]
place_block $phy $phy_offset $phy_bottom R0

foreach inst [concat [instances_of $block $part_master *] $phy] {
    set box [$inst getBBox]
    puts [format "macro %-12s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
