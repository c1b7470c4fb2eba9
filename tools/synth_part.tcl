# ---------------------------------------------------------------------------
# synth_part.tcl  Synthesis of the decoder partition swd_part
# ---------------------------------------------------------------------------

# Options
set top       swd_part
set out_dir   build/swd_part/synth
set design    designs/swd_part.json
set threads   8
set gating    1
set files     {}

for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -out       { set out_dir [lindex $argv [incr i]] }
        -design    { set design [lindex $argv [incr i]] }
        -threads   { set threads [lindex $argv [incr i]] }
        -no_gating { set gating 0 }
        default    { lappend files $word }
    }
}

# RTL file list, from the design description unless files are given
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

# Macros last
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
    read_lef -library $platform/lef/$macro.lef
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
read_rtl -top $top {*}$files

# Registers pair by name with the RTL for sign-off and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
link_design $top

read_sdc -read_dir /opt/signoff constraints/swd_part.sdc

# Clock gates that the RTL places stay, also those held open.
set placed_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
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
