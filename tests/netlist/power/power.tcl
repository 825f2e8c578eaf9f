set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set parts {u_part_nw u_part_ne u_part_sw u_part_se}

# LIBRARIES AND NETLISTS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# The partition is read as Verilog, not as its Liberty view, so that its cells are leaves of the top.
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design prf_top

# PARASITICS
foreach part $parts {
    read_spef -path $part $::env(PART_SPEF)
}
if {$::env(TOP_SPEF) ne "none"} {
    read_spef $::env(TOP_SPEF)
}

# CONSTRAINTS
source constraints/prf_top.func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY AND POWER
# Every run's VCD comes from the same model and annotates the same pins, so each read replaces all of
# the previous run's activity. Standard-cell power is the total without the macro group.
foreach {run vcd} $::env(POWER_VCDS) {
    read_vcd -scope $::env(VCD_SCOPE) $vcd
    puts "ACTIVITY $run begin"
    report_activity_annotation
    puts "ACTIVITY $run end"
    report_power
    report_power -format json -digits 6 > $::env(POWER_DIR)/$run.json
}
