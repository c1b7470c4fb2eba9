# ---------------------------------------------------------------------------
# synth_top.tcl  Synthesis of the assembled block swd_top
# ---------------------------------------------------------------------------
# gatesyn tools/synth_top.tcl [-out DIR] [-design JSON] [-threads N]
#         [-part_lib FILE] [-phy_lib FILE] [-no_gating] [FILES..]
# Run from the repository root. Without FILES the list comes from the design
# JSON. The partition and the PHY stay black boxes.

set top       swd_top
set out_dir   build/swd_top/synth
set design    design.json
set threads   4
set gating    1
set part_lib  build/swd_part/views/swd_part_ss.lib
set phy_lib   views/link_phy/link_phy_ss.lib
set files     {}

for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -out       { set out_dir [lindex $argv [incr i]] }
        -design    { set design [lindex $argv [incr i]] }
        -threads   { set threads [lindex $argv [incr i]] }
        -part_lib  { set part_lib [lindex $argv [incr i]] }
        -phy_lib   { set phy_lib [lindex $argv [incr i]] }
        -no_gating { set gating 0 }
        default    { lappend files $word }
    }
}

# RTL file list
set includes {}
if {![llength $files]} {
    set channel [open $design r]
    set text [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
        error "no \"files\" list in $design"
    }
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $body] { lappend files $name }
    if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> body]} {
        foreach {-> name} [regexp -all -inline {"([^"]+)"} $body] { lappend includes $name }
    }
}
file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Standard cells first, since the first library sets ps and fF.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Flip-flops and clock gates are LVT only.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Partition and PHY last. Before the partition has views of its own, its
# ports are timed by estimate.
foreach view [list $part_lib $phy_lib] {
    if {[file exists $view]} {
        read_liberty $view
    } else {
        puts "synth_top: no $view, its black box is timed by estimate"
    }
}
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the set/reset flop has none either.
# Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set clock_gate ICGx1_ASAP7_75t_L
if {$gating} {
    unset_dont_use $clock_gate
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach dir $includes {
    read_rtl -include $dir
}
read_rtl -blackbox swd_part -blackbox link_phy
read_rtl -top $top {*}$files

# Registers pair by name with the RTL for sign-off and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n apb_presetn}
link_design $top

read_sdc -read_dir /opt/signoff constraints/swd_top.sdc

# Clock gates that the RTL places stay, also those held open.
set placed_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend placed_gates $cell
    }
}
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

if {$gating} {
    set_clock_gating -cells $clock_gate -min_bits 8
}

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
set stages $out_dir/stages
file delete -force $stages
synthesize -stages $stages

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_estimate                 > $out_dir/estimate.txt
report_self_check               > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
if {$gating} {
    write_hints $stages
}
write_reference $out_dir/reference.v
