# ---------------------------------------------------------------------------
# report.tcl  Stage summary: slack, area, cells and threshold mix
# ---------------------------------------------------------------------------

proc report_stage {stage} {
    set block [ord::get_db_block]
    set folder $::env(FLOW_RESULTS)/reports
    set lines {}

    # Slack by corner
    foreach corner [expr {[info exists ::corners] ? $::corners : {slow fast}}] {
        lappend lines [format "%-28s %10.1f ps" "setup wns $corner" [worst_slack -max -corner $corner]]
        lappend lines [format "%-28s %10.1f ps" "setup tns $corner" [total_negative_slack -max -corner $corner]]
        lappend lines [format "%-28s %10.1f ps" "hold wns $corner" [worst_slack -min -corner $corner]]
        lappend lines [format "%-28s %10.1f ps" "hold tns $corner" [total_negative_slack -min -corner $corner]]
    }

    # Cells by threshold, without taps, fillers and decaps
    set counts {L 0 R 0 SL 0}
    set macros 0
    set cell_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
            dict incr counts $flavor
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set share [expr {$cells ? double([dict get $counts SL]) / $cells : 0}]
    lappend lines [format "%-28s %10d" "cells" $cells]
    lappend lines [format "%-28s %10d" "cells LVT" [dict get $counts L]]
    lappend lines [format "%-28s %10d" "cells RVT" [dict get $counts R]]
    lappend lines [format "%-28s %10d" "cells SLVT" [dict get $counts SL]]
    lappend lines [format "%-28s %10.1f %%" "SLVT share" [expr {100 * $share}]]
    lappend lines [format "%-28s %10d" "macros" $macros]
    lappend lines [format "%-28s %10.1f um2" "cell area" $cell_area]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend lines [format "%-28s %10.1f um2" "core area" $core_area]

    set text [join $lines \n]
    puts $text
    set channel [open $folder/$stage.txt w]
    puts $channel $text
    close $channel

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/${stage}_hold.txt
    if {[info exists ::max_slvt_share] && $share > $::max_slvt_share} {
        puts "Warning: SLVT share [format %.1f [expr {100 * $share}]]% is over [expr {100 * $::max_slvt_share}]%"
    }
}
