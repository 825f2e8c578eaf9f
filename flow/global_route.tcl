source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(OUT)/5_1_cts.odb
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# LAYER CAPACITY
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -resistance_aware -congestion_report_file $::env(OUT)/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_pre_repair

# REPAIR
source flow/repair_procs.tcl
set firm_cells [note_firm_cells]

# Slew and capacitance are repaired on the routed lengths, and only the nets of cells that legalization
# moves are routed again. Setup is not repaired here, because it reads about 1 ns worse on these
# estimates than on the extracted wires, and a repair to that figure ran for 20 minutes and then stopped
# with GRT-0228 in the incremental route.
estimate_parasitics -global_routing
repair_design -max_wire_length 250
restore_firm_cells $firm_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $::env(OUT)/5_2_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03 -verbose
restore_firm_cells $firm_cells
global_route -start_incremental
detailed_placement
keep_clock_cells_out
global_route -end_incremental -resistance_aware -congestion_report_file $::env(OUT)/5_2_congestion_timing.rpt

# ANTENNAS
# The margin leaves room for the detailed route, whose wires can be longer than the guides.
repair_antennas_everywhere sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(OUT)/5_2_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
write_db $::env(OUT)/5_2_grt.odb
report_stage 5_2_grt
