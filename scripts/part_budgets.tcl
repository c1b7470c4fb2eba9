# ---------------------------------------------------------------------------
# part_budgets.tcl  Flat timing at the partition boundary pins
# ---------------------------------------------------------------------------
# One mode and one corner a run, as for flat timing. BUDGET_PART_SDC is the
# partition's written SDC of the same mode, which names the register that
# its port delays count from. BUDGET_REPORTS is the output folder.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach name {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF BUDGET_PART_SDC} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) not found"
    }
}

# Reference register of the partition's port delays
set channel [open $::env(BUDGET_PART_SDC) r]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
if {[llength $references] != 1} {
    error "$::env(BUDGET_PART_SDC) names [llength $references] reference pins, not one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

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

set copies {u_part_x0 u_part_x1 u_part_z0 u_part_z1}
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(PART_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/swd_top_$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Boundary pins
# ---------------------------------------------------------------------------
# Latest or earliest of the rising and falling figures, or - without a path
proc extreme {pin property pick} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value ne "" && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return -
    }
    return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

# Worst slack through the pin over every path group, or - without a path
proc path_slack {pin delay} {
    set slacks [lmap path [find_timing_paths -through $pin -path_delay $delay] {get_property $path slack}]
    if {![llength $slacks]} {
        return -
    }
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Times are in ps from the core_clk edge at the top's port. Each copy's
# reference is the early and late clock arrival at its own copy of the
# partition's reference register.
set reports $::env(BUDGET_REPORTS)
file mkdir $reports
set data [open $reports/budgets_${mode}_${corner}.txt w]
puts $data "MODE $mode CORNER $corner REFERENCE $reference"

set groups {}
foreach copy $copies {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $copy/$reference]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $copy/$reference"
    }
    puts $data "REFERENCE $copy $early $late"

    foreach pin [get_pins -of_objects [get_cells $copy]] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        dict lappend groups [regsub {\[[0-9]+\]$} $port {}] $pin
        # The clock pin's falling edge would count as its latest arrival.
        if {$port eq "core_clk"} {
            set latest   [format %.1f [get_property $pin arrival_max_rise]]
            set earliest [format %.1f [get_property $pin arrival_min_rise]]
        } else {
            set latest   [extreme $pin arrival_max max]
            set earliest [extreme $pin arrival_min min]
        }
        puts $data [format "PIN %s %s %s %s %s %s %s %s %s" $copy $port [get_property $pin direction] \
                        $latest $earliest \
                        [extreme $pin required_max min] [extreme $pin required_min max] \
                        [path_slack $pin max] [path_slack $pin min]]
    }
}
puts $data END
close $data

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The worst setup and hold path through each port of the four copies
set rpt $reports/budgets_${mode}_${corner}_paths.rpt
close [open $rpt w]
dict for {port pins} $groups {
    foreach delay {max min} {
        set channel [open $rpt a]
        puts $channel "PORT $port $delay"
        close $channel
        report_checks -through $pins -path_delay $delay -format full_clock_expanded >> $rpt
    }
}
puts "BUDGETS $mode $corner: [llength $copies] copies, [dict size $groups] ports, reference $reference"
