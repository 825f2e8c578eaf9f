source flow/clock_spread.tcl

# Cells that the floorplan fixes side by side (the wafer-map stage flops) must keep their size, or they
# overlap their neighbours, which legalization never moves. A dont_touch would also stop the repair of
# their nets, so each stage notes their masters before its repairs and restores them after.
proc note_firm_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend cells $inst [$inst getMaster]
        }
    }
    return $cells
}

proc restore_firm_cells {cells} {
    foreach {inst master} $cells {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
}

# Nets that the flow keeps free of buffers (dont_touch), such as the top's west-channel port nets, may
# still take antenna diodes, so their flag is lifted for the repair.
proc repair_antennas_everywhere {args} {
    set kept_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas {*}$args
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
}
