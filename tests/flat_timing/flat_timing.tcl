set mode $::env(MODE)
set corner $::env(CORNER)
set model $::env(PART_MODEL)
set top_spef $::env(TOP_SPEF)
set out $::env(OUT_DIR)
set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "FAIL: $text"
}

# Runs a command with its report captured, echoes the first 100 lines and returns the whole report.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    set lines [split [string trimright $text \n] \n]
    if {[llength $lines] > 100} {
        puts [join [lrange $lines 0 99] \n]
        puts "([expr {[llength $lines] - 100}] more lines)"
    } elseif {[string length $text]} {
        puts [string trimright $text \n]
    }
    if {$failed} {
        error $result
    }
    return $text
}

proc warnings {text source} {
    set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    foreach line [lrange $lines 0 4] {
        problem "$source: $line"
    }
    if {[llength $lines] > 5} {
        problem "$source: [expr {[llength $lines] - 5}] more warnings"
    }
}

proc header_field {file pattern} {
    set handle [open $file]
    set head [read $handle 4000]
    close $handle
    if {![regexp $pattern $head -> value]} {
        return ""
    }
    return $value
}

proc spef_design {file} {
    return [header_field $file {\*DESIGN\s+"([^"]*)"}]
}

proc nanoseconds {seconds} {
    if {abs($seconds) > 1e-3} {
        return "none"
    }
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc section {title} {
    puts "\n[string toupper $title]"
}

# LIBRARIES
# Kit macros come from the flow platform where it has them, else from the SRAM library, as in the flow.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    set view ""
    foreach folder [list $::env(PLATFORM_DIR) $::env(SRAM_DIR)] {
        if {$view eq "" && [file exists $folder/lib/${macro}_$macro_corner.lib]} {
            set view $folder/lib/${macro}_$macro_corner.lib
        }
    }
    if {$view eq ""} {
        error "no $macro_corner view of $macro"
    }
    read_liberty $view
}

# NETLISTS
# The view session links the partition's Liberty model in place of its netlist, as the top's own timing does.
if {$model eq "view"} {
    set voltage [header_field $::env(PART_LIB) {nom_voltage\s*:\s*([0-9.]+)}]
    if {![string is double -strict $voltage] || $voltage != [dict get {slow 1.08 fast 1.32} $corner]} {
        problem "$::env(PART_LIB) is characterized at '$voltage' V, not at the $corner corner"
    }
    read_liberty $::env(PART_LIB)
    set text [captured {read_verilog $::env(NETLIST)}]
} else {
    set text [captured {read_verilog $::env(PART_NETLIST)}]
    append text [captured {read_verilog $::env(NETLIST)}]
}
append text [captured {link_design prf_top}]
warnings $text netlist

set partitions [get_cells * -filter "ref_name == prf_part"]
puts "partitions: [lsort [lmap partition $partitions {get_full_name $partition}]]"
if {[llength $partitions] != 4} {
    problem "the top has [llength $partitions] instances of prf_part, not 4"
}
foreach partition $partitions {
    if {($model eq "view") == [get_property $partition is_hierarchical]} {
        problem "[get_full_name $partition] is not linked to the partition's $model"
    }
}

# PARASITICS
# OpenSTA keeps one RC network per net, from the last SPEF that names it, so a net that crosses a
# partition's edge would keep the top's part or the partition's, never both. The flat session reads those
# nets whole from crossings.spef, and top.spef and part.spef leave them out (see join_crossings.py).
section "parasitics $corner"
proc read_parasitics {file source {path ""}} {
    set design [expr {$path eq "" ? "prf_top" : "prf_part"}]
    if {[spef_design $file] ne $design} {
        problem "$file is a SPEF of '[spef_design $file]', not of $design"
    }
    if {$path eq ""} {
        set text [captured {read_spef $file}]
    } else {
        set text [captured {read_spef -path $path $file}]
    }
    warnings $text $source
}

