# The installed optimize_mirroring does not repeat from the same input at a fixed thread count. This
# one visits the movable core cells in name order and mirrors a cell about its Y axis only where the
# horizontal spans of its nets shrink, so a run repeats bit for bit.
proc mirror_cells {} {
    set block [ord::get_db_block]

    # PIN POSITIONS
    # Only x changes when a cell is mirrored about its Y axis, so each net keeps the x of its pins.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set id [$net getId]
        set positions {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pin_slots([[$iterm getInst] getId]) $id [llength $positions]
            lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        set net_x($id) $positions
    }

    # CANDIDATES
    set candidates [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] eq "PLACED" && [$master isCore] && [$master getSymmetryY]
                && [info exists pin_slots([$inst getId])]} {
            dict set candidates [$inst getName] $inst
        }
    }

    if {[dict size $candidates] == 0} {
        error "mirror_cells: no movable core cell to mirror"
    }

    # MIRRORING
    # A pass can open a gain for a cell that an earlier one left, so passes repeat until one mirrors
    # nothing. Every mirroring shortens the total, so this ends.
    set order [lsort [dict keys $candidates]]
    set mirrored 0
    set passes 0
    set total_gain 0.0
    set changed 1
    while {$changed} {
        set changed 0
        incr passes
        foreach name $order {
            set inst [dict get $candidates $name]
            set box [$inst getBBox]
            set axis [expr {[$box xMin] + [$box xMax]}]
            set own [dict create]
            foreach {id index} $pin_slots([$inst getId]) {
                dict lappend own $id $index
            }
            set gain 0.0
            dict for {id indices} $own {
                # A net whose ends lie with other cells keeps its span while this cell's pins stay
                # between them. This spares the walk along the clock nets before the tree is built.
                if {![info exists net_span($id)]} {
                    set net_span($id) [list [tcl::mathfunc::min {*}$net_x($id)] [tcl::mathfunc::max {*}$net_x($id)]]
                }
                lassign $net_span($id) net_low net_high
                set inside 1
                foreach index $indices {
                    set x [lindex $net_x($id) $index]
                    if {$x <= $net_low || $x >= $net_high || $axis - $x < $net_low || $axis - $x > $net_high} {
                        set inside 0
                        break
                    }
                }
                if {$inside} {
                    continue
                }
                set low Inf
                set high -Inf
                set position 0
                foreach x $net_x($id) {
                    if {$position ni $indices} {
                        set low [expr {min($low, $x)}]
                        set high [expr {max($high, $x)}]
                    }
                    incr position
                }
                set now_low $low
                set now_high $high
                set new_low $low
                set new_high $high
                foreach index $indices {
                    set x [lindex $net_x($id) $index]
                    set now_low [expr {min($now_low, $x)}]
                    set now_high [expr {max($now_high, $x)}]
                    set new_low [expr {min($new_low, $axis - $x)}]
                    set new_high [expr {max($new_high, $axis - $x)}]
                }
                set gain [expr {$gain + ($now_high - $now_low) - ($new_high - $new_low)}]
            }
            if {$gain <= 0} {
                continue
            }

            # setOrient keeps the cell's origin, not its corner, so the corner is put back.
            set corner [$inst getLocation]
            $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setLocation {*}$corner
            dict for {id indices} $own {
                foreach index $indices {
                    lset net_x($id) $index [expr {$axis - [lindex $net_x($id) $index]}]
                }
                unset -nocomplain net_span($id)
            }
            incr mirrored
            set changed 1
            set total_gain [expr {$total_gain + $gain}]
        }
    }
    puts [format "mirror_cells: %d mirrorings of %d cells in %d passes, horizontal wire length %.1f um shorter" \
        $mirrored [dict size $candidates] $passes [expr {$total_gain / [$block getDbUnitsPerMicron]}]]
}
