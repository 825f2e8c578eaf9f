# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 0.40 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

# GRADIENT LINK
set_input_delay {*}$core_edge -max 3.3 [get_ports {grad_valid grad_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {grad_valid grad_data[*]}]
set_output_delay {*}$core_edge -max 3.3 [get_ports grad_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports grad_ready]

# WAFER-MAP BUS
set_input_delay {*}$core_edge -max 4.6 [get_ports {wmap_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {wmap_in[*]}]
set_output_delay {*}$core_edge -max 4.6 [get_ports {wmap_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {wmap_out[*]}]

# AHB-LITE AND INTERRUPT
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq_done}]
set_input_delay {*}$ahb_edge -max 6.0 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 6.0 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 15 shift on clk_core and 16 to 19 on clk_ahb. The shift enable is timed on clk_core, and
# its paths into the AHB flops fall under the crossing bound below. Each mode's file sets the share of
# the cycle that the scan ports take (scan_share).
set_input_delay {*}$core_edge -max [expr {$core_period * $scan_share}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 16} {
        set edge $core_edge
        set budget [expr {$core_period * $scan_share}]
    } else {
        set edge $ahb_edge
        set budget [expr {$ahb_period * $scan_share}]
    }
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both resets are asserted asynchronously and released through two-flop synchronizers, so their paths
# are bounded to half a core cycle instead of being timed to an edge, and have no hold check.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# CLOCK-DOMAIN CROSSINGS
# clk_core and clk_ahb are asynchronous. The bridge, its link flags and irq_done cross through two-flop
# synchronizers, and the request and response words are held until the far side has seen the
# synchronized strobe. Each crossing is bounded to one core cycle, well inside the two-flop latency, and
# has no hold check between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
