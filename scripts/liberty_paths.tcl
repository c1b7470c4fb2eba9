# ---------------------------------------------------------------------------
# liberty_paths.tcl  Flat port timing in the terms of the top's Liberty
# ---------------------------------------------------------------------------
# One corner a run: FLAT_CORNER is SS or FF, LIBERTY_PATHS the output file.
# Netlists and parasitics come from the environment, as for flat timing.

set corner $::env(FLAT_CORNER)
set output $::env(LIBERTY_PATHS)
foreach name {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) not found"
    }
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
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
# The model times the reset pins as synchronous inputs of their clocks, so
# their set_max_delay bound is passed over here to time them alike.
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0 && ![catch {get_full_name [lindex $args $from+1 0]} name] && $name in {core_rst_n apb_presetn}} {
        return
    }
    uplevel 1 [list sdc_set_max_delay {*}$args]
}

# The top's Liberty was written from the flow SDC without input drivers,
# so the same SDC is read here with writing_views set. The model's arcs
# leave the clock uncertainty out, so it is set to zero.
set ::clock_tree_built 1
set writing_views 1
read_sdc constraints/swd_top.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------------------
# Ports in scope
# ---------------------------------------------------------------------------
set clocks      [all_clocks]
set clock_ports [lmap clock $clocks {get_full_name [lindex [get_property $clock sources] 0]}]
set inputs  {}
set outputs {}
foreach port [get_ports {east_* apb_* scan_*}] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

set report [open $output w]
puts $report "CORNER $corner"
foreach port [concat $inputs $outputs] {
    puts $report "PORT [get_full_name $port] [get_property $port direction]"
}

# ---------------------------------------------------------------------------
# Port conditions
# ---------------------------------------------------------------------------
# The first condition is the SDC's own (no driver, 5 fF). The second lies
# between the table's index points on both axes, so that the comparison
# also covers interpolation. Slews in ps, loads in fF.
set conditions {
    sdc  0  5
    mid 30  8
}

foreach {condition slew load} $conditions {
    set_input_transition $slew [concat $inputs [get_ports $clock_ports]]
    set_load $load $outputs

    # Setup and hold at the inputs
    # Each clock in turn launches every input at zero delay, and only the
    # paths that it also captures count. The arc is then the period less
    # the slack for setup, and the negative slack for hold.
    foreach clock $clocks {
        foreach other $clocks {
            unset_input_delay -clock $other $inputs
        }
        set_input_delay 0 -clock $clock $inputs

        set clock_name [get_property $clock name]
        set period     [get_property $clock period]
        set clock_port [lindex [get_property $clock sources] 0]
        foreach port $inputs {
            foreach check {setup hold} delay {max min} {
                set clock_slew [get_property $clock_port slew_${delay}_rise]
                foreach edge {rise fall} {
                    set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
                    if {![llength $paths]} {
                        continue
                    }
                    set slack [get_property [lindex $paths 0] slack]
                    set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                    puts $report [format "ARC %s %s %s %s %s %.3f %.3f %.3f" $condition [get_full_name $port] \
                                      $clock_name $check $edge $value $clock_slew \
                                      [get_property $port slew_${delay}_${edge}]]
                }
            }
        }
    }

    # Clock to output
    foreach clock $clocks {
        set clock_name [get_property $clock name]
        set clock_port [lindex [get_property $clock sources] 0]
        foreach port $outputs {
            foreach kind {late early} delay {max min} {
                set clock_slew [get_property $clock_port slew_${delay}_rise]
                foreach edge {rise fall} {
                    set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                    if {![llength $paths]} {
                        continue
                    }
                    puts $report [format "ARC %s %s %s %s %s %.3f %.3f %.3f" $condition [get_full_name $port] \
                                      $clock_name $kind $edge [get_property [lindex $paths 0] arrival] \
                                      $clock_slew $load]
                }
            }
        }
    }
}

puts $report "END"
close $report
puts "LIBERTY PATHS $corner: [llength $inputs] inputs, [llength $outputs] outputs, $output"
