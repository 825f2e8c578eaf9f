source flow/common.tcl
read_db $::env(OUT)/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_4_eco"}].odb
source flow/clock_spread.tcl
check_clock_zones

# FINAL VIEWS
# They are written ahead of extraction, which drops the router's patches from the wires.
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog $::env(OUT)/6_final.v

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast files scale every capacitance by 1.12 and
# 0.88, the spread of the kit's other rule sets, and the typical file keeps the rules as they are.
# Note that adjust_rc scales the values as extracted, not those of the call before.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/6_final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT)/6_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(OUT)/6_final_fast.spef

# TIMING
set ::clock_tree_built 1
read_timing
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT)/6_final_$corner.spef
}
report_stage 6_final

# LIMITS
# The final database is judged as sign-off judges it, in every mode at the slow and fast corners, and
# any pin over its slew, capacitance or fanout limit or any negative setup or hold slack stops the build.
source flow/limits.tcl
set over [check_limits 6_final]
if {[llength $over]} {
    error "6_final: [llength $over] rows over a limit"
}
