# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by placed location
# ---------------------------------------------------------------------------
# The scan flops are cut into vertical stripes of equal count, one chain a
# stripe from west to east. A chain climbs the west half of its stripe and
# comes down the east half, so it starts and ends near the south edge.
# Under scan_order_by_leaf, once the tree is built, the flops of one leaf
# net follow each other, so that hold bites only where a chain changes leaf.
# Falling-edge flops, if any, go to the end of their chain. The script can
# run again on stitched chains; repeaters left without a load go.

set block [ord::get_db_block]
set by_leaf [expr {[info exists scan_order_by_leaf] && $scan_order_by_leaf}]

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {!$excluded} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet]]
    }
}
if {[llength $flops] < $scan_chains} {
    error "only [llength $flops] scan flops for $scan_chains chains"
}

# QN net of a flop, made if the flop has no reader yet
proc scan_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Flops of one half stripe in chain order: by height, or by leaf net with
# the leaves taken by their mean height.
proc scan_half_order {entries direction by_leaf} {
    set sorted [lsort -integer -$direction -index 2 $entries]
    if {!$by_leaf} {
        return $sorted
    }
    set groups {}
    foreach entry $sorted {
        dict lappend groups [lindex $entry 3] $entry
    }
    set ranked {}
    dict for {net members} $groups {
        set sum 0
        foreach entry $members {
            incr sum [lindex $entry 2]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -$direction -index 0 $ranked] {
        lappend order {*}[lindex $group 1]
    }
    return $order
}

set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $scan_chains}]
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last  [expr {round(($chain + 1) * $per_chain) - 1}]
    set stripe [lrange $flops $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set up     [scan_half_order [lrange $stripe 0 [expr {$half - 1}]] increasing $by_leaf]
    set down   [scan_half_order [lrange $stripe $half end] decreasing $by_leaf]

    set rising {}
    set falling {}
    foreach entry [concat $up $down] {
        set inst [lindex $entry 0]
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $rising $falling]

    # Scan input port to the first flop
    set in_port [$block findBTerm [format $scan_in_pattern $chain]]
    if {$in_port eq "NULL"} {
        error "no port [format $scan_in_pattern $chain]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format $scan_in_pattern $chain]]
        $in_port connect $net
    }

    # Flop to flop
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $net
        set net [scan_output_net $block $inst]
    }

    # Last flop to the scan output port: a buffer or hold buffer in front of
    # the port takes the chain's end as its input, and a tie gives way to it.
    set out_port [$block findBTerm [format $scan_out_pattern $chain]]
    if {$out_port eq "NULL"} {
        error "no port [format $scan_out_pattern $chain]"
    }
    set port_net [$out_port getNet]
    set driver "NULL"
    if {$port_net ne "NULL"} {
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                error "[format $scan_out_pattern $chain] already drives [[$pin getInst] getName]"
            }
        }
    }
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "[format $scan_out_pattern $chain] is driven by [[$driver getMaster] getName]"
            }
            odb::dbInst_destroy $driver
        }
        if {$port_net ne "NULL"} {
            $out_port disconnect
            odb::dbNet_destroy $port_net
        }
        $out_port connect $net
    }
    lappend lengths [llength $order]
}

# ---------------------------------------------------------------------------
# Cells left without a load
# ---------------------------------------------------------------------------
# Ties that fed the scan outputs and test enables, and repeaters of chains
# that were stitched before.
set removed 0
set pass 1
while {$pass} {
    set pass 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set output [$pin getNet]
            }
        }
        if {$output eq "NULL" || [$output isSpecial]} {
            continue
        }
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set pass 1
        }
    }
}
puts "scan stitch: chains of [join $lengths {, }] flops, $removed cells without a load removed"
