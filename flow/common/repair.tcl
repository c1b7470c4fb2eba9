# ---------------------------------------------------------------------------
# repair.tcl  Setup and hold repair with a bounded SLVT share
# ---------------------------------------------------------------------------

set slvt_cells {*_ASAP7_75t_SL}
set_dont_use $slvt_cells

# SLVT cells are barred in the first round of setup repair. If paths still
# fail, a second round may use them, and the SLVT cells with the most slack
# then go back to LVT until the share is met, since the repair spends SLVT
# on area as well as on time. A last round without SLVT and without swaps
# of threshold mends what the swap broke.
proc repair_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    if {[worst_slack -max] < 0} {
        unset_dont_use $::slvt_cells
        repair_timing -setup -setup_margin $setup_margin
        set_dont_use $::slvt_cells
        limit_slvt_share $::max_slvt_share
        repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
    }
}

proc repair_setup_and_hold {setup_margin hold_margin} {
    repair_setup $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}

proc limit_slvt_share {share} {
    set db [ord::get_db]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
        }
    }
    set ranked {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *] {
        set slack 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $cell]
    }
    set excess [expr {[llength $ranked] - int(($share - 0.01) * $cells)}]
    if {$excess <= 0} {
        return
    }

    set swapped 0
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [sta::sta_to_db_inst [lindex $entry 1]]
        set name [[$inst getMaster] getName]
        set twin [$db findMaster [regsub {_SL$} $name _L]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "repair: $swapped of [llength $ranked] SLVT cells back to LVT, $cells cells"
}
