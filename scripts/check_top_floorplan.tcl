# TARGETS
set max_channel 40.0
set corridor_width 150.0
set top_signal_layer Metal5
set partition_orient {u_part_nw R0 u_part_sw R0 u_part_ne MY u_part_se MY}
set chain_count 20
set partition_chains 16

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::micron}]
}

# SETTINGS
set layers [split $::env(ROUTING_LAYERS) -]
verdict settings/layers [expr {[lindex $layers end] eq $top_signal_layer}] "signal routing $::env(ROUTING_LAYERS)"
verdict settings/chains [expr {[tcl::mathop::+ {*}[dict values $::env(SCAN_CHAINS)]] == $chain_count}] \
    "chains $::env(SCAN_CHAINS)"

# PARTITIONS
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes [dict create]
dict for {name orient} $partition_orient {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict partitions/$name 0 "not found"
        continue
    }
    dict set boxes $name [$inst getBBox]
    verdict partitions/$name [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] \
        "[$inst getOrient], [string tolower [$inst getPlacementStatus]]"
}

# CHANNELS
# The channel between the north and south partitions of each side, and the spine between the sides.
if {[dict size $boxes] == 4} {
    foreach {north south} {u_part_nw u_part_sw u_part_ne u_part_se} {
        set gap [microns [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
        verdict channels/$north [expr {$gap > 0 && $gap <= $max_channel}] [format "%.2f um to %s" $gap $south]
    }
    set spine [microns [expr {[[dict get $boxes u_part_ne] xMin] - [[dict get $boxes u_part_nw] xMax]}]]
    verdict channels/spine [expr {$spine >= 784.48 + $corridor_width}] [format "%.2f um" $spine]
}

# SPINE MACROS
set spine_macros {RM_IHPSG13_1P_512x64_c2_bm_bist {MX south} RM_IHPSG13_1P_256x64_c2_bm_bist {R0 north}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $spine_macros $master]} {
        continue
    }
    lassign [dict get $spine_macros $master] orient side
    set box [$inst getBBox]
    set at_side [expr {$side eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
    verdict macros/$master [expr {[$inst getOrient] eq $orient && [microns $at_side] <= 20.0}] \
        "[$inst getOrient], [format %.1f [microns $at_side]] um from the $side edge"
}

# PIN SIDES
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    if {[string match wmap_in* $name] || $name in {clk_core rst_core_n scan_en scan_mode}
            || [string match scan_* $name]} {
        set expected south
    } elseif {[string match wmap_out* $name]} {
        set expected north
    } else {
        set expected west
    }
    set side [side_of $bterm]
    if {$side ne $expected} {
        dict set wrong $name "$side, not $expected"
    }
}
verdict pins/sides [expr {[dict size $wrong] == 0}] \
    [expr {[dict size $wrong] ? "[dict size $wrong] ports misplaced, first [lindex [dict keys $wrong] 0]: [lindex [dict values $wrong] 0]" : "every port on its edge"}]

# CORRIDOR
# The bus pins run in bit order from west to east along the corridor.
set previous -1
set ordered 1
for {set bit 0} {$bit < 256} {incr bit} {
    set x [[[$block findBTerm "wmap_in\[$bit\]"] getBBox] xMin]
    if {$x <= $previous} {
        set ordered 0
    }
    set previous $x
}
set span [microns [expr {$previous - [[[$block findBTerm "wmap_in\[0\]"] getBBox] xMin]}]]
verdict corridor/order [expr {$ordered && $span <= $corridor_width}] [format "bit order %s, %.1f um wide" \
    [expr {$ordered ? "kept" : "broken"}] $span]

# SCAN CHAINS
# Each of the first 16 chains enters a partition's chain at its head.
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prf_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] > 1} {
            incr joined
        }
    }
}
verdict scan/partitions [expr {$joined == $partition_chains}] "$joined of $partition_chains partition chains joined"

if {$failures} {
    puts "top floorplan check failed: $failures items"
    exit 1
}
puts "top floorplan check passed"
