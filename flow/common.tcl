set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)

# Kit macros are read from the flow platform where it has them, as sign-off does, else from the SRAM library.
proc macro_view {name kind ending} {
    foreach folder [list $::env(PLATFORM_DIR) $::env(SRAM_DIR)] {
        if {[file exists $folder/$kind/$name$ending]} {
            return $folder/$kind/$name$ending
        }
    }
    error "no $kind view for $name"
}

proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $::env(MACRO_LEFS)/$macro.lef
    }
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}

# Timing at the slow corner with maximum RC and the fast corner with minimum RC. The SRAMs are
# characterized at -55 C for the fast corner, the cells at -40 C.
proc read_timing {} {
    define_corners slow fast
    read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner slow [macro_view $macro lib _slow_1p08V_125C.lib]
        read_liberty -corner fast [macro_view $macro lib _fast_1p32V_m55C.lib]
    }
    foreach {slow fast} $::env(BLOCK_LIBS) {
        read_liberty -corner slow $slow
        read_liberty -corner fast $fast
    }
}

# A name in the SDC that matches nothing stops the flow.
proc read_constraints {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(SDC)} problem]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $problem
    }
    if {[regexp -line {^.*WARNING STA-.*$} $messages line]} {
        error "constraints must match the design: $line"
    }
}

# Wire estimates take the kit flow's layer values, raised 11% at the slow corner and lowered 11% at the
# fast corner, the spread of its extraction rules about nominal.
proc set_parasitics {{scales {slow 1.11 fast 0.89}}} {
    set layers {
        Metal1 8.54576e-03 1.0e-10
        Metal2 2.53519e-03 1.69121e-04
        Metal3 1.54329e-03 1.82832e-04
        Metal4 6.31424e-04 1.66454e-04
        Metal5 6.84051e-04 8.57431e-05
    }
    set vias {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
    foreach {corner scale} $scales {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] \
            -capacitance [expr {1.73072e-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] \
            -capacitance [expr {1.44812e-04 * $scale}]
    }
}

# Every supply pin must sit on its net, and each net must reach its pins in one piece.
proc check_supplies {args} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

proc open_stage {database} {
    read_db $database
    read_timing
    read_constraints
    set_parasitics
}

# Slack at each corner and the worst paths at the slow one, in the stage's report.
proc report_stage {stage} {
    set report $::env(OUT)/$stage.rpt
    set handle [open $report w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts $handle [format "%s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner $setup $total $hold]
    }
    close $handle
    report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
    report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $report
    utl::redirectFileAppendBegin $report
    report_design_area
    report_cell_usage
    utl::redirectFileEnd
}

# repair_timing strings chains of single-fanout rebuffer cells on side paths and then fails on them, so
# every rebuffer fed by another rebuffer is removed again, which leaves one buffer where a chain was.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]
                    && [llength [$input getITerms]] == 2} {
                lappend chained [$inst getName]
            }
        }
    }
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# An unconstrained endpoint, an illegal macro or an unconnected supply stops the flow.
proc check_placed {} {
    estimate_parasitics -placement
    if {![check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        error "the constraints leave endpoints or registers untimed"
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] is not fixed inside the core"
        }
        foreach other $macros {
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
                    && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    check_supplies
}
