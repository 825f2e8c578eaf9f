# PIN EDGE ZONES
# A macro's pin edge is the side of its outline nearest the mean of its signal pins. Its zone is the band
# of the given depth in front of that side, as long as the side.
proc macro_pin_zones {reach} {
    set block [ord::get_db_block]
    set zones {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            error "[$inst getName] has no connected signal pin"
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set distances [dict create south [expr {$y - $bottom}] north [expr {$top - $y}] west [expr {$x - $left}] \
            east [expr {$right - $x}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        switch $edge {
            south { set zone [list $left [expr {$bottom - $reach}] $right $bottom] }
            north { set zone [list $left $top $right [expr {$top + $reach}]] }
            west { set zone [list [expr {$left - $reach}] $bottom $left $top] }
            east { set zone [list $right $bottom [expr {$right + $reach}] $top] }
        }
        lappend zones [list $inst $edge {*}$zone]
    }
    return $zones
}

proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc inside {x y left bottom right top} {
    return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# Macros with their halos and the zones themselves, where no clock cell is moved to
proc zone_keepouts {zones halo} {
    set keepouts [lmap zone $zones {lrange $zone 2 5}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $keepouts
}

# A cell goes straight out of its zone to just beyond the far side, unless that spot is in a keep-out
# or outside the core. The result tells whether it moved.
proc move_out_of_zone {cell zone keepouts} {
    lassign $zone macro edge left bottom right top
    set box [$cell getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        south { set y [expr {$bottom - $height}] }
        north { set y [expr {$top + $height}] }
        west { set x [expr {$left - $width}] }
        east { set x [expr {$right + $width}] }
    }
    set core [[ord::get_db_block] getCoreArea]
    if {![inside $x $y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        return 0
    }
    foreach area $keepouts {
        if {[inside $x $y {*}$area]} {
            return 0
        }
    }
    $cell setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    return 1
}

# CLOCK CELL SPREADING
# Under the power virus a macro draws its peak current at its pin edge, where the tree also likes to put
# the buffers that drive the macro's clock and the capture registers. Each clock cell in a pin edge zone
# is moved straight out of it, to just beyond its far side, unless that spot lies in a macro, its halo
# or another zone. Legalization follows in the stage.
proc spread_clock_cells {reach_um halo_um} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set zones [macro_pin_zones [expr {round($reach_um * $micron)}]]
    set keepouts [zone_keepouts $zones [expr {round($halo_um * $micron)}]]
    set moved 0
    set kept 0
    foreach {cell zone} [clock_cells_in_zones $zones] {
        if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        if {[move_out_of_zone $cell $zone $keepouts]} {
            incr moved
        } else {
            puts "clock spread: [$cell getName] stays at the pin edge of [[lindex $zone 0] getName]"
            incr kept
        }
    }
    puts "clock spread: $moved clock cells moved out of the pin edge zones, $kept kept"
}

proc clock_cells_in_zones {zones} {
    set found {}
    foreach cell [clock_cells] {
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach zone $zones {
            if {[inside $x $y {*}[lrange $zone 2 5]]} {
                lappend found $cell $zone
                break
            }
        }
    }
    return $found
}

# CLOCK CELLS KEPT OUT
# Repair and legalization after the tree can put a clock cell back into a zone. Such a cell is moved out
# as above and legalized while every other cell is locked and a blockage covers each zone, since the
# legalizer would otherwise take the nearest free site, which is often back inside. At the routed
# stages its nets lose their wires, which the stage's incremental route then redraws.
proc keep_clock_cells_out {{reach_um 30.0} {halo_um 10.0}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set zones [macro_pin_zones [expr {round($reach_um * $micron)}]]
    set found [clock_cells_in_zones $zones]
    if {![llength $found]} {
        puts "clock zones: no clock cell in a pin edge zone"
        return
    }
    set keepouts [zone_keepouts $zones [expr {round($halo_um * $micron)}]]
    set movable {}
    foreach {cell zone} $found {
        if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
            puts "clock zones: [$cell getName] is fixed at the pin edge of [[lindex $zone 0] getName]"
            continue
        }
        lappend movable $cell [$cell getLocation]
        move_out_of_zone $cell $zone $keepouts
    }

    # LEGALIZATION
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set blockages [lmap zone $zones {odb::dbBlockage_create $block {*}[lrange $zone 2 5]}]
    detailed_placement -max_displacement {400 100}
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # WIRES OF MOVED CELLS
    foreach {cell start} $movable {
        lassign $start x y
        lassign [$cell getLocation] new_x new_y
        puts [format "clock zones: %s moved %.1f um" [$cell getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($micron)}]]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set found [clock_cells_in_zones $zones]
    puts "clock zones: [expr {[llength $movable] / 2}] clock cells moved out of the pin edge zones, [expr {[llength $found] / 2}] left"
}

# The final stage stops on any clock cell in a zone.
proc check_clock_zones {{reach_um 30.0}} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set found [clock_cells_in_zones [macro_pin_zones [expr {round($reach_um * $micron)}]]]
    foreach {cell zone} $found {
        puts "clock zones: [$cell getName] stands at the pin edge of [[lindex $zone 0] getName]"
    }
    if {[llength $found]} {
        error "[expr {[llength $found] / 2}] clock cells stand in the pin edge zones"
    }
    puts "clock zones: no clock cell in a pin edge zone"
}
