# ---------------------------------------------------------------------------
# swd_part_shift.sdc  Sign-off constraints of the partition, mode shift
# ---------------------------------------------------------------------------

# Shift mode holds the scan enable high, which selects the scan inputs of the
# flops and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

set core_period 10000
source constraints/swd_part.sdc
