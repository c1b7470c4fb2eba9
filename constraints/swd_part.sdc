# ---------------------------------------------------------------------------
# swd_part.sdc  Flow constraints of the decoder partition
# ---------------------------------------------------------------------------
# Units are ps and fF. scan_en is left free here, so that repair sees the
# shift paths as well as the functional ones.

if {![info exists core_period]} {
    set core_period 1111
}

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
# The partition's timing views are written without the driver, which would
# otherwise be counted into every arc of the view.
if {![info exists writing_views] || !$writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every path across the partition edge starts or ends at a register on this
# side, and the top registers the other end in a spine station next to the
# pins. Each side therefore gets about 40% of the period for its flop, wire
# and buffers (444 ps of 1111), and 20% is left for the top's wire between
# the edge and the station. The earliest arrival is taken at the clock edge.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival core_clk]
set input_late   [expr {0.40 * $core_period}]
set output_late  [expr {0.40 * $core_period}]

# Syndromes in
set syndrome_ports [get_ports {syn_valid syn_data[*] syn_round[*]}]
set_input_delay {*}$outside -max $input_late $syndrome_ports
set_input_delay {*}$outside -min 0 $syndrome_ports

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_late $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset, synchronous and already synchronized at the top
set_input_delay {*}$outside -max $input_late [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Configuration
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $input_late $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $output_late [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Status
set_output_delay {*}$outside -max $output_late [get_ports {sts_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sts_data[*]}]

# Corrections out
set correction_outputs [get_ports {cor_valid cor_data[*] cor_last}]
set_output_delay {*}$outside -max $output_late $correction_outputs
set_output_delay {*}$outside -min 0 $correction_outputs
set_input_delay {*}$outside -max $input_late [get_ports cor_credit]
set_input_delay {*}$outside -min 0 [get_ports cor_credit]
