# ---------------------------------------------------------------------------
# check_place.tcl  Constraint, macro and supply checks on the placement
# ---------------------------------------------------------------------------
set ::clock_tree_built 0
set stage_input $::env(FLOW_RESULTS)/3_place.odb
source [file dirname [info script]]/load.tcl
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The constraints are read again into a log of their own, since a pattern
# that matches nothing is only a warning.
set sdc_log $results/reports/check_sdc.log
log_begin $sdc_log
read_sdc $sdc_file
log_end
set channel [open $sdc_log r]
foreach line [split [read $channel] \n] {
    if {[regexp {STA-036[0-9]|STA-047[0-9]|not found|does nothing} $line]} {
        lappend failures "constraint: $line"
    }
}
close $channel

with_output_to_variable setup_text {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
foreach line [split $setup_text \n] {
    if {[string trim $line] ne "" && ![regexp {STA-11[0-9][0-9]} $line]} {
        lappend failures "timing setup: $line"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set flush [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] || [$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    if {!$flush} {
        lappend failures "macro $name is not flush with the core edge"
    }

    # Pin edge clearance: west in R0 and MX, east in MY and R180
    set clearance [expr {round($pin_edge_clearance * $dbu)}]
    if {[$inst getOrient] in {MY R180}} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $clearance}]
    } else {
        set x1 [expr {[$box xMin] - $clearance}]
        set x2 [$box xMin]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        set apart [expr {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax] || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]}]
        if {!$apart} {
            lappend failures "macro $name overlaps [$other getName]"
        }
        if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend failures "macro [$other getName] stands within $pin_edge_clearance um of the pins of $name"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_supplies < 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_supplies
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
        lappend failures "supply net $net_name has no grid or no pin"
    }
}

# Every grid shape and every supply pin must reach the straps.
set grid_log $results/reports/check_grid.log
log_begin $grid_log
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
log_end
set channel [open $grid_log r]
foreach line [split [read $channel] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "grid: $line"
    }
}
close $channel

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set report [open $results/reports/check_place.txt w]
puts $report "macros [llength $macros], open supply pins $open_supplies, failures [llength $failures]"
foreach failure $failures {
    puts $report $failure
    puts "FAIL: $failure"
}
close $report
if {[llength $failures]} {
    puts "check_place: [llength $failures] failures"
    exit 1
}
puts "check_place: passed, [llength $macros] macros"
