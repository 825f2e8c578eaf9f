`verilator_config

// TRACING
// The macro arrays are left out of the trace. The bench and the harness must stay traced, because the
// top is inlined into them and its cells then take the tracing of those files.
tracing_off -file "*/sg13g2_sram/verilog/*"
