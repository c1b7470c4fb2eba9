# ---------------------------------------------------------------------------
# swd_top.sdc  Flow constraints of the assembled block
# ---------------------------------------------------------------------------
# Units are ps and fF. scan_en is left free here, so that repair sees the
# shift paths as well as the functional ones.

if {![info exists core_period]} {
    set core_period 1111
}
if {![info exists apb_period]} {
    set apb_period 10000
}
if {![info exists port_budget]} {
    set port_budget 450
}
set apb_budget      5000
set crossing_bound  1111

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# apb_pclk
# ---------------------------------------------------------------------------
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
if {![info exists writing_views] || !$writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers, and the
# earliest arrival is taken at the clock edge.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_pclk]

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Corrections east
set east_outputs [get_ports {east_valid east_data[*] east_tag[*]}]
set_output_delay {*}$core_outside -max $port_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay  {*}$core_outside -max $port_budget [get_ports east_credit]
set_input_delay  {*}$core_outside -min 0 [get_ports east_credit]

# Scan chains 0 to 34 shift on core_clk, chain 35 on apb_pclk.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core_outside -max $port_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $port_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay  {*}$apb_outside -max $port_budget [get_ports {scan_in[35]}]
set_input_delay  {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max $port_budget [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]

# The scan enable reaches registers of both clocks.
set_input_delay  {*}$core_outside -max $port_budget [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay  {*}$apb_outside -max $port_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Layout flow only, where scan_en is free. It switches only between shift
# cycles, at the 10 ns shift clock that the shift mode times, so setup from
# it is left out here to keep repair from building its tree for 1.111 ns.
# Hold from it stays.
if {![info exists scan_mode]} {
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Crossings between core_clk and apb_pclk
# ---------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a bridge register that is loaded only after the
# handshake has passed such a synchronizer, so one core period bounds the
# skew between the bits of a word and hold has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# Both reset pins are asserted asynchronously and reach only their two-flop
# reset synchronizers, one in each domain. A zero delay at the clock's source
# gives the paths a start, so the bound below holds the reset wire alone in
# every mode. It keeps the raw reset wires short, and hold is meaningless
# without a launching clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
set reset_ports [get_ports {core_rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The PHY status pins change at any time and are read through two-flop
# synchronizers on apb_pclk. The bound keeps their wires short. The pins
# have no launching clock, so no hold check starts there.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_phy/status[*]}]
