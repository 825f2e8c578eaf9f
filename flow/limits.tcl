# Judges a stage's database and its extracted wires as sign-off does: every mode and corner in a session of
# its own (check_limits.tcl), four sessions side by side. Returns the rows over a limit, each as
# {check mode corner pin value limit}, and leaves every row within the margins in the .limits files.
proc check_limits {stage {slew_margin 0.0} {cap_margin 0.0}} {
    set runs {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set ::env(CHECK_INPUT) $stage
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_SLEW_MARGIN) $slew_margin
            set ::env(CHECK_CAP_MARGIN) $cap_margin
            set log $::env(OUT)/${stage}_${mode}_$corner.limits.log
            set command [list [info nameofexecutable] -no_init -exit -threads 1 flow/check_limits.tcl >& $log]
            lappend runs [open |$command w] $log
        }
    }
    set failed {}
    foreach {channel log} $runs {
        if {[catch {close $channel}]} {
            lappend failed $log
        }
    }
    if {[llength $failed]} {
        error "limit check failed, see [join $failed {, }]"
    }

    set over {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set handle [open $::env(OUT)/${stage}_${mode}_$corner.limits]
            foreach line [split [read $handle] "\n"] {
                if {[llength $line] != 4} {
                    continue
                }
                lassign $line check pin value limit
                if {$check in {setup hold} ? $value < $limit : $value > $limit} {
                    lappend over [list $check $mode $corner $pin $value $limit]
                }
            }
            close $handle
        }
    }
    foreach row $over {
        puts "over limit: [join $row]"
    }
    puts "$stage: [llength $over] rows over a limit in modes func and shift at the slow and fast corners"
    return $over
}

# The .limits rows of a stage, each as {check pin value limit}.
proc limit_rows {stage} {
    set rows {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set handle [open $::env(OUT)/${stage}_${mode}_$corner.limits]
            foreach line [split [read $handle] "\n"] {
                if {[llength $line] == 4} {
                    lappend rows $line
                }
            }
            close $handle
        }
    }
    return $rows
}
