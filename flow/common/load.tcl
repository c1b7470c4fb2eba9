# ---------------------------------------------------------------------------
# load.tcl  Libraries, design and constraints for every stage
# ---------------------------------------------------------------------------
# A stage sets stage_input (a netlist or a database) before it sources this.

source $::env(FLOW_SETTINGS)
set results   $::env(FLOW_RESULTS)
set sdc_file  $::env(FLOW_SDC)
file mkdir $results/reports

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    if {[info exists macro_lefs]} {
        foreach lef $macro_lefs {
            read_lef $lef
        }
    } else {
        foreach macro $macro_masters {
            read_lef $platform/lef/$macro.lef
        }
    }
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
# Slow corner for setup, fast for hold; a stage may name its own corners.
# Flops come from the LVT library only. Macros take macro_lefs and the
# macro_libs of each corner where the settings give them, else the kit's
# views; the SRAMs have a typical view alone, which every corner takes.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
    if {[info exists macro_libs]} {
        foreach lib [dict get $macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    } else {
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

if {[file extension $stage_input] ne ".odb"} {
    read_verilog $stage_input
    link_design $design
}

read_sdc $sdc_file
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Wires and cells
# ---------------------------------------------------------------------------
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Half-size cells crowd the pins, and the flops below have no scan twin. The
# HB delay cells stay free for hold repair at the SRAM inputs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use {HB*xp67_ASAP7*}
