source flow/common.tcl
read_db $::env(OUT)/6_final.odb
set mode $::env(MODE)

# LIBRARIES AND PARASITICS
# Every corner is loaded, so that each port budget takes as its reference the register nearest the mean
# clock arrival at all three, and one file serves every corner.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}[dict keys $cell_corners]
dict for {corner name} $cell_corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner [macro_view $macro lib _[dict get $macro_corners $corner].lib]
    }
    foreach lef $::env(BLOCK_LEFS) {
        read_liberty -corner $corner [file rootname $lef]_$corner.lib
    }
    read_spef -corner $corner $::env(OUT)/6_final_$corner.spef
}

# SIGN-OFF CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
write_sdc -no_timestamp -digits 4 $::env(OUT)/$::env(DESIGN).$mode.sdc
