include = "signoff/prf_part.limits.toml"
design = "designs/prf_part.json"

[vars]
out = "build/prf_part"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# The flow reads the kit macros' LEFs as make copies them into build/macros, with the metal inside each
# pin folded into its gate area, and the database holds those masters.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"

# The top's memories, which the bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/prf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_part.shift.sdc"]

# Every port is registered at its pin, so the partition and the top each take half a cycle in both modes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.1665]
output_ns = [0.0, 4.1665]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Yosys flattens the MAC array's unpacked product array into one vector (product[0][0] to [101]) and
# merges registers that always hold equal values: add_slot with the next bit of multiply_slot, the
# banks' enable and BIST-enable copies, and the score's residual[0] with dot[0] (residual is 16384
# minus the value that dot takes, so the two agree in bit 0 only). The proof finds no partner for these
# names, so what they feed rests on the random runs.
[[retimed]]
registers = ["u_mac_array.product*", "u_mac_array.add_slot*", "u_mac_array.multiply_slot*", "u_bank_store.bank_enable*", "u_bank_store.g_bank*.u_sram.bist_en_q", "u_score.residual[0]"]
reason = "the product array is flattened into one vector and equal registers are merged by synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the top's synchronized core reset, asserted asynchronously and released again through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized reset inactive and the reset pin is held high through the scan test, and the synchronizer flops shift in their chain like the others"

# Power is read over the virus run's steady window, which the bench prints.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
