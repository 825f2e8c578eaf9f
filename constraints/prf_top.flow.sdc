set core_period 8.333
set ahb_period 13.333

# TEST MODE
# The flow leaves scan_en free, so that the paths into the scan inputs get hold repair. It takes none of
# the functional cycle here, because functional operation holds it low and its paths count only in shift
# mode, whose clocks run at 50 ns. scan_mode is left free too: under case analysis its port would get no
# buffer and its net, which reaches every clock gate, reset and macro enable of the top, no repair. As a
# static strap it takes none of the cycle and has no hold check.

# SCAN PORT BUDGETS
# As in functional mode.
set scan_share 0.25

source constraints/prf_top.sdc

set_input_delay {*}$core_edge -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_edge 0.0 [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
