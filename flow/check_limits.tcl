source flow/common.tcl
set stage $::env(CHECK_INPUT)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_db $::env(OUT)/$stage.odb

# TIMING
# One mode and one corner, as sign-off loads them. The port constraints count from the register nearest
# the mean clock arrival, which differs between corners, so a session with both corners loaded reads
# other port slacks than sign-off.
define_corners $corner
set cell_ending [dict get {slow _slow_1p08V_125C.lib fast _fast_1p32V_m40C.lib} $corner]
set macro_ending [dict get {slow _slow_1p08V_125C.lib fast _fast_1p32V_m55C.lib} $corner]
read_liberty $platform/lib/sg13g2_stdcell$cell_ending
# The flow platform's views of the wide spine macros give the read-data pins' capacitance limit in farads
# where the library's unit is the picofarad, so they would read a limit of zero. A copy in build/ takes
# the value in picofarads, as sign-off reads it. The four sessions of a check run side by side, so each
# writes a copy of its own, named by its mode, under a temporary name that it renames when complete. With
# one copy for both modes, a session could read the copy while the other session of its corner rewrote
# it, and read_liberty stops on a cut file (STA-0164).
proc liberty_in_units {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set fixes {}
    foreach {match farads} [regexp -all -inline {max_capacitance\s*:\s*"([0-9.]+e-1[0-9])"} $text] {
        lappend fixes $match "max_capacitance : [expr {$farads * 1e12}]"
    }
    if {![llength $fixes]} {
        return $file
    }
    set copy $::env(OUT)/liberty/$::env(CHECK_MODE)_[file tail $file]
    file mkdir [file dirname $copy]
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle [string map $fixes $text]
    close $handle
    file rename -force $partial $copy
    return $copy
}
foreach macro $::env(MACROS) {
    read_liberty [liberty_in_units [macro_view $macro lib $macro_ending]]
}
foreach {slow fast} $::env(BLOCK_LIBS) {
    read_liberty [set $corner]
}

# The arrivals that place the port constraints need the wires, and the SDC's loads reach them only when
# the wires are read again.
set spef $::env(OUT)/${stage}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# LIMITS
# Every pin within CHECK_SLEW_MARGIN (ns) of its slew limit or CHECK_CAP_MARGIN (pF) of its capacitance
# limit is listed, and every pin over its fanout limit. Antenna diodes do not count as fanout. The report
# sorts pins by slack, so the list is complete once it reaches a pin outside the margin.
set handle [open $::env(OUT)/${stage}_${mode}_$corner.limits w]
proc check_rows {kind margin} {
    set count 1000
    utl::redirectStringBegin
    if {$margin > 0} {
        report_check_types -max_$kind -max_count $count -digits 6 -no_line_splits
    } else {
        report_check_types -max_$kind -violators -max_count $count -digits 6 -no_line_splits
    }
    set rows {}
    set read 0
    set reached 0
    foreach line [split [utl::redirectStringEnd] "\n"] {
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} {
            continue
        }
        incr read
        if {$value > $limit - $margin} {
            lappend rows $pin $value $limit
        } else {
            set reached 1
        }
    }
    if {$read == $count && !$reached} {
        error "more than $count pins within the margin of their max_$kind limit"
    }
    if {$margin > 0 && !$read} {
        error "no rows in the max_$kind report"
    }
    return $rows
}
proc diode_count {pin_name} {
    set block [ord::get_db_block]
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? [[$block findBTerm $pin_name] getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}
foreach {kind margin} [list slew $::env(CHECK_SLEW_MARGIN) capacitance $::env(CHECK_CAP_MARGIN)] {
    foreach {pin value limit} [check_rows $kind $margin] {
        puts $handle "$kind $pin $value $limit"
    }
}
foreach {pin value limit} [check_rows fanout 0] {
    set fanout [expr {$value - [diode_count $pin]}]
    if {$fanout > $limit} {
        puts $handle "fanout $pin $fanout $limit"
    }
}

# SLACK
foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            puts $handle [format "%s %s %.4f 0" $check [get_full_name [get_property $path endpoint]] $slack]
        }
    }
}
close $handle
