# ---------------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by clock, clock leaf and location
# ---------------------------------------------------------------------------
# Runs after the clock tree. The flops of each clock are cut into vertical
# stripes of equal count, one chain a stripe from west to east. A chain runs
# east along the south half of its stripe and back along the north half, so
# it starts and ends near the scan ports below the PHY. Flops on one leaf of
# the tree follow each other, because a shift between leaves needs hold
# buffers. No chain ends on the first stage of a synchronizer.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
# The walk from each clock port passes clock gates and buffers.
proc clock_sinks {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock port $port_name is not connected"
    }
    set flops {}
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] && ![$pin isClocked]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF[HL]x} $master] && [[$pin getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|CKINV|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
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

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set lengths {}
set scan_port_buffers {}
set chain_report {}
foreach chain_set $scan_chain_sets {
    lassign $chain_set clock first_chain chain_count
    set flops {}
    foreach inst [clock_sinks $block $clock] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    if {[llength $flops] < $chain_count} {
        error "only [llength $flops] scan flops on $clock for $chain_count chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {double([llength $flops]) / $chain_count}]

    for {set index 0} {$index < $chain_count} {incr index} {
        set chain  [expr {$first_chain + $index}]
        set begin  [expr {round($index * $per_chain)}]
        set end    [expr {round(($index + 1) * $per_chain) - 1}]
        set stripe [lrange $flops $begin $end]

        # Leaves of the stripe, each with its centre
        set leaves {}
        foreach entry $stripe {
            set leaf [[[lindex $entry 0] findITerm CLK] getNet]
            dict lappend leaves [$leaf getName] $entry
        }
        set centres {}
        dict for {leaf members} $leaves {
            set x 0.0
            set y 0.0
            foreach entry $members {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        }
        set centres [lsort -real -index 2 $centres]
        set half    [expr {[llength $centres] / 2}]
        set out     [lsort -real -index 1 [lrange $centres 0 [expr {$half - 1}]]]
        set back    [lsort -real -decreasing -index 1 [lrange $centres $half end]]

        set ordered {}
        foreach centre $out {
            lappend ordered {*}[lsort -integer -index 1 [dict get $leaves [lindex $centre 0]]]
        }
        foreach centre $back {
            lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $leaves [lindex $centre 0]]]
        }

        set rising {}
        set falling {}
        foreach entry $ordered {
            set inst [lindex $entry 0]
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set order [concat $rising $falling]

        # Move a synchronizer's first stage away from the end.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [first_stage [lindex $order $last] $scan_first_stages]} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set tail [lindex $order $last]
            set order [lreplace $order $last $last]
            lappend order $tail
        }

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

        # Last flop to the scan output port, in place of its tie, through a
        # port buffer
        set out_port [$block findBTerm [format $scan_out_pattern $chain]]
        if {$out_port eq "NULL"} {
            error "no port [format $scan_out_pattern $chain]"
        }
        set port_net [$out_port getNet]
        if {$port_net ne "NULL"} {
            set drivers {}
            set loads 0
            foreach pin [$port_net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend drivers [$pin getInst]
                } else {
                    incr loads
                }
            }
            foreach driver $drivers {
                if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                    error "[format $scan_out_pattern $chain] is driven by [[$driver getMaster] getName], not a tie"
                }
            }
            $out_port disconnect
            if {!$loads && ![llength [$port_net getBTerms]]} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $port_net
            }
        }
        # The port gets a buffer of its own at its pin, so that the last
        # flop's other loads and its wire stay off the port's net, which
        # the timing model leaves out.
        set box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set port_name [$out_port getName]
        if {[$block findNet $port_name] ne "NULL"} {
            set port_name "${port_name}_port"
        }
        set out_net [odb::dbNet_create $block $port_name]
        [$buffer findITerm Y] connect $out_net
        $out_port connect $out_net
        $buffer setDoNotTouch 1
        lappend scan_port_buffers $buffer
        lappend lengths "$chain:[llength $order]"
        lappend chain_report "chain $chain [format $scan_in_pattern $chain] [format $scan_out_pattern $chain] [llength $order]"
        foreach inst $order {
            lappend chain_report "  [$inst getName]"
        }
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
}
# Every scan flop must be on a chain.
set stitched 0
foreach length $lengths {
    incr stitched [lindex [split $length :] 1]
}
set all_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr all_flops
    }
}
if {$stitched != $all_flops} {
    error "scan stitch: $stitched of $all_flops scan flops on the chains"
}

set channel [open $results/scan_chains.txt w]
puts $channel [join $chain_report \n]
close $channel
puts "scan stitch: chains (index:flops) [join $lengths {, }]"
