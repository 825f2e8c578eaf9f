# Stitch the scan chains of each clock domain by location. The chains of one clock are balanced in
# length, and a synchronizer's first stage is always followed by its second, so that no chain ends on it
# and its output feeds nothing else. At the top, a chain whose scan input feeds a partition runs through
# the partition's own chain first.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# FLOPS BY CLOCK
set domain [dict create]
foreach {clock count} $::env(SCAN_CHAINS) {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            dict set domain [$inst getName] $clock
        }
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {![dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by none of $::env(SCAN_CHAINS)"
    }
    lappend flops $inst
}

# SYNCHRONIZER STAGES
# A first stage takes a constant or another clock's flop on D, and its Q feeds only the D pin of the
# next stage.
set follower [dict create]
foreach inst $flops {
    set input [[pin_of $inst D] getNet]
    set source [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    if {$source eq "NULL"} {
        continue
    }
    set source_name [$source getName]
    set foreign [expr {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $domain [$inst getName]]}]
    set constant [string match sg13g2_tie* [[$source getMaster] getName]]
    if {!$foreign && !$constant} {
        continue
    }
    set loads {}
    foreach iterm [[[pin_of $inst Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
            && [dict exists $domain [[[lindex $loads 0] getInst] getName]]} {
        dict set follower [$inst getName] [[lindex $loads 0] getInst]
    }
}

# CHAIN ORDER
# Units (a flop, or a synchronizer's stages) are cut into vertical strips of equal flop count. A strip is
# walked in 40 um bands so that its chain starts in the band of its entry (the scan input, or the scan
# output of the hardened block that the chain passes first) and ends in the band of its scan output. The
# half of the strip nearer the scan output in x goes out from the entry band to the far end, the other
# half comes back, and the bands between the entry and the exit are taken across the whole strip. Beyond
# the exit band the strip turns once more. Each band runs from its end nearer the previous flop.
set band [expr {40.0 * $micron}]
set followers {}
dict for {first second} $follower {
    lappend followers [$second getName]
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each segment is a list of {half rows order}, where half is near, far or both, rows is a predicate on
# the row index and order is increasing or decreasing.
proc walk_strip {strip band entry exit} {
    set entry_row [expr {int([lindex $entry 1] / $band)}]
    set exit_row [expr {int([lindex $exit 1] / $band)}]
    set sign [expr {$exit_row <= $entry_row ? 1 : -1}]
    set entry_row [expr {$sign * $entry_row}]
    set exit_row [expr {$sign * $exit_row}]

    set xs [lsort -integer [lmap unit $strip {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west_nearer [expr {abs([lindex $exit 0] - [lindex $xs 0]) <= abs([lindex $exit 0] - [lindex $xs end])}]
    set rows [dict create]
    foreach unit $strip {
        lassign $unit x y
        set west [expr {$x < $middle}]
        set half [expr {$west == $west_nearer ? "near" : "far"}]
        dict lappend rows [expr {$sign * int($y / $band)}] [list $half $unit]
    }
    set segments [list \
        [list near {$row >= $entry_row} increasing] \
        [list far {$row >= $entry_row} decreasing] \
        [list both {$row < $entry_row && $row > $exit_row} decreasing] \
        [list far {$row <= $exit_row && $row < $entry_row} decreasing] \
        [list near {$row <= $exit_row && $row < $entry_row} increasing]]

    set chain {}
    set position [lindex $entry 0]
    foreach segment $segments {
        lassign $segment half condition order
        foreach row [lsort -integer -$order [dict keys $rows]] {
            if {![expr $condition]} {
                continue
            }
            set units {}
            foreach item [dict get $rows $row] {
                if {$half eq "both" || [lindex $item 0] eq $half} {
                    lappend units [lindex $item 1]
                }
            }
            if {![llength $units]} {
                continue
            }
            set units [lsort -integer -index 0 $units]
            if {abs([lindex $units end 0] - $position) < abs([lindex $units 0 0] - $position)} {
                set units [lreverse $units]
            }
            foreach unit $units {
                lappend chain {*}[lindex $unit 2]
            }
            set position [lindex $units end 0]
        }
    }
    if {[llength $chain] != [tcl::mathop::+ {*}[lmap unit $strip {llength [lindex $unit 2]}]]} {
        error "the walk of a strip left out flops"
    }
    return $chain
}

set scan_index 0
set entered 0
foreach {clock count} $::env(SCAN_CHAINS) {
    set units {}
    set total 0
    foreach inst $flops {
        if {[dict get $domain [$inst getName]] ne $clock || [$inst getName] in $followers} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $follower [[lindex $unit end] getName]]} {
            lappend unit [dict get $follower [[lindex $unit end] getName]]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $unit]
        incr total [llength $unit]
    }
    set units [lsort -integer -index 0 $units]

    set strips {}
    set strip {}
    set placed 0
    foreach unit $units {
        lappend strip $unit
        incr placed [llength [lindex $unit 2]]
        if {$placed >= $total * ([llength $strips] + 1) / double($count) && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip

    foreach strip $strips {
        # STITCH
        set scan_in [$block findBTerm "scan_in\[$scan_index\]"]
        set scan_out [$block findBTerm "scan_out\[$scan_index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no scan port for chain $scan_index"
        }
        set previous [$scan_in getNet]
        set entry [center_of [$scan_in getBBox]]

        # A port that feeds a hardened block's chain, directly or through the buffers that timing-driven
        # placement leaves on a long net, starts the chain at that block's scan output.
        set block_inputs {}
        set nets [list $previous]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set owner [$iterm getInst]
                if {[[$owner getMaster] isBlock]} {
                    lappend block_inputs $iterm
                } elseif {[string match sg13g2_buf_* [[$owner getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend nets [[pin_of $owner X] getNet]
                }
            }
        }
        foreach iterm $block_inputs {
            set owner [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {![string match scan_in* $pin]} {
                continue
            }
            set out_pin [string map {scan_in scan_out} $pin]
            set block_out [pin_of $owner $out_pin]
            set previous [$block_out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$owner getName]_[string map {\[ _ \] {}} $out_pin]]
                $block_out connect $previous
            }
            set entry [center_of [$block_out getBBox]]
            puts "scan chain $scan_index enters [$owner getName] at $pin"
            incr entered
            break
        }
        set chain [walk_strip $strip $band $entry [center_of [$scan_out getBBox]]]
        foreach inst $chain {
            [pin_of $inst SCE] connect [$block findNet scan_en]
            [pin_of $inst SCD] connect $previous
            set previous [[pin_of $inst Q] getNet]
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [driver_of $tied]
            odb::dbNet_destroy $tied
            if {$tie ne "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
        lassign [center_of [[lindex $chain end] getBBox]] last_x last_y
        lassign [center_of [$scan_out getBBox]] out_x out_y
        puts [format "scan chain %d on %s: %d flops, the last %.0f um from its scan output" $scan_index $clock \
            [llength $chain] [expr {(abs($last_x - $out_x) + abs($last_y - $out_y)) / double($micron)}]]
        incr scan_index
    }
}

# Every chain of a hardened block must be joined to a top chain.
set block_chains 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                incr block_chains
            }
        }
    }
}
if {$entered != $block_chains} {
    error "$entered of the $block_chains scan chains of hardened blocks are joined to a top chain"
}
