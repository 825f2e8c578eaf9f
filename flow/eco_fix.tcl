source flow/common.tcl
source flow/repair_procs.tcl
source flow/limits.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set prefix [expr {$round == 1 ? "eco" : "eco$round"}]
read_db $::env(OUT)/$eco_input.odb
read_timing
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PARASITICS
# The input's extracted wires, from a session of their own (extract.tcl), and sign-off's judgment of
# them (check_limits.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT)/${eco_input}_$corner.spef
}
report_stage ${eco_output}_pre_repair
set judged [limit_rows $eco_input]

# INCREMENTAL ROUTE
# The wires stay, and only the nets that the fixes below split are routed again.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
set touched {}

# KEPT NETS
# The top keeps its spine macros' read-data nets and its west-channel port nets free of buffers through
# the repairs (dont_touch, top_place.tcl). A fix below names its net, so the flag is taken off first.
proc release_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        puts "eco: [$net getName] released from dont_touch"
    }
}

# SLEW AND CAPACITANCE
# A driver within the margin of its capacitance or slew limit gets a buffer beside it, which leaves it
# only the stub to the buffer. An input within the margin of its slew limit gets a buffer beside it,
# which drives the pin over a stub while the long wire ends at the buffer. The spine macros' and the
# banks' inputs have tighter limits than the cells.
set index 0
set buffered {}
foreach row $judged {
    lassign $row check pin_name
    if {$check ni {slew capacitance} || $pin_name in $buffered} {
        continue
    }
    lappend buffered $pin_name
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "eco: no buffer at port $pin_name, $check [lrange $row 2 end]"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
    release_net $net
    if {[get_property $pin direction] eq "output"} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
            -buffer_name ${prefix}_load_buffer_$index -net_name ${prefix}_load_net_$index
        lappend touched [$net getName] ${prefix}_load_net_$index
        puts "eco: buffer after $pin_name, $check [lrange $row 2 end]"
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
            -buffer_name ${prefix}_slew_buffer_$index -net_name ${prefix}_slew_net_$index
        lappend touched [$net getName] ${prefix}_slew_net_$index
        puts "eco: buffer before $pin_name, $check [lrange $row 2 end]"
    }
    incr index
}

