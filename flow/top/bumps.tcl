# ---------------------------------------------------------------------------
# bumps.tcl  Bump sites, supply sources and IR estimate
# ---------------------------------------------------------------------------
# Each bump lands on bump_size of an M9 strap of its own net. Away from the
# PHY the bumps of a rail stand bump_pitch apart in both directions, VSS
# half an M9 pitch from VDD in x and half a bump pitch in y. Over the PHY
# and its halo every strap takes a bump each bump_phy_pitch. The sources go
# out as lists for the sign-off configuration and as files for the
# estimate below.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $part_master { lappend partitions $inst } \
        $phy_master  { set phy $inst }
}
set phy_box [$phy getBBox]
set keep_left   [expr {max(0.0, [$phy_box xMin] / double($dbu) - $phy_halo)}]
set keep_right  [expr {[$phy_box xMax] / double($dbu) + $phy_halo}]
set keep_bottom [expr {[$phy_box yMin] / double($dbu) - $phy_halo}]
set keep_top    [expr {[$phy_box yMax] / double($dbu) + $phy_halo}]

proc over_phy {x y} {
    upvar keep_left left keep_right right keep_bottom bottom keep_top top
    expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------
# M9 pairs repeat every pdn_m9_pitch, VSS first and VDD half a pitch on.
set straps [expr {int(floor(($die_width - $pdn_m9_offset) / $pdn_m9_pitch)) + 1}]
set sites {}
for {set index 0} {$index < $straps} {incr index} {
    set vss_x [expr {$pdn_m9_offset + $index * $pdn_m9_pitch}]
    set vdd_x [expr {$vss_x + $pdn_m9_pitch / 2}]
    foreach net {VDD VSS} x [list $vdd_x $vss_x] {
        if {$x > $die_width} {
            continue
        }
        # Every second strap of a rail carries bumps, the rails alternating.
        set normal [expr {($index % 2 == 0) == ($net eq "VDD")}]
        set shift  [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
        for {set y [expr {$bump_pitch / 2 + $shift}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$normal && ![over_phy $x $y]} {
                lappend sites [list $net $x $y]
            }
        }
        set shift [expr {$net eq "VDD" ? 0.0 : $bump_phy_pitch / 2}]
        for {set y [expr {$bump_phy_pitch / 2 + $shift}]} {$y < $die_height} {set y [expr {$y + $bump_phy_pitch}]} {
            if {[over_phy $x $y]} {
                lappend sites [list $net $x $y]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Points every 2 um along the strap under each bump
set sources {VDD {} VSS {}}
set counts  {VDD 0 VSS 0}
foreach site $sites {
    lassign $site net x y
    dict incr counts $net
    for {set step 0} {$step <= $bump_size / 2.0} {incr step} {
        set point_y [expr {$y - $bump_size / 2 + 2.0 * $step}]
        if {$point_y >= 0 && $point_y <= $die_height} {
            dict lappend sources $net [list $x $point_y]
        }
    }
}

set channel [open $results/power_sources.toml w]
puts $channel "# swd_top_power.toml  Bump feed points of the top's supplies"
puts $channel "# Written by flow/top/bumps.tcl from the bump map; committed as a copy."
puts $channel "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $channel "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $channel

foreach net {VDD VSS} volts [list $supply_slow 0.0] {
    set channel [open $results/bumps_$net.vsrc w]
    foreach point [dict get $sources $net] {
        puts $channel [format "%.3f, %.3f, 0.1, %.2f" {*}$point $volts]
    }
    close $channel
}
puts "bumps: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS"

# ---------------------------------------------------------------------------
# IR estimate
# ---------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, so they take the extraction rules'
# values here. Blocks draw their planned power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power $part_power
}
set_pdnsim_inst_power -inst [$phy getName] -power $phy_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $results/bumps_$net.vsrc \
        -voltage_file $results/reports/ir_$net.csv
}
