yosys -import
package require json

set out $::env(OUT)
set period_ps [expr {round($::env(CORE_PERIOD) * 1000)}]
set slow_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle

# LIBRARIES
read_liberty -lib -setattr liberty_cell $slow_lib
set macro_libs {}
foreach macro $::env(MACROS) {
    foreach folder [list $::env(PLATFORM_DIR) $::env(SRAM_DIR)] {
        set lib $folder/lib/${macro}_slow_1p08V_125C.lib
        if {[file exists $lib]} {
            read_liberty -lib -setattr liberty_cell $lib
            lappend macro_libs -liberty $lib
            break
        }
    }
}

# READ
# Hardened blocks stand as black boxes, so their RTL is parsed for ports only.
set blackboxes {}
foreach block $::env(BLOCKS) {
    lappend blackboxes --blackboxed-module $block
}
read_slang --top [dict get $description top] --keep-hierarchy --ignore-assertions -j $::env(THREADS) {*}$blackboxes \
    {*}[dict get $description files]
hierarchy -check -top [dict get $description top]

# HIERARCHY
# Datapath units above the threshold keep their boundary, so ABC maps each one for delay on its own.
yosys proc
opt_clean
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(KEEP_COST)

# GENERIC SYNTHESIS
# ADDER_MAP names a Yosys adder architecture for the carry chains (+/choices/kogge-stone.v), or is empty
# for the default. State machines keep the RTL's encoding (-nofsm), so that every register of the
# netlist has its RTL counterpart for the proof against the RTL, unless FSM_RECODING is 1.
set extra_map {}
if {[info exists ::env(ADDER_MAP)] && $::env(ADDER_MAP) ne ""} {
    set extra_map [list -extra-map $::env(ADDER_MAP)]
}
set fsm_option -nofsm
if {[info exists ::env(FSM_RECODING)] && $::env(FSM_RECODING) eq "1"} {
    set fsm_option {}
}
synth -top [dict get $description top] -flatten -booth -noabc {*}$fsm_option {*}$extra_map
opt -purge
yosys rename -wire {t:$_*DFF*}

# MAPPING
set dont_use {}
foreach cell {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate*} {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
# ABC maps for delay but adds no buffers, which placement builds by distance.
abc -D $period_ps -liberty $slow_lib {*}$dont_use \
    -script "+strash;dch;map,-B,0.9,-D,$period_ps;topo;stime,-c;upsize,-c,-D,$period_ps;dnsize,-c,-D,$period_ps"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $slow_lib {*}$macro_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
