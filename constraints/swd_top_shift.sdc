# ---------------------------------------------------------------------------
# swd_top_shift.sdc  Sign-off constraints of the block, mode shift
# ---------------------------------------------------------------------------

# Shift mode holds the scan enable high, which selects the scan inputs of the
# flops, holds every clock gate open and the PHY configuration pins at 0.
set_case_analysis 1 [get_ports scan_en]

set scan_mode   shift
set core_period 10000
set apb_period  10000
set port_budget 3000
source constraints/swd_top.sdc
