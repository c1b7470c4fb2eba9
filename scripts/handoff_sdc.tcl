# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone mode SDC of one level
# ---------------------------------------------------------------------------
# SDC_STEP write reads the mode's SDC from constraints/ and writes SDC_FILE.
# SDC_STEP read reads SDC_FILE alone on the hand-off views. Both mark the
# read in the log and write the same paths to SDC_PATHS, so that the two
# can be compared.

set level $::env(SDC_LEVEL)
set mode  $::env(SDC_MODE)
set step  $::env(SDC_STEP)
set sdc   $::env(SDC_FILE)
foreach name {SDC_NETLIST SDC_SPEF_SS SDC_SPEF_FF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) not found"
    }
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Flops come from the LVT library alone, as in the flow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach scene {slow fast} corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    if {$level eq "swd_top"} {
        set suffix [string tolower $corner]
        read_liberty -corner $scene $::env(SDC_PART_VIEWS)/swd_part_$suffix.lib
        read_liberty -corner $scene $::env(SDC_PHY_VIEWS)/link_phy_$suffix.lib
    } else {
        foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
            read_liberty -corner $scene $lib_dir/$macro.lib
        }
    }
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------
read_verilog $::env(SDC_NETLIST)
link_design $level
read_spef -corner slow $::env(SDC_SPEF_SS)
read_spef -corner fast $::env(SDC_SPEF_FF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The written file names the slow library in every set_driving_cell, which
# a fast session lacks, so the library is taken out and the cell is found
# by name.
if {$step eq "write"} {
    set ::clock_tree_built 1
    puts "SDC READ BEGIN constraints/${level}_$mode.sdc"
    read_sdc constraints/${level}_$mode.sdc
    puts "SDC READ END"
    set_propagated_clock [all_clocks]
    write_sdc $sdc

    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts -nonewline $channel [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $channel
} else {
    puts "SDC READ BEGIN $sdc"
    read_sdc $sdc
    puts "SDC READ END"
}

# ---------------------------------------------------------------------------
# Paths for comparison
# ---------------------------------------------------------------------------
set channel [open $::env(SDC_PATHS) w]
foreach scene {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
        foreach path $paths {
            puts $channel [format "%s %s %s %s %.2f" $scene $delay [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}
close $channel

with_output_to_variable setup [list check_setup -verbose]
set channel [open $::env(SDC_PATHS) a]
puts $channel $setup
close $channel
puts "SDC $step $level $mode: [llength [split $setup \n]] lines of check_setup"
