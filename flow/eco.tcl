source flow/common.tcl
source flow/repair_procs.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
read_db $::env(OUT)/$eco_input.odb
read_timing
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# PARASITICS
# The repair reads the routed wires as extracted, since the placement and global-route estimates
# differ from them by up to 0.3 ns on the long feed paths.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT)/${eco_input}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(OUT)/${eco_input}_fast.spef

# ROUTES
# The wires and guides of every signal net are taken off before the repair. With them in place the
# repair crashes in the global router's callbacks, or stops with RSZ-0074 when it rebuffers a net from
# the incremental route's guides. Both routes are run again below, with the settings of their stages.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
remove_fillers

# Nets that the repair changes are estimated from their placement, and the others keep their
# extracted values.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT)/${eco_input}_$corner.spef
}
report_stage ${eco_output}_pre_repair

# REPAIR
set firm_cells [note_firm_cells]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
# At the top the repair strings single-fanout rebuffer cells on the solver's paths that it cannot close, up
# to 37 sg13g2_buf_1 in a row and 4.8 ns in run T7. Where ECO_REMOVE_CHAINS is set, every rebuffer fed by
# another one alone is removed, the repair runs once more, and chains that it strings again are removed.
# The routes are all redone below, so no route has to follow the removed cells.
if {[info exists ::env(ECO_REMOVE_CHAINS)]} {
    set before [llength [$block getInsts]]
    remove_rebuffer_chains
    puts "eco: [expr {$before - [llength [$block getInsts]]}] chained rebuffer cells removed"
    report_stage ${eco_output}_unchained
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
    set before [llength [$block getInsts]]
    remove_rebuffer_chains
    puts "eco: [expr {$before - [llength [$block getInsts]]}] chained rebuffer cells removed after the second repair"
}
repair_timing -hold -hold_margin 0.03 -verbose
restore_firm_cells $firm_cells

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed cells added or resized"
# At the top a repeater can land beyond the legalizer's default reach from a free row (DPL-0036), and
# the top's stages allow a larger move (ECO_MAX_DISPLACEMENT, in um across and up).
if {[info exists ::env(ECO_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
} else {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
keep_clock_cells_out
source flow/mirroring.tcl
mirror_cells
check_placement -verbose

# GLOBAL ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -resistance_aware -congestion_report_file $::env(OUT)/${eco_output}_congestion.rpt -verbose
repair_antennas_everywhere sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas_everywhere sg13g2_antennanp -iterations 5
    detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
}
check_antennas -report_file $::env(OUT)/${eco_output}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)/$eco_output.odb
utl::redirectFileBegin $::env(OUT)/$eco_output.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