if {$top_spef eq "none"} {
    puts "TOP_SPEF=none: the top's wires are timed as ideal, with pin loads only"
} elseif {$model eq "view"} {
    read_parasitics $top_spef "top SPEF"
} else {
    set joined $::env(JOINED_DIR)
    read_parasitics $joined/top.spef "top SPEF"
}
if {$model eq "netlist"} {
    set part_spef [expr {$top_spef eq "none" ? $::env(PART_SPEF) : "$joined/part.spef"}]
    foreach partition $partitions {
        set name [get_full_name $partition]
        read_parasitics $part_spef "SPEF of $name" $name
        if {$top_spef ne "none" && [file exists $joined/ports_$name.spef]} {
            read_parasitics $joined/ports_$name.spef "port nets of $name" $name
        }
    }
    if {$top_spef ne "none"} {
        read_parasitics $joined/crossings.spef "crossing nets"
    }
}

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival of the registers that the session
# sees, and the top's own timing sees the partitions as views. The partitions' clock entries are therefore
# disabled while the SDC is read. Otherwise the flat mean takes in the partitions' registers, and paths from
# clocked top ports start 0.23 ns earlier (T10, slow corner).
section "constraints $mode"
set ::clock_tree_built 1
set clock_entries {}
if {$model eq "netlist"} {
    foreach partition $partitions {
        set prefix "[get_full_name $partition]/"
        set net [get_nets -quiet -of_objects [get_pins ${prefix}clk_core]]
        if {$net eq ""} {
            problem "${prefix}clk_core is not connected"
            continue
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_top_level_port] && ![$pin is_hierarchical] && [get_property $pin direction] eq "input"
                    && [string first $prefix [get_full_name $pin]] == 0} {
                lappend clock_entries $pin
            }
        }
        $pins finish
    }
    set_disable_timing $clock_entries
}
warnings [captured {read_sdc $::env(SDC)}] SDC
if {[llength $clock_entries]} {
    unset_disable_timing $clock_entries
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $key]
    lappend references [list [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]]
}
foreach reference $references {
    puts "port delays of [lindex $reference 0] count from [lindex $reference 1]"
}

# The SDC's set_load is timed wrongly on nets whose SPEF was read ahead of it, so the top's nets are read
# again. Every output port's net is in top.spef or crossings.spef.
if {$top_spef ne "none" && $model eq "view"} {
    warnings [captured {read_spef $top_spef}] "top SPEF, second read"
} elseif {$top_spef ne "none"} {
    warnings [captured {read_spef $joined/top.spef}] "top SPEF, second read"
    warnings [captured {read_spef $joined/crossings.spef}] "crossing nets, second read"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts "clock [get_full_name $clock] period [get_property $clock period] ns, propagated"
}

# ANNOTATION
# The count runs after the last read_spef, since a later read can take a crossing net's network apart. A
# driver with no load needs no parasitics, and with TOP_SPEF=none the top's drivers and the nets that cross
# a partition's edge are left out of the count.
section "annotation $corner"
proc inside_partition {name} {
    if {$::model eq "view"} {
        return 0
    }
    foreach partition $::partitions {
        if {[string first "[get_full_name $partition]/" $name] == 0} {
            return 1
        }
    }
    return 0
}

proc load_pin {pin} {
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
        return [expr {$direction eq "output"}]
    }
    return [expr {![$pin is_hierarchical] && $direction in {input bidirect}}]
}

# A name that can't be found again counts as loaded.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {$net eq ""} {
        return [expr {$pin eq ""}]
    }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {[load_pin $other]} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set group ""
set counts [dict create]
set reported [dict create]
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> found kind]} {
        set group $kind
        dict set counts "$kind reported" $found
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        if {$group eq ""} {
            problem "annotation report: unread line '$line'"
            continue
        }
        dict set reported $name $group
        set where [expr {[inside_partition $name] ? "partition" : "top"}]
        if {$where eq "top" && $top_spef eq "none"} {
            dict incr counts "$group $where, ideal"
        } elseif {$group eq "partially unannotated" && $top_spef eq "none"} {
            dict incr counts "$group $where, crossing"
        } elseif {![loaded $name]} {
            dict incr counts "$group $where, no load"
        } else {
            dict incr counts "$group $where"
            if {[dict get $counts "$group $where"] <= 10} {
                problem "$group driver $name"
            }
        }
    } elseif {![regexp {^(  \S.*|\s*)$} $line]} {
        problem "annotation report: unread line '$line'"
    }
}
if {![dict exists $counts "unannotated reported"] || ![dict exists $counts "partially unannotated reported"]} {
    problem "the annotation report lacks its counts"
}
dict for {key count} $counts {
    puts [format "  %-42s %7d" $key $count]
}
foreach group {unannotated "partially unannotated"} {
    foreach where {partition top} {
        if {[dict exists $counts "$group $where"] && [dict get $counts "$group $where"] > 10} {
            problem "[dict get $counts "$group $where"] $group loaded drivers in the $where in all"
        }
    }
}

