source flow/common.tcl
source flow/repair_procs.tcl
read_db $::env(OUT)/5_2_grt.odb

# DETAILED ROUTE
# The router converges in well under 30 passes when the global route has no overflow, and a run that
# needs more is better judged at its global route.
detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/5_3_route_drc.rpt -verbose 1

# ANTENNAS
# A net that the detailed route has made longer than its guide gets a diode and is routed again.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas_everywhere sg13g2_antennanp -iterations 5
    detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/5_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(OUT)/5_3_antennas.rpt

# FILL
# Plain filler only, because the kit's decap cells break Metal1 spacing next to routed pins.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUT)/5_3_route.odb
utl::redirectFileBegin $::env(OUT)/5_3_route.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
