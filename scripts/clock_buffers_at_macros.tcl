# Counts the clock tree's buffers within a distance of each macro's pin edge, for the IR hot-spot record.
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 30.0}] * $micron)}]

# CLOCK BUFFERS
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend buffers $inst
            break
        }
    }
}
puts "clock tree cells: [llength $buffers]"

# PIN EDGES
# A macro's pin edge is the side of its outline nearest the mean of its signal pins.
puts [format "%-40s %-6s %s" macro edge "clock cells within [expr {$reach / $micron}] um"]
set total 0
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
    set distances [dict create south [expr {$y - $bottom}] north [expr {$top - $y}] west [expr {$x - $left}] east [expr {$right - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch $edge {
        south { set zone [list $left [expr {$bottom - $reach}] $right $bottom] }
        north { set zone [list $left $top $right [expr {$top + $reach}]] }
        west { set zone [list [expr {$left - $reach}] $bottom $left $top] }
        east { set zone [list $right $bottom [expr {$right + $reach}] $top] }
    }
    lassign $zone zone_left zone_bottom zone_right zone_top
    set near 0
    foreach buffer $buffers {
        set cell [$buffer getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$cx >= $zone_left && $cx <= $zone_right && $cy >= $zone_bottom && $cy <= $zone_top} {
            incr near
        }
    }
    incr total $near
    puts [format "%-40s %-6s %d" [$inst getName] $edge $near]
}
puts "clock tree cells at macro pin edges: $total"
