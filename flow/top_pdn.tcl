source flow/common.tcl
read_db $::env(OUT)/2_floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal2 straps cover 40% of the die for each net, and one of each lies over the west and east
# channels, where the rails of the port buffers rise through short TopMetal1 stripes. Their offset counts
# from the core, one row above the die's south edge, and puts the first VDD strap 28.5 um up the die, so
# that the last VSS strap still fits below the core's north edge. Under the power virus of T10 the drop
# grew along the straps from the middle trunks to the east edge of the spine (6.09 mV at 2,385.6,
# 1,527.1 um), so the straps are 20.16 um wide instead of 15.12 um, with 5.04 um between them, the space
# that TopMetal2 wants beside a wide line.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 50.4 -offset 10.0 -spacing 20.2
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 20.16 -pitch 50.4 -offset 24.72 -spacing 5.04
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -name part_grid -macro -cells prf_part -voltage_domains CORE
add_pdn_connect -grid part_grid -layers {TopMetal1 TopMetal2}

# SPINE MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 stripes cross them and rise to TopMetal1.
set spine_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_pdn_grid -name sram_grid -macro -cells $spine_macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# TRUNKS
# pdngen draws a layer only in its preferred direction, so the vertical TopMetal2 trunks are drawn here.
# Each tap position has a VDD trunk to its west and a VSS trunk to its east, 5 um apart.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set trunk_width 48.0
set trunk_gap 5.0
set clearance 5.0
set tap_depth 10.0
proc dbu {value} {
    return [expr {round($value * $::micron)}]
}
set trunks {}
foreach fraction {1 3 5} {
    set center [expr {$die_width * $fraction / 6.0}]
    lappend trunks VDD [expr {$center - $trunk_gap / 2 - $trunk_width}] VSS [expr {$center + $trunk_gap / 2}]
}

# STRAPS CUT BACK
# Straps and vias on TopMetal2 stop 5 um short of every trunk of the other net, so that VDD and VSS
# never meet on that layer.
foreach net {VDD VSS} {
    set zones {}
    foreach {owner left} $trunks {
        if {$owner ne $net} {
            lappend zones [dbu [expr {$left - $clearance}]] [dbu [expr {$left + $trunk_width + $clearance}]]
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] ne "TopMetal2"} {
                continue
            }
            set pieces [list [list [$box xMin] [$box xMax]]]
            foreach {low high} $zones {
                set kept {}
                foreach piece $pieces {
                    lassign $piece x1 x2
                    if {$x2 <= $low || $x1 >= $high} {
                        lappend kept $piece
                        continue
                    }
                    if {![$box isVia] && $x1 < $low} {
                        lappend kept [list $x1 $low]
                    }
                    if {![$box isVia] && $x2 > $high} {
                        lappend kept [list $high $x2]
                    }
                }
                set pieces $kept
            }
            if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
                continue
            }
            foreach piece $pieces {
                lassign $piece x1 x2
                odb::dbSBox_create $swire $top_layer $x1 [$box yMin] $x2 [$box yMax] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
        }
    }
}

# TAPS
# pdngen has made a terminal for each supply net, and the ends of the trunks at the south and north
# edges become its pins. TopMetal2 wider than 30 um needs a slit (Slt.c.TM2), so each trunk is drawn as
# three bars with 5 um between them (the recommended TopMetal2 space beside a wide line, TM2.bR), which
# the straps of its net join at every crossing. The sign-off feeds each trunk 8, 24 and 40 um from its
# west edge, one point on each bar.
set trunk_bars {{0.0 12.5} {17.5 30.5} {35.5 48.0}}
foreach {net left} $trunks {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach bar $trunk_bars {
        lassign $bar west east
        set x1 [dbu [expr {$left + $west}]]
        set x2 [dbu [expr {$left + $east}]]
        odb::dbSBox_create $wire $top_layer $x1 0 $x2 [dbu $die_height] STRIPE
        foreach bottom [list 0.0 [expr {$die_height - $tap_depth}]] {
            set shape [odb::dbBPin_create [$block findBTerm $net]]
            odb::dbBox_create $shape $top_layer $x1 [dbu $bottom] $x2 [dbu [expr {$bottom + $tap_depth}]]
            $shape setPlacementStatus FIRM
        }
    }
}

# CONNECTIONS
check_supplies -floorplanning

write_db $::env(OUT)/3_pdn.odb
