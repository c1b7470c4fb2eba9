# ---------------------------------------------------------------------------
# macros.tcl  Macro placement by master and instance name
# ---------------------------------------------------------------------------
# Every macro has its pins on its left edge in R0, so macros are mirrored
# (MY) to face east and never rotated. Each placed macro gets a placement
# blockage of pin_edge_clearance in front of its pin edge; the rows there are
# cut by the taps step as well, which leaves the channel to the wires into
# the macro.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2}]

set placed_macros {}
foreach rule $macro_rules {
    lassign $rule pattern master_name arrangement
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "macro master $master_name not found"
    }
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    set names {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {![llength $names]} {
        error "no instance of $master_name matches $pattern"
    }

    # Lower left corner and orientation of each instance
    set spots {}
    switch -- $arrangement {
        west_column {
            set y [expr {($core_bottom + $core_top - [llength $names] * $height) / 2}]
            foreach name $names {
                lappend spots [list $core_left $y MY]
                set y [expr {$y + $height}]
            }
        }
        east_column {
            set y [expr {($core_bottom + $core_top - [llength $names] * $height) / 2}]
            foreach name $names {
                lappend spots [list [expr {$core_right - $width}] $y R0]
                set y [expr {$y + $height}]
            }
            set east_column_left [expr {$core_right - $width}]
        }
        north_pair {
            if {[llength $names] != 2} {
                error "north_pair needs two instances of $master_name, found [llength $names]"
            }
            lappend spots [list [expr {$core_middle - $width}] [expr {$core_top - $height}] R0]
            lappend spots [list $core_middle [expr {$core_top - $height}] MY]
        }
        south_east {
            set right [expr {$east_column_left - $pin_edge_clearance}]
            foreach name $names {
                lappend spots [list [expr {$right - $width}] $core_bottom R0]
                set right [expr {$right - $width - $pin_edge_clearance}]
            }
        }
        default {
            error "unknown macro arrangement $arrangement"
        }
    }

    foreach name $names spot $spots {
        lassign $spot x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        lappend placed_macros $inst
    }
}

# ---------------------------------------------------------------------------
# Pin edge clearance
# ---------------------------------------------------------------------------
foreach inst $placed_macros {
    set box    [$inst getBBox]
    set left   [expr {double([$box xMin]) / $dbu}]
    set right  [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top    [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set region [list $right $bottom [expr {min($right + $pin_edge_clearance, $core_right)}] $top]
    } else {
        set region [list [expr {max($left - $pin_edge_clearance, $core_left)}] $bottom $left $top]
    }
    create_blockage -region $region
}

# No macro may stand in the clearance of another.
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + round($pin_edge_clearance * $dbu)}]
    } else {
        set x1 [expr {[$box xMin] - round($pin_edge_clearance * $dbu)}]
        set x2 [$box xMin]
    }
    foreach other $placed_macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            error "[$other getName] stands in front of the pins of [$inst getName]"
        }
    }
}
puts "macros: [llength $placed_macros] placed"
