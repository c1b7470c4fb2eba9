# ---------------------------------------------------------------------------
# views.tcl  Hand-off LEF and timing model of one corner
# ---------------------------------------------------------------------------
# One session a corner, as for the partition. The SDC leaves out the input
# driving cells so that no arc carries a driver of the slow library.

set ::clock_tree_built 1
set writing_views 1
set corners [list $::env(VIEW_CORNER)]
set stage_input $::env(FLOW_RESULTS)/7_eco.odb
source [file dirname [info script]]/load.tcl

set views $results/views
file mkdir $views
read_spef -corner $corners $results/7_eco.spef

set suffix [dict get {slow ss typical tt fast ff} $corners]
write_timing_model -corner $corners -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
