# ---------------------------------------------------------------------------
# cts.tcl  Stage 4: clock tree and timing repair
# ---------------------------------------------------------------------------

set stage_input $::env(FLOW_RESULTS)/3_place.odb
source [file dirname [info script]]/load.tcl
set scripts [file dirname [info script]]
source $scripts/report.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# Under sram_clock_hang the SRAM clock pins are taken off before the tree is
# built and hung on the register tree after it, for tree builders that give
# the SRAMs a tree of their own, clocked well before the registers.
set sram_clocks {}
if {$sram_clock_hang} {
    foreach master $macro_masters {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                set iterm [sta::sta_to_db_pin $pin]
                lappend sram_clocks [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
    puts "cts: [llength $sram_clocks] SRAM clock pins taken off"
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list      $cts_buffers \
    -root_buf      $cts_root_buffer \
    -max_skew      $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each pin joins the output net of the nearest leaf buffer of its own clock,
# so the SRAM is clocked with the registers around it.
proc clock_tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach pin [$current getITerms] {
                set inst [$pin getInst]
                if {![$pin isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend found [list $inst $current [$out getNet]]
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach buffer [clock_tree_buffers $root] {
        lassign $buffer inst input output
        set drives_flops 0
        foreach pin [$output getITerms] {
            if {[regexp {^SDF} [[[$pin getInst] getMaster] getName]]} {
                set drives_flops 1
                break
            }
        }
        if {!$drives_flops} {
            continue
        }
        lassign [[$inst findITerm Y] getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $output
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its leaf buffer" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance < 1e29 ? $best_distance / $dbu : 0}]]
}

# ---------------------------------------------------------------------------
# Scan chains in leaf order
# ---------------------------------------------------------------------------
# The chains keep their stripes, and each is ordered again so that the flops
# of one leaf net follow each other, which spares most shift hold buffers.
set scan_order_by_leaf 1
source $scripts/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_skew > $results/reports/4_cts_skew.txt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
source $scripts/repair.tcl
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
write_db  $results/4_cts.odb
write_def $results/4_cts.def
write_sdc $results/4_cts.sdc
