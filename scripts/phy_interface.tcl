# ---------------------------------------------------------------------------
# phy_interface.tcl  Flat timing of the link PHY's pin groups
# ---------------------------------------------------------------------------

set mode     $::env(PHY_MODE)
set corner   $::env(PHY_CORNER)
set phy      $::env(PHY_INSTANCE)
set phy_lib  $::env(PHY_VIEWS)/link_phy_[string tolower $corner].lib
foreach name {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) not found"
    }
}
if {![file exists $phy_lib]} {
    error "PHY view $phy_lib not found"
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
read_liberty $phy_lib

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
read_sdc constraints/swd_top_$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
set reports $::env(PHY_REPORTS)
file mkdir $reports
set prefix $reports/${mode}_${corner}
set failures {}

proc fail {group text} {
    lappend ::failures "$group: $text"
    puts "PHY $::mode $::corner $group FAIL $text"
}

proc number {value} {
    format %.1f $value
}

proc worst_slack {paths} {
    set slacks [lmap path $paths {get_property $path slack}]
    lindex [lsort -real $slacks] 0
}

proc group_pins {group names} {
    set pins {}
    foreach name $names {
        set pattern $::phy/$name
        set matched [get_pins -quiet $pattern]
        if {[llength $matched] == 0} {
            fail $group "no pin matches $pattern"
        }
        lappend pins {*}$matched
    }
    return $pins
}

# Pins that the mode's case analysis holds, with their value
proc held_pins {pins} {
    set held {}
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            dict set held [get_full_name $pin] $value
        }
    }
    return $held
}

# Arc delays from the PHY's clock pin, as the PHY's Liberty gives them
proc arc_range {pins} {
    set delays {}
    foreach pin $pins {
        foreach edge [get_timing_edges -from [get_pins $::phy/clk] -to $pin] {
            foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
                lappend delays [get_property $edge $property]
            }
        }
    }
    if {[llength $delays] == 0} {
        return {}
    }
    set delays [lsort -real $delays]
    list [lindex $delays 0] [lindex $delays end]
}

# ---------------------------------------------------------------------------
# Receive data: PHY outputs into swd_phy_rx
# ---------------------------------------------------------------------------
set group data
set data_pins [group_pins $group {rx_data[*] rx_valid rx_tag[*]}]
set arcs [arc_range $data_pins]
if {$arcs eq {}} {
    fail $group "the PHY's Liberty gives no arc from clk to the receive pins"
}

set setup_paths {}
set hold_paths  {}
set missing     {}
foreach pin $data_pins {
    set setup [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    set hold  [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend setup_paths {*}$setup
    lappend hold_paths  {*}$hold
    foreach path [concat $setup $hold] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string match u_phy_rx.* $endpoint]} {
            fail $group "[get_full_name $pin] ends at $endpoint, outside swd_phy_rx"
        }
    }
}
if {[llength $missing]} {
    fail $group "no timed path through [llength $missing] pins, first [lindex $missing 0]"
}
if {[llength $setup_paths] && [llength $hold_paths]} {
    report_checks -path_delay max -through $data_pins -group_path_count 3 -format full_clock_expanded > ${prefix}_data_setup.rpt
    report_checks -path_delay min -through $data_pins -group_path_count 3 -format full_clock_expanded > ${prefix}_data_hold.rpt
    puts "PHY $mode $corner $group pins [llength $data_pins] timed [llength $setup_paths]\
          setup [number [worst_slack $setup_paths]] hold [number [worst_slack $hold_paths]]\
          arc [number [lindex $arcs 0]] [number [lindex $arcs 1]]"
}