# FANOUT
# A driver over the fanout limit hands its loads, in groups of eight ordered by position, to new buffers
# until it drives no more than eight pins. Antenna diodes stay on the driver.
set index 0
foreach row $judged {
    lassign $row check pin_name fanout limit
    if {$check ne "fanout"} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? [[$block findBTerm $pin_name] getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
    set driver_master [expr {$pin eq "" ? "" : [[[sta::sta_to_db_pin $pin] getInst] getMaster]}]
    set buffer_cell [expr {$driver_master ne "" && [string match sg13g2_buf_* [$driver_master getName]]
        ? [$driver_master getName] : "sg13g2_buf_4"}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            set box [$iterm getBBox]
            lappend loads [list [$box xCenter] [$box yCenter] [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    set loads [lsort -real -index 1 [lsort -real -index 0 $loads]]
    release_net $net
    set original [$net getName]
    set buffers 0
    while {[llength $loads] + $buffers > $limit} {
        set group [lrange $loads 0 [expr {$limit - 1}]]
        set loads [lrange $loads $limit end]
        set x 0.0
        set y 0.0
        set group_pins {}
        foreach load $group {
            lassign $load load_x load_y inst mterm
            set x [expr {$x + $load_x / double($micron) / [llength $group]}]
            set y [expr {$y + $load_y / double($micron) / [llength $group]}]
            lappend group_pins [get_pins [$inst getName]/$mterm]
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $group_pins -location [list $x $y] \
            -buffer_name ${prefix}_fanout_buffer_$index -net_name ${prefix}_fanout_net_$index
        lappend touched $original ${prefix}_fanout_net_$index
        incr buffers
        incr index
    }
    puts "eco: $pin_name drove $fanout pins, split over buffers"
}

# SETUP
# Where ECO_SETUP_FIX_MARGIN is set, endpoints within it at the slow corner are repaired by sizing
# alone: no buffer is added or removed and no pin swapped, so every net keeps its pins and only the
# nets of the sized cells are routed again. The sized cells are left free in the legalization below.
set sized {}
set setup_misses [llength [lsearch -all -index 0 $judged setup]]
if {[info exists ::env(ECO_SETUP_FIX_MARGIN)] && ($round == 1 || $setup_misses > 0)} {
    set firm_cells [note_firm_cells]
    set start_masters [dict create]
    foreach inst [$block getInsts] {
        dict set start_masters [$inst getName] [$inst getMaster]
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_FIX_MARGIN) -sequence sizeup -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_last_gasp -verbose
    restore_firm_cells $firm_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [$inst getMaster]} {
            lappend sized $name
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
    puts "eco: [llength $sized] cells sized for setup"
}

# HOLD
# In the first round, endpoints within the hold margin at the fast corner get a delay cell in front of
# their pin. Later rounds take only the misses that sign-off's judgment finds (JUDGED HOLD).
set delayed {}
proc insert_delay {pin prefix index} {
    lappend ::delayed [get_full_name $pin]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    release_net $net
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]] \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    return [list [$net getName] ${prefix}_net_$index]
}
set hold_margin 0.06
set index 0
# An output port has no instance pin to take the cell: it goes in front of the input of the port's
# driver where that is a buffer, and is left out, with its slack printed, where it is not.
proc port_driver_input {pin} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set inst [$driver getInst]
    if {[llength $inputs] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    return [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
}
set hold_paths {}
if {$round == 1} {
    set hold_paths [find_timing_paths -scenes fast -path_delay min -slack_max $hold_margin -group_path_count 200 \
        -endpoint_path_count 1]
}
foreach path $hold_paths {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        set port_name [get_full_name $pin]
        set pin [port_driver_input $pin]
        if {$pin eq ""} {
            puts "eco: no delay before port $port_name, its driver is not a buffer, slack [format %.3f [get_property $path slack]] ns"
            continue
        }
        puts "eco: port $port_name takes its delay before its driver's input"
    }
    lappend touched {*}[insert_delay $pin ${prefix}_hold $index]
    puts "eco: delay before [get_full_name $pin], slack [format %.3f [get_property $path slack]] ns"
    incr index
}

# HOLD AT HARDENED BLOCKS
# A hardened block's timing view can read more hold slack at its pins than flat timing of the whole chip
# does, so paths that start or end at a block (BLOCKS) take the wider ECO_BLOCK_HOLD_MARGIN where it is
# set. A delay cell goes in only where the endpoint keeps 0.5 ns of setup slack at the slow corner.
proc on_block {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] getName] in $::env(BLOCKS)}]
}
if {$round == 1 && [info exists ::env(ECO_BLOCK_HOLD_MARGIN)]} {
    set candidates {}
    foreach path [find_timing_paths -scenes fast -path_delay min -slack_max $::env(ECO_BLOCK_HOLD_MARGIN) \
            -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[on_block $pin] || [on_block [get_property $path startpoint]]} {
            lappend candidates [get_full_name $pin] [get_property $path slack]
        }
    }
    set index 0
    foreach {pin_name hold_slack} $candidates {
        set pin [get_pins $pin_name]
        set setup_paths [find_timing_paths -scenes slow -path_delay max -to $pin]
        set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : ""}]
        if {$setup_slack ne "" && $setup_slack < 0.5} {
            puts "eco: no block delay before $pin_name, setup slack [format %.3f $setup_slack] ns"
            continue
        }
        lappend touched {*}[insert_delay $pin ${prefix}_block_hold $index]
        puts "eco: block delay before $pin_name, slack [format %.3f $hold_slack] ns"
        incr index
    }
}

# HOLD AT INPUT PORTS
# Sign-off times each corner in a session of its own, and its port constraints count from the register
# whose clock arrives nearest the mean at that corner; with both corners loaded the flow picks a
# register near the mean at both, whose fast arrival may lie elsewhere. On R9 the flow read +0.046 ns
# of hold at the fast corner where sign-off read -0.012 ns from feed_data[63] to its register. Paths
# from an input port therefore take the wider ECO_PORT_HOLD_MARGIN where it is set, with the same
# setup condition as above.
if {$round == 1 && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
    set candidates {}
    foreach path [find_timing_paths -scenes fast -path_delay min -slack_max $::env(ECO_PORT_HOLD_MARGIN) \
            -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set pin [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $start]] ne "" && [sta::sta_to_db_pin $pin] ne "NULL"} {
            lappend candidates [get_full_name $pin] [get_property $path slack]
        }
    }
    set index 0
    foreach {pin_name hold_slack} $candidates {
        set pin [get_pins $pin_name]
        set setup_paths [find_timing_paths -scenes slow -path_delay max -to $pin]
        set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : ""}]
        if {$setup_slack ne "" && $setup_slack < 0.5} {
            puts "eco: no port delay before $pin_name, setup slack [format %.3f $setup_slack] ns"
            continue
        }
        lappend touched {*}[insert_delay $pin ${prefix}_port_hold $index]
        puts "eco: port delay before $pin_name, slack [format %.3f $hold_slack] ns"
        incr index
    }
}

