source flow/common.tcl
open_stage $::env(OUT)/4_place.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# CLOCK TREE
# The partitions' clock pins carry their own tree's insertion delay in the slow view, and the builder
# clocks them that much earlier than the top's registers. Leaf clusters hold at most 8 sinks, for the
# Liberty fanout limit.
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# CLOCK FANOUT
# Where a gated net's sinks sit close together, the builder can leave a buffer over the fanout limit
# (the root of pose_clk drove 16 buffers in run T6). Such a driver gets one more level: a buffer for each
# group of up to 8 of its loads, taken in order of x, so every load of the net gains the same stage.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
                lassign $load x y iterm
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / double([llength $pins]) / $micron}]
            set y [expr {$sum_y / double([llength $pins]) / $micron}]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
                -buffer_name clkfanout_$index -net_name clkfanout_net_$index
            incr index
        }
        puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
    }
}
split_clock_fanout 8

# EARLY TAPS
# Where a branch buffer drives leaf buffers, the builder can also hang a register on it directly. That
# register is clocked one stage before its neighbours (0.21 ns for u_solver/operand_a[20] in run T10),
# so each such group of registers gets a leaf buffer of its own at its centre. Only the ungated tree is
# treated. Behind a clock gate the early taps are bits of the result buffers' shift chains, whose hold
# the added stage would only move.
set micron [$block getDbUnitsPerMicron]
set tap_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }

    # Up through the tree's buffers to the clock port or a gate
    set upstream $driver
    while {$upstream ne "NULL" && [string match sg13g2_buf_* [[$upstream getMaster] getName]]} {
        set upstream [[[$upstream findITerm A] getNet] getFirstDriverInst]
    }
    if {$upstream ne "NULL"} {
        continue
    }

    set buffers 0
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x [lindex [$iterm getAvgXY] 1]
            incr sum_y [lindex [$iterm getAvgXY] 2]
        }
    }
    if {$buffers == 0 || [llength $pins] == 0} {
        continue
    }
    set x [expr {$sum_x / double([llength $pins]) / $micron}]
    set y [expr {$sum_y / double([llength $pins]) / $micron}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clktap_$tap_index -net_name clktap_net_$tap_index
    incr tap_index
}
puts "early taps: $tap_index register groups given a leaf buffer"

# CLOCK SPREADING
source flow/clock_spread.tcl
spread_clock_cells 30.0 10.0
repair_clock_nets

# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_cts_pre_repair

# REPAIR
# The wafer-map port nets were kept free of port buffers at placement, but hold repair may need to
# delay them, since their stage flops are clocked after the mean register arrival that the input
# budgets count from.
foreach bterm [$block getBTerms] {
    if {[string match wmap_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
    }
}
source flow/repair_procs.tcl
set stage_flops [note_firm_cells]
repair_design -max_wire_length 250
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -verbose
restore_firm_cells $stage_flops

# LEGALIZATION
detailed_placement -max_displacement {3000 400}
keep_clock_cells_out
source flow/mirroring.tcl
mirror_cells
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT)/5_1_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage 5_1_cts
set report [open $::env(OUT)/5_1_cts.rpt a]
foreach clock {clk_core clk_ahb} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            lappend times [dict get $corners $corner]
        }
        set times [lsort -real $times]
        puts $report [format "%s %s corner: %d registers, clock arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
            $clock $corner [llength $times] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
            [expr {[dict get $means $corner] * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
    }
}
close $report
foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
        >> $::env(OUT)/5_1_cts.rpt
}
