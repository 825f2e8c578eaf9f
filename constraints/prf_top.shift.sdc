set core_period 50.0
set ahb_period 50.0

# TEST MODE
# scan_mode is held high for the whole test, which opens the clock gates, holds the
# synchronized resets inactive and forces the macro enables low. Both reset pins are held high
# through the scan test, since they still clear the reset synchronizers and the AHB slave's
# data-phase registers.
set_case_analysis 1 [get_ports scan_mode]

# SCAN PORT BUDGETS
# The scan ports take half a shift cycle.
set scan_share 0.5

source constraints/prf_top.sdc
