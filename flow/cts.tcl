source flow/common.tcl
open_stage $::env(OUT)/4_place.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# BANK CLOCKS
# The tree builder would delay the banks' clock pins to the registers' latency, which leaves a bank
# clocked about 0.3 ns after the registers that capture its read data and takes that from the 0.9 ns
# that the read has for wire and skew. The pins are therefore taken off the clock net here and fed after
# the tree from the branch that clocks the capture registers' gate, ahead of its gated subtree.
set capture_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }

    # Read data bit 0 is followed through any wire buffers to its capture flop.
    set net [[$inst findITerm {A_DOUT[0]}] getNet]
    set flop NULL
    while {$flop eq "NULL" && $net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "D"} {
                set flop [$iterm getInst]
            } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $next
    }
    if {$flop eq "NULL"} {
        error "no capture flop found for [$inst getName]"
    }
    set gate [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match *lgcp* [[[$gate getInst] getMaster] getName]]} {
        error "the read data of [$inst getName] are not captured behind a clock gate"
    }
    lappend capture_gates $inst [$gate getInst]
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] disconnect
    }
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster holds at most 8 sinks and the
# trunk is buffered every 100 um. The tree gets no non-default rule, since repair on such nets stops
# with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# Each bank gets a buffer of its own beside its clock pins, which the spreading below then moves out of
# the bank's pin edge zone.
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach {bank gate} $capture_gates {
    set pin_box [[$bank findITerm A_CLK] getBBox]
    set offset [expr {[$bank getOrient] eq "MX" ? 12.0 : -15.78}]
    set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + round($offset * $micron)}]
    $buffer setPlacementStatus PLACED
    set bank_clock [odb::dbNet_create $block bank_clock_$index]
    $bank_clock setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
    [$buffer findITerm X] connect $bank_clock
    foreach pin {A_CLK A_BIST_CLK} {
        [$bank findITerm $pin] connect $bank_clock
    }
    incr index
}

# CLOCK SPREADING
source flow/clock_spread.tcl
spread_clock_cells 30.0 10.0
repair_clock_nets

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_cts_pre_repair

# REPAIR
repair_design -max_wire_length 250
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -verbose

# LEGALIZATION
detailed_placement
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
lassign [::clock_arrival::measure clk_core] name pins means
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
    }
    set times [lsort -real $times]
    puts $report [format "%s corner: %d registers, clock arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $corner [llength $times] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
        [expr {[dict get $means $corner] * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
}
close $report

# Each bank read starts at its macro clock, so the launch and capture latencies of the four read paths
# are kept in the report.
foreach bank [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
    report_checks -scenes slow -path_delay max -from $bank -format full_clock_expanded -digits 3 \
        >> $::env(OUT)/5_1_cts.rpt
}
