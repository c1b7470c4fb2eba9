# ---------------------------------------------------------------------------
# swd_part_func.sdc  Sign-off constraints of the partition, mode func
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable low, which selects the D inputs of
# the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

set core_period 1111
source constraints/swd_part.sdc
