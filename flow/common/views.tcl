# ---------------------------------------------------------------------------
# views.tcl  Abstract LEF and timing model of one corner
# ---------------------------------------------------------------------------
# One session a corner: with several corners loaded, every model would get
# the slow corner's clock-to-output. The LEF is written with the slow one.

set ::clock_tree_built 1
set writing_views 1
set corners [list $::env(VIEW_CORNER)]
set stage_input $::env(FLOW_RESULTS)/6_final.odb
source [file dirname [info script]]/load.tcl

set views $results/views
file mkdir $views
read_spef -corner $corners $results/6_final.spef

set suffix [dict get {slow ss typical tt fast ff} $corners]
write_timing_model -corner $corners -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
if {$corners ne "slow"} {
    exit
}

# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------
# The abstract covers every layer with one obstruction that overhangs the
# die by a rail's half width and buries the pins. The obstructions are cut
# back to the die, and on pin_long_layers a window of pin_keepout is opened
# round every signal pin, which the layout keeps free of other nets.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]
set keep  [expr {[info exists pin_keepout] ? $pin_keepout : 0.0}]

set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                error "abstract view: pin [$bterm getName] is not on the south edge"
            }
            set layer [[$box getTechLayer] getName]
            if {![info exists pin_long_layers] || $layer ni $pin_long_layers} {
                continue
            }
            dict lappend windows $layer [list \
                [expr {double([$box xMin]) / $dbu - $keep}] \
                [expr {double([$box xMax]) / $dbu + $keep}] \
                [expr {double([$box yMax]) / $dbu + $keep}]]
        }
    }
}

set lef_file $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file r]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    error "abstract view: no obstructions in $lef_file"
}

set obstructions ""
set layer ""
foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
        append obstructions "    LAYER $layer ;\n"
        continue
    }
    if {![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        continue
    }
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, $die_right)}]
    set y2 [expr {min($y2, $die_top)}]
    set rects {}
    if {[dict exists $windows $layer]} {
        set open [lsort -real -index 0 [dict get $windows $layer]]
        set band [tcl::mathfunc::max {*}[lmap window $open {lindex $window 2}]]
        lappend rects [list $x1 $band $x2 $y2]
        set from $x1
        foreach window $open {
            lassign $window left right
            if {$left > $from} {
                lappend rects [list $from $y1 $left $band]
            }
            set from [expr {max($from, $right)}]
        }
        if {$from < $x2} {
            lappend rects [list $from $y1 $x2 $band]
        }
    } else {
        lappend rects [list $x1 $y1 $x2 $y2]
    }
    foreach rect $rects {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
}

set text [string replace $text {*}$body [string trimright $obstructions \n]]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "views: $lef_file with [dict size $windows] pin layers opened"
