source flow/common.tcl
source flow/repair_procs.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $::env(OUT)/$eco_input.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A net that the flow keeps free of buffers (dont_touch: the spine macros' read data and the west
# channel's port nets, top_place.tcl) still takes a diode, which is no buffer. ODB refuses a connection
# to such a net (ODB-0373: T18 stopped here on u_job/u_table.macro_dout[54], whose capture register's
# D pin read 183.7 on Metal2 with no diffusion joined), so the flag is lifted for the connection and
# set again after it.
proc connect_diode {diode net} {
    set kept [$net isDoNotTouch]
    if {$kept} {
        $net setDoNotTouch 0
    }
    [$diode findITerm A] connect $net
    if {$kept} {
        $net setDoNotTouch 1
        puts "eco: diode [$diode getName] on kept net [$net getName]"
    }
}

# INCREMENTAL ROUTE
# The wires stay, and only the nets that take a diode are routed again.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# DIODES AT THE PARTITIONS' INPUTS
# The partition's abstract carries the gate areas behind its pins but not the partition's own wire,
# which OpenROAD would ignore as a pin's ANTENNAPARTIALMETALAREA, so check_antennas reads a partition
# input's ratio too low (feed_data[27] of u_part_sw: 303.0, against 348.9 in the GDS), and sign-off's
# antenna check does the same. The gates are the partition's input buffers and the delay cells in
# front of them. A check of T16's layout with the kit's antenna deck that counts no driver as a diode
# (a driver that only a higher metal joins protects nothing while the lower layers are made) found
# five such gates over the ratio of 200, up to 348.9. Each signal input of each partition gets an
# sg13g2_antennanp on the top's side, in front of its pin, so that the top's wire is tied to a diode on
# Metal1 near the pin. Clock nets are left out: the check found none of them, and a diode's load would
# move the tree's balance between the four copies.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $row_height}]
set touched {}
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "prf_part"} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # The pin's edge is the outline side nearest to it; the diode stands outside that side.
        set distances [dict create west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
            south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
        switch [lindex [lsort -integer -stride 2 -index 1 $distances] 0] {
            west { set x [expr {[$outline xMin] - $gap - [$diode_master getWidth]}] }
            east { set x [expr {[$outline xMax] + $gap}] }
            south { set y [expr {[$outline yMin] - $gap - $row_height}] }
            north { set y [expr {[$outline yMax] + $gap}] }
        }
        set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
        $diode setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
        $diode setPlacementStatus PLACED
        connect_diode $diode $net
        lappend touched [$net getName]
        incr index
    }
}
puts "eco: $index diodes at partition inputs"
if {$index == 0} {
    error "no partition input was found"
}

# DIODES AT GATES NEAR THE LIMIT
# check_antennas leaves out the Metal1 of a cell's own pin, which the GDS has: the delay cells behind
# wmap_in[90], [60] and [25] read 199.6, 197.1 and 197.0 in T17's check and 203.4, 201.0 and 200.8
# in the kit's deck. repair_antennas ignores its ratio margin on routed nets, so a gate whose
# cumulative ratio is within 10% of the limit of 200 while no diffusion is joined (a required ratio
# of 200) gets a diode beside its cell here, and its net is routed again.
#
# A net driven by a partition output takes the driver's diffusion area from the abstract, which
# OpenROAD counts at every layer and so raises the required ratio far above 200, while the deck counts
# that diffusion only from the layer where the partition's wire joins the net. On such a net a gate
# within 10% of the limit therefore gets a diode whatever the required ratio (T21: the buffer on
# bist_fail[12] read 232.1 on Metal3 against a required 14,172 here, and 248.8 on Metal4 in the
# stricter deck).
# The SRAMs' outputs are left out: their diffusion joins on their own pins' layer, and the deck found
# no gate behind them over the limit.
set block_driven {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "prf_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            dict set block_driven [string map {\\ {}} [$net getName]] 1
        }
    }
}
check_antennas -verbose -report_file $::env(OUT)/${eco_output}_ratios.rpt
set handle [open $::env(OUT)/${eco_output}_ratios.rpt]
set near {}
while {[gets $handle line] >= 0} {
    regexp {^Net: (\S+)} $line -> net_name
    regexp {^\s+Pin:\s+(\S+)/[^/\s]+ \(} $line -> inst_name
    if {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
        continue
    }
    if {[regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]
            && $ratio > 180.0
            && ($required == 200.0 || [dict exists $block_driven [string map {\\ {}} $net_name]])} {
        dict set near $net_name $inst_name 1
    }
}
close $handle
set near_count 0
dict for {net_name gates} $near {
    set net [$block findNet $net_name]
    foreach inst_name [dict keys $gates] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        connect_diode $diode $net
        lappend touched $net_name
        incr index
        incr near_count
    }
}
puts "eco: $near_count diodes at gates within 10% of the limit"

# LEGALIZATION
# Only the diodes move; every other cell is locked while the legalizer runs.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_diode_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {200 40}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
keep_clock_cells_out
check_placement -verbose
global_connect

# ROUTE
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental -congestion_report_file $::env(OUT)/${eco_output}_congestion.rpt
detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
check_antennas -report_file $::env(OUT)/${eco_output}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)/$eco_output.odb
