source flow/limits.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set openroad [list [info nameofexecutable] -no_init -exit -threads $::env(THREADS)]

# ROUNDS
# A round extracts its input in a session of its own, judges it with sign-off's limits, modes and corners,
# and repairs and routes it again in eco_fix.tcl. The first round always repairs, to the stage's margins.
# Each later round is judged on its own wires, and the stage ends at the first round with nothing over a
# limit, or fails once ECO_ROUNDS repairs have left something over.
set input $eco_input
for {set round 1} {1} {incr round} {
    set start [clock seconds]
    set ::env(EXTRACT_INPUT) $input
    if {[catch {exec {*}$openroad flow/extract.tcl >& $::env(OUT)/${input}_extract.log}]} {
        error "extraction failed, see $::env(OUT)/${input}_extract.log"
    }
    set over [check_limits $input $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)]
    puts "round $round: $input extracted and judged in [expr {[clock seconds] - $start}] s"
    if {$round > 1 && ![llength $over]} {
        break
    }
    if {$round > $::env(ECO_ROUNDS)} {
        error "$input: [llength $over] rows over a limit after $::env(ECO_ROUNDS) rounds of repair"
    }

    set start [clock seconds]
    set output ${eco_output}_$round
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    set ::env(ECO_OUTPUT) $output
    if {[catch {exec {*}$openroad flow/eco_fix.tcl >& $::env(OUT)/$output.log}]} {
        error "round $round failed, see $::env(OUT)/$output.log"
    }
    puts "round $round: $output repaired and routed in [expr {[clock seconds] - $start}] s"
    set input $output
}
file copy -force $::env(OUT)/$input.odb $::env(OUT)/$eco_output.odb
puts "$eco_output: $input after [expr {$round - 1}] rounds of repair"
