source flow/common.tcl
open_stage $::env(OUT)/3_pdn.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# GLOBAL PLACEMENT
# Timing-driven placement keeps each pipeline register beside the logic of its critical input.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven -timing_driven

# SCAN
source flow/scan_chains.tcl

# PORT BUFFERS AND TIES
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# REPAIR
# Both corners are loaded, so slew, capacitance, fanout and setup are repaired against the worse of them.
estimate_parasitics -placement
repair_design -max_wire_length 250
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -verbose

# LEGALIZATION
detailed_placement
source flow/mirroring.tcl
mirror_cells
check_placement -verbose
global_connect

# CHECKS
check_placed

# REPORTS
report_stage 4_place
write_db $::env(OUT)/4_place.odb
