source flow/common.tcl
read_db $::env(OUT)/6_final.odb
set view $::env(VIEW)

# ABSTRACT
# Every layer is obstructed over the whole core, and the supply pins stay as the grid draws them: the
# partition's TopMetal1 stripes and the ends of the top's TopMetal2 trunks. write_abstract_lef writes no
# antenna values, so the parent's check_antennas and repair_antennas would count no gate behind an
# input pin. Each signal pin is given the gate and diffusion areas that its net reaches inside.
if {$view eq "abstract"} {
    set abstract_lef $::env(OUT)/$::env(DESIGN).lef
    write_abstract_lef -bloat_occupied_layers $abstract_lef
    source flow/abstract_antenna.tcl
    exit
}

# LIBRARIES
# Each corner is written in a session of its own, because with several corners loaded the fast model
# takes the slow corner's delays.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]
define_corners $view
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty [macro_view $macro lib _$macro_corner.lib]
}
foreach lef $::env(BLOCK_LEFS) {
    read_liberty [file rootname $lef]_$view.lib
}

# CONSTRAINTS
# write_timing_model counts the driving cell of every input, the clock's too, into each arc, so the
# partition's set_driving_cell is made a no-op while its constraints are read. The model is written at
# one clock edge and its tables are extended to others below.
# The constraints are read before the clock is propagated, so the port delays count from the ideal edge at
# the clock port and not from a register inside the block. The parent supplies that launch edge itself,
# and the derated latency to such a register would add 0.07 ns (hold) and 0.10 ns (setup) at the slow
# corner to every check.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
set clock_ports [get_ports clk_*]
set model_slew [dict get {slow 0.12 typ 0.09 fast 0.07} $view]
set_input_transition $model_slew $clock_ports

# PARASITICS
read_spef $::env(OUT)/6_final_$view.spef

# TIMING MODEL
set model $::env(OUT)/$::env(DESIGN)_$view.lib
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $model.raw

# SLEW AXES
# The model is timed at one clock edge and with ideal input edges, but the top's tree gives every copy
# its own clock edge (0.11 to 0.16 ns at the slow corner on T17) and its wires their own input edges.
# Each output delay is therefore tabled against the transition at clk_core, and each check against
# the transitions at its input and at clk_core, so that the top looks up the edges of each copy.
# The axes reach past the slowest edges seen at partition pins so far (T8: 0.18 ns at a clock pin and
# 0.39 ns at an input, slow corner), because the top extrapolates beyond them.
set clock_slews [dict get {slow {0.06 0.12 0.18 0.27 0.4} typ {0.045 0.09 0.135 0.2 0.3} fast {0.035 0.07 0.105 0.16 0.24}} $view]
set input_slews [dict get {slow {0.0 0.2 0.4 0.8} typ {0.0 0.15 0.3 0.6} fast {0.0 0.1 0.2 0.4}} $view]

proc port_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set row {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend row [get_property $port slack_${side}_$edge]
            }
        }
        dict set slacks [get_full_name $port] $row
    }
    return $slacks
}

proc output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        dict set arrivals [get_full_name $port] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
    return $arrivals
}

# A reset's release is bounded by a maximum delay in the constraints, but the model times it against
# its domain's clock (rst_core_n on clk_core) like any input, so its checks are taken from a clocked
# check too.
set resets [get_ports rst_*_n]
unset_path_exceptions -from $resets
foreach reset $resets {
    regexp {^rst_(.*)_n$} [get_full_name $reset] -> domain
    set_input_delay 0.0 -clock clk_$domain $reset
}

# DERATED CHECKS
# write_timing_model leaves the derates out. The top derates the model's delay arcs as it does any
# cell's, but not its setup and hold arcs, which hold the partition's own data and clock paths. Every
# check is therefore timed again with the derates at each pair of input and clock transitions.
set derated {}
foreach input_slew $input_slews {
    set_input_transition $input_slew [all_inputs -no_clocks]
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        dict set derated $input_slew $clock_slew [port_slacks]
    }
}

# PLAIN DELAYS
# Without the derates and with ideal input edges, as write_timing_model timed the model, the output
# arrivals at each clock transition give the shift of each output table row.
foreach early_late {early late} {
    set_timing_derate -$early_late 1.0 -cell_delay
    set_timing_derate -$early_late 1.0 -net_delay
}
set_input_transition 0.0 [all_inputs -no_clocks]
set arrivals {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict set arrivals $clock_slew [output_arrivals]
}
set_input_transition $model_slew $clock_ports
set plain [port_slacks]
set model_arrivals [output_arrivals]