# CROSSING NETS
# A crossing net is read whole when its driver is annotated to every load and the wire capacitance that
# OpenSTA finds on it is the sum of the top's part and the partition's part in the original SPEF files.
proc crosses {net prefix} {
    set inside 0
    set outside 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} {
            incr outside
        } elseif {![$pin is_hierarchical]} {
            incr [expr {[string first $prefix [get_full_name $pin]] == 0 ? "inside" : "outside"}]
        }
    }
    $pins finish
    return [expr {$inside > 0 && $outside > 0}]
}

proc driver_fault {net} {
    set fault ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[dict exists $::reported [get_full_name $pin]]} {
            set fault "its driver [get_full_name $pin] is [dict get $::reported [get_full_name $pin]]"
        }
    }
    $pins finish
    return $fault
}

if {$model eq "netlist"} {
    section "crossing nets $corner"
}
if {$model eq "netlist" && $top_spef eq "none"} {
    puts "not checked, the top's wires are ideal"
} elseif {$model eq "netlist"} {
    set expected [dict create]
    set handle [open $joined/crossings.txt]
    foreach row [split [string trim [read $handle]] \n] {
        if {[llength $row] != 4 || ![string is double -strict [lindex $row 1]]} {
            problem "unread line of crossings.txt: '$row'"
            continue
        }
        dict set expected [lindex $row 0] [lrange $row 1 end]
    }
    close $handle

    set scene [sta::cmd_scene]
    set broken 0
    set largest {0 -}
    puts [format "  %-10s %9s %9s %9s" copy crossings whole "not whole"]
    foreach partition $partitions {
        set name [get_full_name $partition]
        set crossings 0
        set whole 0
        foreach pin [get_pins $name/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || ![crosses $net $name/]} {
                continue
            }
            incr crossings
            set pin_name [get_full_name $pin]
            set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
            set fault [driver_fault $net]
            if {![dict exists $expected $pin_name]} {
                set fault [format "is not in crossings.spef and reads %.5f pF of wire" $wire]
            } elseif {$fault eq ""} {
                lassign [dict get $expected $pin_name] sum top part
                if {abs($wire - $sum) > [lindex $largest 0]} {
                    set largest [list [expr {abs($wire - $sum)}] $pin_name]
                }
                if {abs($wire - $sum) > 1e-5 + 1e-3 * $sum} {
                    set fault [format "reads %.5f pF of wire, not %.5f pF (top %.5f, partition %.5f)" $wire $sum $top $part]
                }
            }
            if {$fault eq ""} {
                incr whole
            } elseif {[incr broken] <= 10} {
                problem "crossing net at $pin_name: $fault"
            }
        }
        puts [format "  %-10s %9d %9d %9d" $name $crossings $whole [expr {$crossings - $whole}]]
        if {!$crossings} {
            problem "no net crosses the edge of $name"
        }
    }
    puts [format "largest difference from the sum of the parts: %.3f fF at %s" [expr {[lindex $largest 0] * 1e3}] [lindex $largest 1]]
    if {$broken > 10} {
        problem "$broken crossing nets are not read whole in all"
    }
}

