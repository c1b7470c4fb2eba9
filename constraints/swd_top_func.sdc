# ---------------------------------------------------------------------------
# swd_top_func.sdc  Sign-off constraints of the block, mode func
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable low, which selects the D inputs of
# the scan flops, leaves the clock gates to their enables and releases the
# PHY configuration pins.
set_case_analysis 0 [get_ports scan_en]

set scan_mode   func
set core_period 1111
set apb_period  10000
set port_budget 450
source constraints/swd_top.sdc