# Each check value is the model's value plus the slack that the derates and the two edges take from it.
proc check_row {pin side edge value} {
    set index [expr {($side eq "max" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
    set without [lindex [dict get $::plain $pin] $index]
    set rows {}
    foreach input_slew $::input_slews {
        set row {}
        foreach clock_slew $::clock_slews {
            set with [lindex [dict get $::derated $input_slew $clock_slew $pin] $index]
            if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e6} {
                error "no $side slack at $pin for a $edge edge ($input_slew ns at the input, $clock_slew ns at the clock)"
            }
            lappend row [format %.5f [expr {$value + $without - $with}]]
        }
        lappend rows [join $row ,]
    }
    return $rows
}

# Each output delay row is the model's row moved by the change of the output's arrival at that clock edge.
proc delay_rows {pin edge values} {
    set index [expr {$edge eq "rise" ? 0 : 1}]
    set model [lindex [dict get $::model_arrivals $pin] $index]
    set rows {}
    foreach clock_slew $::clock_slews {
        set shift [expr {[lindex [dict get $::arrivals $clock_slew $pin] $index] - $model}]
        lappend rows [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]
    }
    return $rows
}

proc table_lines {indent rows} {
    set quoted [lmap row $rows {string cat \" $row \"}]
    return "${indent}values([join $quoted ", \\\n$indent       "]);"
}

# MODEL REWRITE
# Every check and clock-to-output table of the written model becomes a two-dimensional table. The
# templates go in ahead of the cell.
set input [open $model.raw]
set output [open $model w]
set pin ""
set check ""
set table ""
set loads ""
set checks 0
set delays 0
while {[gets $input line] >= 0} {
    if {$loads eq "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> loads]} {
    } elseif {[regexp {^\s*cell\s*\("} $line]} {
        puts $output "  lu_table_template(clock_load) \{"
        puts $output "    variable_1 : input_net_transition;"
        puts $output "    variable_2 : total_output_net_capacitance;"
        puts $output "    index_1(\"[join $clock_slews ", "]\");"
        puts $output "    index_2(\"$loads\");"
        puts $output "  \}"
        puts $output "  lu_table_template(input_clock) \{"
        puts $output "    variable_1 : constrained_pin_transition;"
        puts $output "    variable_2 : related_pin_transition;"
        puts $output "    index_1(\"[join $input_slews ", "]\");"
        puts $output "    index_2(\"[join $clock_slews ", "]\");"
        puts $output "  \}"
    } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
    } elseif {$check in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
        set line "$indent${edge}_constraint(input_clock) \{"
        set table [list check $edge]
    } elseif {$check eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\(\w+\) \{$} $line -> indent edge]} {
        set line "${indent}cell_$edge\(clock_load) \{"
        set table [list delay $edge]
    } elseif {[lindex $table 0] eq "delay" && [regexp {^(\s*)index_1\("([^"]*)"\);} $line -> indent axis]} {
        set line "${indent}index_1(\"[join $clock_slews ", "]\");\n${indent}index_2(\"$axis\");"
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
        lassign $table kind edge
        set values [lmap value [split $values ,] {string trim $value}]
        if {$kind eq "check"} {
            set side [expr {$check eq "setup_rising" ? "max" : "min"}]
            set line "${indent}index_1(\"[join $input_slews ", "]\");\n${indent}index_2(\"[join $clock_slews ", "]\");\n"
            append line [table_lines $indent [check_row $pin $side $edge [lindex $values 0]]]
            incr checks
        } else {
            set line [table_lines $indent [delay_rows $pin $edge $values]]
            incr delays
        }
        set table ""
    }
    puts $output $line
}
close $input
close $output

# A table that the rewrite missed would keep the model's single edge, so the stage stops on one.
set handle [open $model]
set leftover [regexp -all -line {^\s*(?:(?:rise|fall)_constraint\(scalar\)|cell_(?:rise|fall)\(template_\d+\)) \{$} [read $handle]]
close $handle
if {$leftover} {
    error "$leftover check or delay tables of $model still have a single edge"
}
file rename -force $model.raw $::env(OUT)/$::env(DESIGN)_${view}_underated.lib
puts [format "%d check tables over %d input and %d clock transitions, %d delay tables over %d clock transitions" \
    $checks [llength $input_slews] [llength $clock_slews] $delays [llength $clock_slews]]
