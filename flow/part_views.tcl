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
# partition's set_driving_cell is made a no-op while its constraints are read. The top's tree gave the
# partitions' clock pins 0.12 to 0.18 ns of transition at the slow corner on T8 (0.07 to 0.12 ns fast).
# The model takes the fastest, so that the outputs' hold stays pessimistic. The top's views assume
# the same edges at its clock ports.
# The constraints are read before the clock is propagated, so the port delays count from the ideal edge at
# the clock port and not from a register inside the block. The parent supplies that launch edge itself,
# and the derated latency to such a register would add 0.07 ns (hold) and 0.10 ns (setup) at the slow
# corner to the raise below.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
set clock_ports [get_ports clk_*]
set_input_transition [dict get {slow 0.12 typ 0.09 fast 0.07} $view] $clock_ports

# PARASITICS
read_spef $::env(OUT)/6_final_$view.spef

# TIMING MODEL
set model $::env(OUT)/$::env(DESIGN)_$view.lib
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $model.raw

# DERATES ON THE CHECKS
# write_timing_model leaves the derates out. The top derates the model's delay arcs as it does any
# cell's, but not its setup and hold arcs, which hold the partition's own data and clock paths. Each
# input's setup and hold values are therefore raised by the slack that the derates take from that input.
# The model's checks are scalars taken at an ideal input edge and the fastest clock edge. Hold is judged
# at the slowest clock edge instead, and setup at the slowest input edge that the top left at a
# partition pin on T8 (0.39 ns slow, 0.16 ns fast).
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
# A reset's release is bounded by a maximum delay in the constraints, but the model times it against
# its domain's clock (rst_core_n on clk_core) like any input, so its raise is taken from a clocked
# check too.
set resets [get_ports rst_*_n]
unset_path_exceptions -from $resets
foreach reset $resets {
    regexp {^rst_(.*)_n$} [get_full_name $reset] -> domain
    set_input_delay 0.0 -clock clk_$domain $reset
}
set_input_transition [dict get {slow 0.4 typ 0.3 fast 0.2} $view] [all_inputs -no_clocks]
set derated_setup [port_slacks]
set_input_transition 0.0 [all_inputs -no_clocks]
set_input_transition [dict get {slow 0.18 typ 0.15 fast 0.12} $view] $clock_ports
set derated_hold [port_slacks]
set_input_transition [dict get {slow 0.12 typ 0.09 fast 0.07} $view] $clock_ports
foreach early_late {early late} {
    set_timing_derate -$early_late 1.0 -cell_delay
    set_timing_derate -$early_late 1.0 -net_delay
}
set plain [port_slacks]
set raised {}
dict for {name row} $derated_hold {
    set row [concat [lrange [dict get $derated_setup $name] 0 1] [lrange $row 2 3]]
    foreach check {setup_rising setup_rising hold_rising hold_rising} edge {rise fall rise fall} \
            with $row without [dict get $plain $name] {
        if {[string is double -strict $with] && [string is double -strict $without] && abs($with) < 1e6} {
            dict set raised $name $check $edge [expr {max(0.0, $without - $with)}]
        }
    }
}

# Each value line of a constraint table gets the raise of its pin, check and edge.
set input [open $model.raw]
set output [open $model w]
set pin ""
set check ""
set edge ""
set largest 0.0
set count 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]
              && [dict exists $raised $pin $check $edge]} {
        set raise [dict get $raised $pin $check $edge]
        set numbers {}
        foreach value [split $values ,] {
            lappend numbers [format %.5f [expr {[string trim $value] + $raise}]]
        }
        set line $head[join $numbers ,]$tail
        set largest [expr {max($largest, $raise)}]
        incr count
    }
    puts $output $line
}
close $input
close $output
file rename -force $model.raw $::env(OUT)/$::env(DESIGN)_${view}_underated.lib
puts [format "derates added to %d constraint tables, at most %.3f ns" $count $largest]