# ---------------------------------------------------------------------------
# Configuration: APB registers into the PHY
# ---------------------------------------------------------------------------
# The PHY's Liberty gives cfg no setup or hold check, so a pin that the
# constraints leave free is reported by its arrival alone.
set group cfg
set cfg_pins [group_pins $group {cfg[*]}]
set held [held_pins $cfg_pins]
set setup_paths {}
set hold_paths  {}
set late_arrivals  {}
set early_arrivals {}
set missing {}
foreach pin $cfg_pins {
    if {[dict exists $held [get_full_name $pin]]} {
        continue
    }
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set hold  [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    lappend setup_paths {*}$setup
    lappend hold_paths  {*}$hold
    set late  [find_timing_paths -path_delay max -to $pin -unconstrained -group_path_count 1]
    set early [find_timing_paths -path_delay min -to $pin -unconstrained -group_path_count 1]
    if {[llength $late] == 0 || [llength $early] == 0} {
        lappend missing [get_full_name $pin]
        continue
    }
    set start [get_full_name [get_property [lindex $late 0] startpoint]]
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    if {![string match "u_apb_regs.phy_cfg_q\\\[$bit\\\]*" $start]} {
        fail $group "[get_full_name $pin] starts at $start, not at bit $bit of the PHY_CFG register"
    }
    lappend late_arrivals  [get_property [lindex $late 0] arrival]
    lappend early_arrivals [get_property [lindex $early 0] arrival]
}
if {[llength $missing]} {
    fail $group "no path to [llength $missing] pins, first [lindex $missing 0]"
}
set values [lsort -unique [dict values $held]]
if {[llength $cfg_pins] == 0} {
    fail $group "no configuration pin to time"
} elseif {[dict size $held] == [llength $cfg_pins]} {
    puts "PHY $mode $corner $group pins [llength $cfg_pins] held [join $values /] by case analysis"
} elseif {[dict size $held] > 0} {
    fail $group "[dict size $held] of [llength $cfg_pins] pins held by case analysis"
} elseif {[llength $missing] == 0} {
    report_checks -path_delay max -to $cfg_pins -unconstrained -group_path_count 3 -format full_clock_expanded > ${prefix}_cfg_late.rpt
    report_checks -path_delay min -to $cfg_pins -unconstrained -group_path_count 3 -format full_clock_expanded > ${prefix}_cfg_early.rpt
    set setup [expr {[llength $setup_paths] ? [number [worst_slack $setup_paths]] : "unchecked"}]
    set hold  [expr {[llength $hold_paths]  ? [number [worst_slack $hold_paths]]  : "unchecked"}]
    set late  [lindex [lsort -real $late_arrivals] end]
    set early [lindex [lsort -real $early_arrivals] 0]
    puts "PHY $mode $corner $group pins [llength $cfg_pins] setup $setup hold $hold\
          arrival [number $early] [number $late]"
}

# ---------------------------------------------------------------------------
# Status: PHY outputs into the two-flop synchronizers
# ---------------------------------------------------------------------------
# The status pins have no launching clock. Only the constraints' bound on
# the wire to the first flop applies, and no hold check can start there.
set group status
set status_pins [group_pins $group {status[*]}]
set bound_paths {}
set hold_paths  {}
set missing     {}
foreach pin $status_pins {
    set bound [find_timing_paths -path_delay max -from $pin -group_path_count 1]
    lappend hold_paths {*}[find_timing_paths -path_delay min -from $pin -group_path_count 1]
    if {[llength $bound] == 0} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend bound_paths {*}$bound

    # The endpoint must be the first stage of the pin's own synchronizer, and
    # that stage must feed the D pin of the second. The scan chain may also
    # link the two stages, so only D is traced.
    set endpoint [get_property [lindex $bound 0] endpoint]
    set first [get_full_name [get_cells -of_objects $endpoint]]
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    if {![string match "u_apb_regs.g_status\\\[$bit\\\].u_sync.first_stage*" $first]} {
        fail $group "[get_full_name $pin] ends at $first, not at the first stage of synchronizer $bit"
        continue
    }
    set second [get_cells -quiet [string map {first_stage data_out [ \\[ ] \\]} $first]]
    if {$second eq {}} {
        fail $group "$first has no second stage"
        continue
    }
    set data_pin [get_pins -quiet -of_objects $second -filter "lib_pin_name == D"]
    if {$data_pin eq {}} {
        fail $group "[get_full_name $second] has no D pin"
        continue
    }
    set fanin [get_fanin -flat -to $data_pin -startpoints_only -only_cells]
    if {[lsearch -exact [lmap cell $fanin {get_full_name $cell}] $first] < 0} {
        fail $group "$first does not feed D of [get_full_name $second]"
    }
}
if {[llength $missing]} {
    fail $group "no bounded path from [llength $missing] pins, first [lindex $missing 0]"
}
if {[llength $hold_paths]} {
    fail $group "[llength $hold_paths] hold paths start at asynchronous pins"
}
if {[llength $bound_paths]} {
    report_checks -path_delay max -from $status_pins -group_path_count 3 -format full_clock_expanded > ${prefix}_status_bound.rpt
    set path [lindex [lsort -real -index 0 [lmap path $bound_paths {list [get_property $path slack] $path}]] 0 1]
    puts "PHY $mode $corner $group pins [llength $status_pins] bound [number [get_property $path slack]]\
          wire [number [get_property $path arrival]] hold unchecked"
}

# ---------------------------------------------------------------------------
# Clock pin
# ---------------------------------------------------------------------------
# A clock tree path in the Liberty would give the PHY's own insertion. Its
# absence means that the insertion is inside the output arcs.
set group clock
set clock_pin [get_pins -quiet $phy/clk]
if {$clock_pin eq {}} {
    fail $group "$phy has no clk pin"
} else {
    set late  [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set stream [open $phy_lib]
    set liberty [read $stream]
    close $stream
    set insertion inside_arcs
    if {[regexp {(min|max)_clock_tree_path} $liberty]} {
        set insertion liberty_tree_path
    }
    set capture {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_phy_rx.*] -filter "is_register_clock == 1"] {
        lappend capture [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
    if {$capture eq {}} {
        fail $group "no receive register clock pin found"
    } else {
        set capture [lsort -real $capture]
        puts "PHY $mode $corner $group arrival [number $early] [number $late]\
              receive [number [lindex $capture 0]] [number [lindex $capture end]] insertion $insertion"
    }
}

# ---------------------------------------------------------------------------
# Pins outside the groups
# ---------------------------------------------------------------------------
set grouped [lmap pin [concat $data_pins $cfg_pins $status_pins $clock_pin] {get_full_name $pin}]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet $phy]] {
    if {[get_full_name $pin] ni $grouped} {
        fail pins "[get_full_name $pin] is in no group"
    }
}

if {[llength $failures]} {
    puts "PHY $mode $corner: FAIL"
    exit 1
}
puts "PHY $mode $corner: PASS"
