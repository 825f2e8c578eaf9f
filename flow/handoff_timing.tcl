source flow/common.tcl
read_db $::env(OUT)/6_final.odb
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES AND PARASITICS
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty [macro_view $macro lib _$macro_corner.lib]
}
foreach lef $::env(BLOCK_LEFS) {
    read_liberty [file rootname $lef]_$corner.lib
}
read_spef $::env(OUT)/6_final_$corner.spef

# SIGN-OFF CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
set_propagated_clock [all_clocks]

# SUMMARY
set report $::env(OUT)/timing/${mode}_$corner.rpt
utl::redirectFileBegin $report
puts "$::env(DESIGN), mode $mode, corner $corner, [file tail $::env(OUT)/6_final_$corner.spef]"
puts ""
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
utl::redirectFileEnd

# PORT BUDGETS
# Ports are grouped by the word before their first underscore (grad, wmap, ahb, feed, res and so on).
# A port held by case analysis has no path and shows none.
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    dict lappend groups "[lindex [split $name _] 0]_* [get_property $port direction]" $port
}
set handle [open $report a]
puts $handle "\nPort budgets: worst slack of the paths through each group's ports (ns)\n"
puts $handle [format "%-10s %-7s %6s %8s %8s  %-24s %s" ports dir count setup hold "worst setup" "worst hold"]
dict for {key ports} $groups {
    lassign $key pattern direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $pattern $direction [llength $ports]]
    set names {}
    foreach delay {max min} {
        set worst ""
        set port none
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
                set port [get_full_name [get_property $path $point]]
            }
        }
        if {$worst eq ""} {
            lappend row none
        } else {
            lappend row [format %.3f $worst]
        }
        lappend names $port
    }
    puts $handle [format "%-10s %-7s %6d %8s %8s  %-24s %s" {*}$row {*}$names]
}
puts $handle ""
close $handle

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
dict for {key ports} $groups {
    set side [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
    report_checks $side $ports -path_delay max -digits 3 >> $report
    report_checks $side $ports -path_delay min -digits 3 >> $report
}
