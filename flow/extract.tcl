source flow/common.tcl
read_db $::env(OUT)/$::env(EXTRACT_INPUT).odb

# PARASITICS
# Extraction drops the router's patches from the wires, so it runs in a session of its own whose
# database is not written back. The slow and fast files scale every capacitance by 1.12 and 0.88.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT)/$::env(EXTRACT_INPUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(OUT)/$::env(EXTRACT_INPUT)_fast.spef