# JUDGED HOLD
# A hold miss in any mode or corner of sign-off's judgment gets a delay cell, unless one went in
# front of its pin above.
set index 0
foreach row $judged {
    lassign $row check pin_name hold_slack
    if {$check ne "hold" || $hold_slack >= 0} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [port_driver_input [get_ports $pin_name]]
        if {$pin eq ""} {
            puts "eco: no delay before port $pin_name, its driver is not a buffer, judged slack $hold_slack ns"
            continue
        }
    }
    if {[get_full_name $pin] in $delayed} {
        continue
    }
    lappend touched {*}[insert_delay $pin ${prefix}_judged_hold $index]
    puts "eco: delay before [get_full_name $pin], judged slack $hold_slack ns"
    incr index
}

# LEGALIZATION
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *${prefix}_* [$inst getName]]
            && [lsearch -exact $sized [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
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
check_placement -verbose

# ROUTE
# The new nets have no wires yet, and their names may have gained a module prefix.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental -congestion_report_file $::env(OUT)/${eco_output}_congestion.rpt
detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas_everywhere sg13g2_antennanp -iterations 5
    detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
}
check_antennas -report_file $::env(OUT)/${eco_output}_antennas.rpt

# ANTENNA JUMPERS
# A net that the check still lists has each run of three gcells or more on the failing layer moved two
# layers up in its guides, with its end gcells kept on the lower layers, and is routed again. A diode
# does not help where the router joins it one layer up, and repair_antennas adds jumpers only while no
# net has wires.
set violations {}
set handle [open $::env(OUT)/${eco_output}_antennas.rpt]
foreach line [split [read $handle] "\n"] {
    regexp {^Net: (\S+)} $line -> net_name
    regexp {Layer: (\S+)} $line -> layer_name
    if {[string match *VIOLATED* $line]} {
        lappend violations [list $net_name $layer_name]
    }
}
close $handle

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex [split $::env(ROUTING_LAYERS) -] end]] getRoutingLevel]
set jumpered 0
foreach violation [lsort -unique $violations] {
    lassign $violation net_name layer_name
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    if {$level == 0 || $level + 2 > $top_level} {
        puts "eco: no jumper for $net_name on $layer_name"
        continue
    }
    set middle [$tech findRoutingLayer [expr {$level + 1}]]
    set upper [$tech findRoutingLayer [expr {$level + 2}]]
    set runs 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gcell [expr {min([$box dx], [$box dy])}]
        if {[$guide getLayer] ne $layer || max([$box dx], [$box dy]) < 3 * $gcell} {
            continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$box dx] > [$box dy]} {
            set ends [list [odb::new_Rect $x0 $y0 [expr {$x0 + $gcell}] $y1] \
                [odb::new_Rect [expr {$x1 - $gcell}] $y0 $x1 $y1]]
        } else {
            set ends [list [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + $gcell}]] \
                [odb::new_Rect $x0 [expr {$y1 - $gcell}] $x1 $y1]]
        }
        foreach end $ends {
            odb::dbGuide_create $net $layer $middle $end 0
            odb::dbGuide_create $net $middle $upper $end 0
        }
        odb::dbGuide_create $net $upper $middle [odb::new_Rect $x0 $y0 $x1 $y1] 0
        odb::dbGuide_destroy $guide
        incr runs
    }
    if {$runs > 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: jumper on $net_name, $runs runs of $layer_name moved to [$upper getName]"
        incr jumpered
    }
}
if {$jumpered > 0} {
    detailed_route -droute_end_iter 30 -output_drc $::env(OUT)/${eco_output}_drc.rpt -verbose 1
    check_antennas -report_file $::env(OUT)/${eco_output}_antennas.rpt
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)/$eco_output.odb
