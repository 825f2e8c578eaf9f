source flow/common.tcl
open_stage $::env(OUT)/3_pdn.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# SPINE MACRO OUTPUTS
# The read data go straight from each spine macro into its capture register, so their nets take no
# buffer. The platform view also gives A_DOUT a max_capacitance of 6.4e-14 pF, which repair_design
# rejects (RSZ-0169).
set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $macro_cells -filter "direction == output"]]

# FIXED STAGE FLOPS
# The wafer-map stage flops stand fixed side by side at the bus pins, so the repairs below may not
# widen them. A dont_touch would also stop the repeaters on the bus (RSZ-3006), so their sizes are
# noted before timing-driven placement, which resizes too, and restored after the repairs.
set stage_flops {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend stage_flops $inst [$inst getMaster]
    }
}

# GLOBAL PLACEMENT
# The partitions, spine macros and wafer-map stages are fixed, and the floorplan's blockages keep cells
# out of the middle of the west channel and all of the east channel.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven -timing_driven

# SCAN
source flow/scan_chains.tcl

# PORT BUFFERS AND TIES
# The wafer-map stage flops stand at their pins and take no port buffers, whose 512 cells would crowd
# the corridor's ends.
set bus_nets {}
foreach bterm [$block getBTerms] {
    if {[string match wmap_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        lappend bus_nets [$bterm getNet]
    }
}
buffer_ports -inputs -outputs
foreach net $bus_nets {
    set stage_pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "FIRM" && [[$iterm getMTerm] getName] in {D Q}} {
            incr stage_pins
        }
    }
    if {$stage_pins != 1} {
        error "wafer-map net [$net getName] is not wired from its pin to its stage flop"
    }
}

# WAFER-MAP OUTPUT BUFFERS
# Each stage 2 flop drives its pin through a buffer fixed in the empty row below it, at the flop's Q
# end, so that the buffers stay spread over the array instead of crowding the pins at the north edge.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orientation [dict create]
foreach row [$block getRows] {
    dict set row_orientation [[$row getBBox] yMin] [$row getOrient]
}
foreach bterm [$block getBTerms] {
    if {![string match wmap_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set flop [[$net getFirstOutput] getInst]
    lassign [$flop getLocation] flop_x flop_y
    set buffer_x [expr {$flop_x + [[$flop getMaster] getWidth] - [$port_buffer_master getWidth]}]
    set buffer_x [expr {$buffer_x / $site_width * $site_width}]
    set buffer_y [expr {$flop_y - [[$flop getMaster] getHeight]}]
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports "wmap_out\[$bit\]"] -buffer_name wmap_out_buffer_$bit \
        -net_name wmap_out_stage_$bit -location [list [expr {$buffer_x / $micron}] [expr {$buffer_y / $micron}]]
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    if {[$buffer getMaster] ne $port_buffer_master} {
        error "no port buffer at [$bterm getName]"
    }
    $buffer rename wmap_out_buffer_$bit
    [[$buffer findITerm A] getNet] rename wmap_out_stage_$bit
    $buffer setOrient [dict get $row_orientation $buffer_y]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus FIRM
    lappend stage_flops $buffer $port_buffer_master
    $net setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# WEST CHANNEL
# No cell may stand in the middle of the west channel, and its west end has room for few, so the buffers
# of the gradient, AHB and interrupt ports are moved to the spine end of the channel and the wires from
# there to the pins take no repeaters. The output buffers drive that 1.4 mm wire as sg13g2_buf_4.
set channel_end [[[$block findInst u_part_sw] getBBox] xMax]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[$bterm getBBox] xMax] >= $channel_end || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        $buffer swapMaster $strong_buffer
    }
    $buffer setLocation $channel_end [[$bterm getBBox] yMin]
    $net setDoNotTouch 1
}

# REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -verbose
remove_rebuffer_chains

# STAGE FLOP SIZES
foreach {inst master} $stage_flops {
    $inst swapMaster $master
}

# LEGALIZATION
# repair_design spaces repeaters along the long nets of the top, and a few land beyond the default reach
# of the legalizer from any free row (DPL-0036), so a cell may move 3,000 um across and 400 um up here.
detailed_placement -max_displacement {3000 400}
source flow/mirroring.tcl
mirror_cells
check_placement -verbose
global_connect

# CHECKS
check_placed

# REPORTS
report_stage 4_place
write_db $::env(OUT)/4_place.odb
