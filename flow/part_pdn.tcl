source flow/common.tcl
read_db $::env(OUT)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LOGIC GRID
# Metal1 rails are fed by via stacks from TopMetal1 stripes, whose shapes are the partition's supply pins.
# Metal5 is left to signals over the logic band. Under the power virus of R6 the drop gathered along the
# rails halfway between stacks 50.4 um apart, so the stripes stand 25.2 um apart, at 2.4 um (the least
# that holds the top's TopVia2 with its enclosure), which blocks 9.5% of the vertical tracks under them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.4 -pitch 25.2 -offset 12.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins run upright on Metal4, so Metal5 stripes cross them and carry the current up
# to the TopMetal1 stripes above.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

# CONNECTIONS
check_supplies -floorplanning

write_db $::env(OUT)/3_pdn.odb
