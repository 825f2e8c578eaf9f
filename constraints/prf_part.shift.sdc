set core_period 50.0

# TEST MODE
# scan_mode is held high for the whole test, which opens the clock gates, holds the
# synchronized reset inactive and forces the bank enables low. The reset pin is held high through
# the scan test, since it still clears the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source constraints/prf_part.sdc