# BOUNDARY PINS
# A partition pin is judged on the far side of the edge: at the partition's own loads of an input and at the
# top's loads of an output. The view session judges a view's input at the pin itself.
proc far_loads {hier_pin} {
    set prefix "[get_full_name [get_cells -of_objects $hier_pin]]/"
    set inside [expr {[get_property $hier_pin direction] eq "input"}]
    set net [get_nets -quiet -of_objects $hier_pin]
    set found {}
    if {$net eq ""} {
        return $found
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[load_pin $pin] && ([string first $prefix [get_full_name $pin]] == 0) == $inside} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

proc slack_at {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set boundary {}
set unloaded {}
foreach partition $partitions {
    foreach pin [get_pins [get_full_name $partition]/*] {
        set direction [get_property $pin direction]
        if {$model eq "view" && $direction eq "input"} {
            set far $pin
        } else {
            set far [far_loads $pin]
        }
        if {![llength $far]} {
            if {$direction eq "output"} {
                lappend unloaded [get_full_name $pin]
            }
            continue
        }
        if {[sta::is_clock [lindex $far 0]]} {
            continue
        }
        dict set boundary [get_full_name $pin] [list $direction $far]
    }
}
puts "\n[dict size $boundary] partition pins timed across the edge"
if {[llength $unloaded] && $model eq "netlist"} {
    problem "[llength $unloaded] partition outputs drive nothing at the top, so their paths are not timed: [lrange [lsort -dictionary $unloaded] 0 7]"
}

# The view session hands its pin slacks and reference registers to the flat session and stops here.
if {$model eq "view"} {
    set handle [open $out/${mode}_${corner}_view.reference w]
    puts $handle $references
    close $handle
    set handle [open $out/${mode}_${corner}_view.slack w]
    dict for {name entry} $boundary {
        lassign $entry direction far
        set setup [slack_at $far max]
        set hold [slack_at $far min]
        if {$setup ne "" || $hold ne ""} {
            puts $handle [list $name $direction $setup $hold]
        }
    }
    close $handle
    if {[llength $problems]} {
        puts "FAIL flat_timing view $mode $corner: [llength $problems] problems"
        exit 1
    }
    puts "PASS flat_timing view $mode $corner"
    exit 0
}

# CHECKS
section "constraint check $mode $corner"
if {[check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    puts "no unconstrained endpoint, unclocked register, loop or generated clock fault"
} else {
    problem "check_setup found unconstrained endpoints, unclocked registers, loops or generated clock faults"
}

# SLACK
proc path_table {ends} {
    puts [format "  %9s  %-8s %-60s %s" slack clock startpoint endpoint]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        puts [format "  %9.3f  %-8s %-60s %s" [get_property $end slack] [expr {$clock eq "" ? "-" : [get_full_name $clock]}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

foreach {check side} {setup max hold min} {
    section "$check $mode $corner"
    set wns [nanoseconds [sta::worst_slack_cmd $side]]
    set tns [nanoseconds [sta::total_negative_slack_cmd $side]]
    puts "FIGURE ${check}_wns_ns $wns"
    puts "FIGURE ${check}_tns_ns $tns"
    if {$wns eq "none"} {
        problem "no $check path was timed"
    } elseif {$wns < 0} {
        problem "$check slack $wns ns, TNS $tns ns"
    }
    puts "worst paths"
    path_table [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]
}

# CROSSINGS
set into {}
set from {}
dict for {name entry} $boundary {
    if {[lindex $entry 0] eq "input"} {
        lappend into [get_pins $name]
    } else {
        lappend from [get_pins $name]
    }
}
foreach {check side} {setup max hold min} {
    foreach {way pins} [list "top to partition" $into "partition to top" $from] {
        section "$check crossings $way"
        set ends [lrange [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]
        if {![llength $ends]} {
            problem "no $check path crosses $way"
            continue
        }
        path_table $ends
        puts "worst path"
        sta::report_path_end [lindex $ends 0]
    }
}

# VIEWS
# The partition's Liberty view is right where a crossing pin has the same slack flat and through the view.
# A view that is optimistic by more than the tolerance hides a miss from the top's own timing.
section "view against netlist $mode $corner"
set tolerance $::env(VIEW_TOLERANCE)
# The two sessions can pick different registers near the mean. Both are timed here, and their clock
# arrivals must agree within 5 ps, since the difference shifts every path from a clocked top port.
set reference_file $out/${mode}_${corner}_view.reference
if {![file exists $reference_file]} {
    problem "no reference registers of the view session in $reference_file"
} else {
    set handle [open $reference_file]
    set view_references [string trim [read $handle]]
    close $handle
    foreach reference $view_references {
        lassign $reference clock view_name
        set own [lsearch -inline -index 0 $references $clock]
        set view_pin [get_pins -quiet $view_name]
        if {$own eq "" || $view_pin eq ""} {
            problem "the view session's reference register of $clock, $view_name, has no match here"
            continue
        }
        set own_pin [get_pins [lindex $own 1]]
        foreach side {min max} {
            set offset [expr {[get_property $own_pin arrival_${side}_rise] - [get_property $view_pin arrival_${side}_rise]}]
            puts [format "reference of %s, %s arrival: %s here, %s through the view, %+.4f ns" $clock $side \
                [lindex $own 1] $view_name $offset]
            if {abs($offset) > 0.005} {
                problem [format "the port delays of %s count from a register %+.3f ns (%s) off the view session's" $clock $offset $side]
            }
        }
    }
}
set view_file $out/${mode}_${corner}_view.slack
if {![file exists $view_file]} {
    problem "no slacks of the view session in $view_file"
} else {
    set handle [open $view_file]
    set rows [split [string trim [read $handle]] \n]
    close $handle
    set compared 0
    set table {}
    set pin_file [open $out/${mode}_${corner}.pins w]
    foreach row $rows {
        if {[llength $row] != 4} {
            problem "unread line of $view_file: '$row'"
            continue
        }
        lassign $row name direction view_max view_min
        if {![dict exists $boundary $name]} {
            problem "$name is timed through the view but not flat"
            continue
        }
        set far [lindex [dict get $boundary $name] 1]
        set way [expr {$direction eq "input" ? "into" : "out of"}]
        foreach {check side view} [list setup max $view_max hold min $view_min] {
            set flat [slack_at $far $side]
            if {$flat eq "" || $view eq ""} {
                continue
            }
            incr compared
            puts $pin_file [format "%-28s %-6s %-5s %9.4f %9.4f %9.4f" $name $direction $check $flat $view [expr {$view - $flat}]]
            set key [list [lindex [split $name /] 0] $way $check]
            if {![dict exists $table $key]} {
                dict set table $key [list $flat $view -1e9 "" -1e9 ""]
            }
            lassign [dict get $table $key] worst_flat worst_view optimism pin pessimism pessimistic_pin
            if {$view - $flat > $optimism} {
                set optimism [expr {$view - $flat}]
                set pin $name
            }
            if {$flat - $view > $pessimism} {
                set pessimism [expr {$flat - $view}]
                set pessimistic_pin $name
            }
            dict set table $key [list [expr {min($worst_flat, $flat)}] [expr {min($worst_view, $view)}] $optimism $pin \
                $pessimism $pessimistic_pin]
        }
    }
    close $pin_file
    puts "$compared pin slacks compared, tolerance $tolerance ns"
    puts [format "  %-10s %-7s %-5s %9s %9s %9s  %-28s %9s  %s" partition way check flat view optimism "at pin" pessimism "at pin"]
    foreach key [lsort [dict keys $table]] {
        lassign $key partition way check
        lassign [dict get $table $key] flat view optimism name pessimism pessimistic_name
        puts [format "  %-10s %-7s %-5s %9.3f %9.3f %9.3f  %-28s %9.3f  %s" $partition $way $check $flat $view $optimism $name \
            $pessimism $pessimistic_name]
        if {$optimism > $tolerance} {
            problem "the $corner view is [format %.3f $optimism] ns optimistic in $check at $name"
        }
    }
    if {!$compared} {
        problem "no crossing pin could be compared with the view"
    }
}

# VERDICT
section "verdict"
if {[llength $problems]} {
    puts "FAIL flat_timing $mode $corner: [llength $problems] problems, the first: [lindex $problems 0]"
    exit 1
}
if {$top_spef eq "none"} {
    puts "INCOMPLETE flat_timing $mode $corner: the top's wires were timed as ideal (TOP_SPEF=none)"
    exit 2
}
puts "PASS flat_timing $mode $corner"
exit 0
