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

# CLOCK CELL SPREADING
# Under the power virus a macro draws its peak current at its pin edge, where the tree also likes to put
# the buffers that drive the macro's clock and the capture registers. Each clock cell in a pin edge zone
# is moved straight out of it, to just beyond its far side, unless that spot lies in a macro, its halo
# or another zone. Legalization follows in the stage.
proc spread_clock_cells {reach_um halo_um} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $micron)}]
    set halo [expr {round($halo_um * $micron)}]
    set core [$block getCoreArea]
    set zones [macro_pin_zones $reach]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set moved 0
    set kept 0
    foreach cell [clock_cells] {
        if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set box [$cell getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach zone $zones {
            lassign $zone macro edge left bottom right top
            if {![inside $x $y $left $bottom $right $top]} {
                continue
            }
            switch $edge {
                south { set y [expr {$bottom - $height}] }
                north { set y [expr {$top + $height}] }
                west { set x [expr {$left - $width}] }
                east { set x [expr {$right + $width}] }
            }
            set blocked [expr {![inside $x $y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
            foreach area [concat $keepouts [lmap other $zones {lrange $other 2 5}]] {
                if {[inside $x $y {*}$area]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                puts "clock spread: [$cell getName] stays at the pin edge of [$macro getName]"
                incr kept
            } else {
                $cell setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
                incr moved
            }
            break
        }
    }
    puts "clock spread: $moved clock cells moved out of the pin edge zones, $kept kept"
}
