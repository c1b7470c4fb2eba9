# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of top and partitions with parasitics
# ---------------------------------------------------------------------------
# One mode and one corner a run: FLAT_MODE is func or shift, FLAT_CORNER
# SS or FF. Netlists and parasitics come from the environment, as the make
# variables of the same names.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach name {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) not found"
    }
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The SRAMs have a typical view only, which both corners take.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty views/link_phy/link_phy_[string tolower $corner].lib

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design swd_top

read_spef $::env(TOP_SPEF)
foreach partition {u_part_x0 u_part_x1 u_part_z0 u_part_z1} {
    read_spef -path $partition $::env(PART_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
# FLAT_SDC replaces the mode's file, for the check's bad case.
set sdc_file constraints/swd_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc_file $::env(FLAT_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set reports $::env(FLAT_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${mode}_${corner}_hold.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 > $reports/${mode}_${corner}_unconstrained.rpt

# The timer returns seconds here, and path properties in the SDC unit (ps).
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "FLAT %-5s %s  setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Paths across the partition boundary, which the levels' own runs time
# against port budgets only
set boundary [get_pins -of_objects [get_cells {u_part_x0 u_part_x1 u_part_z0 u_part_z1}]]
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded > $reports/${mode}_${corner}_boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded > $reports/${mode}_${corner}_boundary_hold.rpt
set boundary_setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -through $boundary -group_path_count 1] {get_property $path slack}]] 0]
set boundary_hold  [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -through $boundary -group_path_count 1] {get_property $path slack}]] 0]
puts [format "FLAT %-5s %s  boundary setup WNS %8.1f  hold WNS %8.1f ps" \
          $mode $corner $boundary_setup $boundary_hold]

if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT $mode $corner: FAIL"
    exit 1
}
puts "FLAT $mode $corner: PASS"
