source flow/common.tcl
read_db $::env(OUT)/6_final.odb
set view $::env(VIEW)

# ABSTRACT
# Metal1 to TopMetal1 are obstructed over the whole core, and the TopMetal1 stripes stay as the supply pins.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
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

# CONSTRAINTS
# write_timing_model counts the driving cell of every input, the clock's too, into each arc, so the
# partition's set_driving_cell is made a no-op while its constraints are read.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(OUT)/6_final_$view.spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $::env(OUT)/$::env(DESIGN)_$view.lib
