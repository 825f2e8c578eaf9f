# Counts the clock tree's buffers within a distance of each macro's pin edge, for the IR hot-spot record.
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 30.0}] * $micron)}]

source flow/clock_spread.tcl
set buffers [clock_cells]
puts "clock tree cells: [llength $buffers]"

# PIN EDGES
puts [format "%-40s %-6s %s" macro edge "clock cells within [expr {$reach / $micron}] um"]
set total 0
foreach zone [macro_pin_zones $reach] {
    lassign $zone inst edge zone_left zone_bottom zone_right zone_top
    set near 0
    set names {}
    foreach buffer $buffers {
        set cell [$buffer getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {[inside $cx $cy $zone_left $zone_bottom $zone_right $zone_top]} {
            lappend names [$buffer getName]
            incr near
        }
    }
    incr total $near
    puts [format "%-40s %-6s %d %s" [$inst getName] $edge $near [join $names]]
}
puts "clock tree cells at macro pin edges: $total"
