source flow/common.tcl

# NETLIST
read_physical
read_timing
read_verilog $::env(OUT)/1_synth.v
link_design prf_top
read_constraints
remove_buffers

# SCAN FLOPS
set_dft_config -max_chains [tcl::mathop::+ {*}[dict values $::env(SCAN_CHAINS)]] -clock_mixing no_mix
scan_replace

# DIE
# The partitions sit 10 um inside the die edge with a 40 um channel between the north and south pairs,
# and the spine between the west and east pairs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set side [expr {double([[[ord::get_db] findMaster prf_part] getWidth]) / $micron}]
set spine_width 1000.0
set inset 10.0
set channel 40.0
set die_width [expr {2 * $side + $spine_width + 2 * $inset}]
set die_height [expr {2 * $side + $channel + 2 * $inset}]
puts "partition side $side um, die [format %.2f $die_width] x [format %.2f $die_height] um"
# The rows fill the die but for one row at the south edge, whose rail would otherwise stand half
# outside it. The partitions come within 10 um of the edge.
set edge_row 3.78
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge_row $die_width $die_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# NW and SW in R0 and NE and SE in MY, so that every partition's port edge faces the spine.
set spine_left [expr {$inset + $side}]
set spine_right [expr {$spine_left + $spine_width}]
set north_row [expr {$inset + $side + $channel}]
place_macro -macro_name u_part_nw -location [list $inset $north_row] -orientation R0 -exact
place_macro -macro_name u_part_sw -location [list $inset $inset] -orientation R0 -exact
place_macro -macro_name u_part_ne -location [list $spine_right $north_row] -orientation MY -exact
place_macro -macro_name u_part_se -location [list $spine_right $inset] -orientation MY -exact

# SPINE MACROS
# The template store sits at the south end with its pins facing north, the candidate table at the north
# end with its pins facing south, both 20 um inside the spine's west side.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x64* $master]} {
        place_macro -macro_name [$inst getName] -location [list [expr {$spine_left + 20}] $inset] -orientation MX -exact
    } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
        set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
        place_macro -macro_name [$inst getName] -location [list [expr {$spine_left + 20}] \
            [expr {$die_height - $inset - $height}]] -orientation R0 -exact
    }
}
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# CHANNELS
# The west channel holds only the port buffers, in its last 20 um at the spine, and the east channel
# holds no cells. Logic at the channel's west end would sit 1.4 mm from the rest of its unit.
set channel_bottom [expr {round(($inset + $side) * $micron)}]
set channel_top [expr {round(($inset + $side + $channel) * $micron)}]
odb::dbBlockage_create $block 0 $channel_bottom \
    [expr {round(($spine_left - 20.0) * $micron)}] $channel_top
odb::dbBlockage_create $block [expr {round($spine_right * $micron)}] $channel_bottom \
    [expr {round($die_width * $micron)}] $channel_top

# WEST PINS
# The gradient link, AHB and interrupt enter the west channel on Metal3 and Metal5, two pins on each
# track pair, in the order of their connections at the spine end.
set west_order {
    grad_data[*] grad_valid grad_ready clk_ahb rst_ahb_n ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_haddr[*] ahb_hready ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp irq_done
}
set west {}
foreach pattern $west_order {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    lappend west {*}[lsort -dictionary $names]
}
set track 0.42
set y [expr {ceil(($inset + $side + ($channel - [llength $west] / 2 * $track) / 2) / $track) * $track}]
foreach {lower upper} $west {
    place_pin -pin_name $lower -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.21} -force_to_die_boundary -placed_status
    if {$upper ne ""} {
        place_pin -pin_name $upper -layer Metal5 -location [list 0.5 $y] -pin_size {1.0 0.21} -force_to_die_boundary -placed_status
    }
    set y [expr {$y + $track}]
}

# WAFER-MAP PINS
# The bus enters the corridor at the spine's east side from the south and leaves it at the north, bit 0
# westmost, on Metal2 and Metal4 by turns.
set corridor_left [expr {$spine_right - 20.0 - 150.0}]
set column 0.48
for {set bit 0} {$bit < 256} {incr bit} {
    set x [expr {ceil($corridor_left / $column) * $column + $bit * $column}]
    set layer [expr {$bit % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name "wmap_in\[$bit\]" -layer $layer -location [list $x 0.5] -pin_size {0.21 1.0} \
        -force_to_die_boundary -placed_status
    place_pin -pin_name "wmap_out\[$bit\]" -layer $layer -location [list $x [expr {$die_height - 0.5}]] \
        -pin_size {0.21 1.0} -force_to_die_boundary -placed_status
}

# SOUTH PINS
# Clock, reset and test ports use the gap between the template store and the corridor.
set south {clk_core rst_core_n scan_en scan_mode}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {ceil(($spine_left + 20.0 + 784.48 + 2.0) / $column) * $column}]
foreach port $south {
    set layer [expr {[lsearch $south $port] % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $port -layer $layer -location [list $x 0.5] -pin_size {0.21 1.0} -force_to_die_boundary -placed_status
    set x [expr {$x + $column}]
}

# WAFER-MAP STAGES
# Stage 1 is placed beside the south pins and stage 2 beside the north pins, in eight columns of 32 bits
# in bit order, and both are fixed. Each flop has an empty row above it, and a soft blockage keeps the
# placer's cells out of the arrays, because the bus, clock and scan wires of a packed array overflowed
# Metal2 to Metal5 there. A hard one would leave the flops outside any legal row (DPL-0004). The
# arrays cannot widen, since the template store's halo and the east partitions' halo bound the corridor,
# so stage 2's port buffers go into its empty rows (top_place.tcl).
proc flop_of_port {port side} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $side} {
            return [$iterm getInst]
        }
    }
    error "no flop at $port"
}
# The rows come in no order after cut_rows, so each flop takes the orientation of the row at its height.
set row_orientation [dict create]
foreach row [$block getRows] {
    dict set row_orientation [[$row getBBox] yMin] [$row getOrient]
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set core [$block getCoreArea]
set flop_width 16.8
for {set bit 0} {$bit < 256} {incr bit} {
    set x [expr {$corridor_left + ($bit / 32) * $flop_width}]
    set step [expr {2 * ($bit % 32)}]
    set south_y [expr {double([$core yMin]) / $micron + $step * $row_height}]
    set north_y [expr {double([$core yMax]) / $micron - ($step + 1) * $row_height}]
    foreach {port pin y} [list "wmap_in\[$bit\]" D $south_y "wmap_out\[$bit\]" Q $north_y] {
        set inst [flop_of_port $port $pin]
        $inst setOrient [dict get $row_orientation [expr {round($y * $micron)}]]
        $inst setLocation [expr {round(ceil($x / 0.48) * 0.48 * $micron)}] [expr {round($y * $micron)}]
        $inst setPlacementStatus FIRM
    }
}

set array_left [expr {round($corridor_left * $micron)}]
set array_right [expr {round((ceil(($corridor_left + 7 * $flop_width) / 0.48) * 0.48 + $flop_width) * $micron)}]
set array_height [expr {round(64 * $row_height * $micron)}]
foreach bottom [list [$core yMin] [expr {[$core yMax] - $array_height}]] {
    set array_blockage [odb::dbBlockage_create $block $array_left $bottom $array_right [expr {$bottom + $array_height}]]
    $array_blockage setSoft
}

# ROUTING LAYERS
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

write_db $::env(OUT)/2_floorplan.odb
