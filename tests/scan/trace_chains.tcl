set design $::env(SCAN_DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARY AND NETLISTS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set blocks {}
set block_chains 0
if {$::env(PART_NETLIST) ne ""} {
    read_verilog $::env(PART_NETLIST)
    set file [open $::env(PART_NETLIST)]
    set text [read $file]
    close $file
    if {![regexp {input\s+\[(\d+):(\d+)\]\s+scan_in\s*;} $text -> msb lsb]} {
        error "$::env(PART_NETLIST) declares no scan_in bus"
    }
    set block_width [expr {abs($msb - $lsb) + 1}]
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# The flat database keeps no hierarchy, so the partition instances are read from the netlist and their
# flops are known by the instance name in front of their own.
if {$::env(PART_NETLIST) ne ""} {
    set file [open $::env(NETLIST)]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -line -inline {^\s*prf_part\s+(\S+)\s*\(} $text] {
        lappend blocks $name
    }
    set block_chains [expr {[llength $blocks] * $block_width}]
    puts "partition instances: [join $blocks {, }] ($block_width chains each)"
}
unset -nocomplain text

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "ERROR: $text"
}

proc owner {name} {
    foreach instance $::blocks {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return top
}

# SCAN FLOPS
set scan_flops {}
set masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops [$inst getName]
        dict incr masters $master
    } elseif {[string match sg13g2_dfrbp* $master]} {
        problem "flop [$inst getName] ($master) has no scan input"
    }
}
set summary {}
dict for {master count} $masters {
    lappend summary "$master $count"
}
puts "scan flops: [llength $scan_flops] ([join $summary {, }])"

# BACKWARD TRACE
# From a net, follow its driver back through buffers and from each scan flop's Q to its SCD. The result
# is the flops in shift order and the point where the trace stopped.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none NULL}
}

proc trace_back {net} {
    set flops {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return [list [lreverse $flops] "an unconnected pin"]
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "none"} {
            return [list [lreverse $flops] "net [$net getName], which has no driver"]
        }
        if {$kind eq "port"} {
            return [list [lreverse $flops] "port [$driver getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] ne "NULL" && $pin eq "Q"} {
            if {[dict exists $seen [$inst getName]]} {
                return [list [lreverse $flops] "a loop at [$inst getName]"]
            }
            dict set seen [$inst getName] 1
            lappend flops [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [lreverse $flops] "[$inst getName] ($master pin $pin)"]
        }
    }
}

# CLOCK OF EACH FLOP
# A flop's clock is traced back through buffers and clock gates to a port. The roots are kept by net,
# since thousands of flops share a clock tree's leaf net.
set clock_of_net [dict create]
proc clock_root {net} {
    set passed {}
    while {1} {
        if {$net eq "NULL"} {
            set root "an unconnected clock"
            break
        }
        if {[dict exists $::clock_of_net [$net getName]]} {
            set root [dict get $::clock_of_net [$net getName]]
            break
        }
        lappend passed [$net getName]
        lassign [driver_of $net] kind driver
        if {$kind eq "none"} {
            set root "undriven net [$net getName]"
            break
        }
        if {$kind eq "port"} {
            set root [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set root "[$inst getName] ($master)"
            break
        }
    }
    foreach name $passed {
        dict set ::clock_of_net $name $root
    }
    return $root
}

# CHAINS
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr inputs
    }
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        incr outputs
    }
}
if {$inputs == 0 || $inputs != $outputs} {
    problem "$inputs scan inputs and $outputs scan outputs"
}

set chain_of [dict create]
set lengths {}
set holding 0
for {set index 0} {$index < $outputs} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        problem "no port scan_out\[$index\]"
        lappend lengths 0
        continue
    }
    lassign [trace_back [$port getNet]] flops start
    lappend lengths [llength $flops]
    foreach name $flops {
        if {[dict exists $chain_of $name]} {
            problem "$name is in chain [dict get $chain_of $name] and chain $index"
        } else {
            dict set chain_of $name $index
        }
    }
    if {$start ne "port scan_in\[$index\]"} {
        problem "chain $index starts at $start, not at port scan_in\[$index\]"
    }

    set clocks {}
    foreach name $flops {
        set clock [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] > 1} {
        problem "chain $index mixes the clocks [join $clocks {, }]"
    } elseif {[llength $clocks] == 1 && ![regexp {^clk_} $clocks]} {
        problem "chain $index is clocked from $clocks, not from a clock port"
    }

    # Partition flops come first, from one partition, and the top's own flops follow.
    set parts {}
    set previous ""
    foreach name $flops {
        set current [owner $name]
        if {$current ne $previous} {
            lappend parts $current
            set previous $current
        }
    }
    set runs [lsearch -all -inline -not -exact $parts top]
    if {[llength $runs] > 0} {
        incr holding
    }
    if {[llength $runs] > 1 || ([llength $runs] == 1 && [lindex $parts 0] eq "top")} {
        problem "chain $index passes [join $parts { then }]"
    }
    set detail ""
    if {[llength $blocks] > 0} {
        set counts {}
        foreach part $parts {
            set count 0
            foreach name $flops {
                if {[owner $name] eq $part} {
                    incr count
                }
            }
            lappend counts "$part $count"
        }
        set detail " ([join $counts {, }])"
    }
    puts "chain $index: [llength $flops] flops on [join $clocks {, }]$detail"
}
if {[llength $blocks] > 0 && $holding != $block_chains} {
    problem "$holding chains pass through a partition, and the partitions have $block_chains chains"
}

# UNREACHED FLOPS
# A flop that no chain reaches is reported with the segment that holds it, traced back from the last flop
# of the segment, the one whose Q drives no scan input.
set loads [dict create]
foreach name $scan_flops {
    set net [[[$block findInst $name] findITerm SCD] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [driver_of $net] kind driver
    while {$kind eq "pin" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            break
        }
        lassign [driver_of $input] kind driver
    }
    if {$kind eq "pin"} {
        dict set loads [[$driver getInst] getName] 1
    }
}
set unreached 0
foreach name $scan_flops {
    if {[dict exists $chain_of $name]} {
        continue
    }
    incr unreached
    if {[dict exists $loads $name]} {
        continue
    }
    set inst [$block findInst $name]
    lassign [trace_back [[$inst findITerm SCD] getNet]] flops start
    set q [[$inst findITerm Q] getNet]
    set end [expr {$q eq "NULL" ? "is open" : "(net [$q getName]) feeds no scan input"}]
    problem "[expr {[llength $flops] + 1}] flops in no chain, from $start to $name, whose Q $end"
}
if {$unreached > 0} {
    problem "$unreached of [llength $scan_flops] scan flops are in no chain"
}

# RESULT
set file [open $::env(TRACE_LENGTHS) w]
puts $file "flops [llength $scan_flops]"
set index 0
foreach length $lengths {
    puts $file "chain $index $length"
    incr index
}
close $file

puts "chains: $outputs, lengths [join $lengths { }]"
if {[llength $problems] > 0} {
    puts "FAIL trace: [llength $problems] problems"
    exit 1
}
puts "PASS trace: $outputs chains hold all [llength $scan_flops] scan flops"
