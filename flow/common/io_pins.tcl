# ---------------------------------------------------------------------------
# io_pins.tcl  Signal pins by group, edge and span
# ---------------------------------------------------------------------------
# Runs after the power grid. A pin is kept off the grid's straps on its
# layer, and takes the group's upper layer where a macro covers the edge.
# Pins on pin_long_layers are pin_length long, with pin_keepout beside them.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Spans along each edge that macros cover, and that straps take per layer
set covered {south {} north {} west {} east {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left   [expr {double([$box xMin]) / $dbu}]
    set right  [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top    [expr {double([$box yMax]) / $dbu}]
    if {$bottom - $die_bottom < 2.0} { dict lappend covered south [list $left $right] }
    if {$die_top - $top < 2.0}       { dict lappend covered north [list $left $right] }
    if {$left - $die_left < 2.0}     { dict lappend covered west [list $bottom $top] }
    if {$die_right - $right < 2.0}   { dict lappend covered east [list $bottom $top] }
}

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {[$wire getDX] < [$wire getDY]} {
                dict lappend straps $layer,upright [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
            } else {
                dict lappend straps $layer,flat [list [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
}

proc inside_any {value spans margin} {
    foreach span $spans {
        if {$value > [lindex $span 0] - $margin && $value < [lindex $span 1] + $margin} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
set pin_count 0
foreach group $pin_groups {
    lassign $group edge start end layers patterns
    set ports {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] {get_full_name $port}]
        if {![llength $names]} {
            error "pin group pattern $pattern matches no port"
        }
        lappend ports {*}[lsort -dictionary $names]
    }

    if {$edge in {south north}} {
        set low $die_left
        set length [expr {$die_right - $die_left}]
    } else {
        set low $die_bottom
        set length [expr {$die_top - $die_bottom}]
    }
    set first [expr {$low + $start * $length}]
    set step  [expr {($end - $start) * $length / [llength $ports]}]

    set index 0
    foreach port $ports {
        set along [expr {$first + ($index + 0.5) * $step}]
        if {[inside_any $along [dict get $covered $edge] 0.5]} {
            set layer [lindex $layers end]
        } else {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
        }

        # Step along the edge by tracks until the pin clears the straps and
        # the corners of macros, where the macro pins take the tracks.
        set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
        set key [expr {$edge in {south north} ? "$layer,upright" : "$layer,flat"}]
        set spans [expr {[dict exists $straps $key] ? [dict get $straps $key] : {}}]
        set macro_corners {}
        foreach span [dict get $covered $edge] {
            lappend macro_corners [list [lindex $span 0] [lindex $span 0]] [list [lindex $span 1] [lindex $span 1]]
        }
        while {[inside_any $along $spans 0.12] || [inside_any $along $macro_corners 1.5]} {
            set along [expr {$along + $pitch}]
        }

        switch -- $edge {
            south { set location [list $along $die_bottom] }
            north { set location [list $along $die_top] }
            west  { set location [list $die_left $along] }
            east  { set location [list $die_right $along] }
        }
        set long_pin [expr {[info exists pin_long_layers] && $layer in $pin_long_layers}]
        if {$long_pin} {
            set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
            set size [expr {$edge in {south north} ? [list $width $pin_length] : [list $pin_length $width]}]
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        }

        # Other nets keep pin_keepout clear beside the pin, where a wire from
        # outside meets it. The blockage stands a least space off the pin,
        # since the router takes a blockage that touches a pin for a short.
        if {$long_pin} {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set routing_layer [$tech findLayer $layer]
            set keep [expr {round($pin_keepout * $dbu)}]
            set gap  [$routing_layer getSpacing]
            if {$edge in {south north}} {
                set y1 [expr {$edge eq "south" ? [$box yMin] : [$box yMin] - $keep}]
                set y2 [expr {$edge eq "south" ? [$box yMax] + $keep : [$box yMax]}]
                odb::dbObstruction_create $block $routing_layer [expr {[$box xMin] - $keep}] $y1 [expr {[$box xMin] - $gap}] $y2
                odb::dbObstruction_create $block $routing_layer [expr {[$box xMax] + $gap}] $y1 [expr {[$box xMax] + $keep}] $y2
            } else {
                set x1 [expr {$edge eq "west" ? [$box xMin] : [$box xMin] - $keep}]
                set x2 [expr {$edge eq "west" ? [$box xMax] + $keep : [$box xMax]}]
                odb::dbObstruction_create $block $routing_layer $x1 [expr {[$box yMin] - $keep}] $x2 [expr {[$box yMin] - $gap}]
                odb::dbObstruction_create $block $routing_layer $x1 [expr {[$box yMax] + $gap}] $x2 [expr {[$box yMax] + $keep}]
            }
        }
        incr index
        incr pin_count
    }
}
puts "io pins: $pin_count placed"
