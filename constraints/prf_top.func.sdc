set core_period 8.333
set ahb_period 13.333

# TEST MODE
# scan_mode is a static strap, low in operation, which leaves the clock gates and resets functional.
# scan_en is held low in functional operation, and shift mode times its paths.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN PORT BUDGETS
# In functional operation the scan ports are static, and the chains into the north partitions run from
# the south edge across the die, so the scan ports take a quarter of their clock's cycle here.
set scan_share 0.25

source constraints/prf_top.sdc
