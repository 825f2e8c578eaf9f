include = "signoff/prf_top.limits.toml"
design = "designs/prf_top.json"
patience = 3

[vars]
out = "build/prf_top"
part = "build/prf_part"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# The flow reads the kit macros' LEFs as make copies them into build/macros, with the metal inside each
# pin folded into its gate area, and the database holds those masters.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "build/macros/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"

[[macro]]
name = "prf_part"
lef = "$part/prf_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/prf_part_slow.lib", typical = "$part/prf_part_typ.lib", fast = "$part/prf_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/prf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave accepts SEQ and NONSEQ transfers alike, so HTRANS[1] alone qualifies a transfer and synthesis drops HTRANS[0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["ahb_hrdata", "ahb_hreadyout", "ahb_hresp", "u_ahb_slave.phase_valid"]
modes = ["func"]
reason = "the AHB data-phase registers take rst_ahb_n itself, so that a transfer whose address phase falls in the two cycles in which the synchronizer still holds the AHB logic in reset is held with HREADYOUT low and served afterwards (specification, AHB reset alone); AHB-Lite releases HRESETn synchronously to HCLK, and the release is bounded by the reset's maximum delay in the SDC"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized resets inactive and both reset pins are held high through the scan test, and the synchronizer flops shift in their chains like the others"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_req", "ahb_up", "ahb_seen_down", "bridge_ack", "core_up", "core_seen_down", "irq_level"]
reason = "the bridge handshake, the link state of each end and the interrupt level, each bit through a two-flop synchronizer; synthesis names these registers by the top's nets that they drive"

[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_addr", "bridge_wdata", "bridge_size_ok", "bridge_rdata", "bridge_err"]
reason = "request and response words are held while req or ack is high, and read only once its synchronized copy has risen"

# The scan ports take a quarter of their chain's clock cycle in functional mode, where they are static,
# and half a shift cycle in shift mode; the other ports keep their functional budgets in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.08325]
output_ns = [0.0, 2.08325]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "grad_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wmap_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Power is read over the virus run's steady window, which the bench prints.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# Supply enters at the six taps of each rail, at 1/6, 1/2 and 5/6 of the die width on the south and north
# edges, each fed at three points across its 48 um trunk. The points are those of the 3,809.64 x 2,849.64 um
# die and move with it.
sources.VDD = [
    ["TopMetal2", 592.44, 5.00], ["TopMetal2", 608.44, 5.00], ["TopMetal2", 624.44, 5.00],
    ["TopMetal2", 592.44, 2844.64], ["TopMetal2", 608.44, 2844.64], ["TopMetal2", 624.44, 2844.64],
    ["TopMetal2", 1862.32, 5.00], ["TopMetal2", 1878.32, 5.00], ["TopMetal2", 1894.32, 5.00],
    ["TopMetal2", 1862.32, 2844.64], ["TopMetal2", 1878.32, 2844.64], ["TopMetal2", 1894.32, 2844.64],
    ["TopMetal2", 3132.20, 5.00], ["TopMetal2", 3148.20, 5.00], ["TopMetal2", 3164.20, 5.00],
    ["TopMetal2", 3132.20, 2844.64], ["TopMetal2", 3148.20, 2844.64], ["TopMetal2", 3164.20, 2844.64],
]
sources.VSS = [
    ["TopMetal2", 645.44, 5.00], ["TopMetal2", 661.44, 5.00], ["TopMetal2", 677.44, 5.00],
    ["TopMetal2", 645.44, 2844.64], ["TopMetal2", 661.44, 2844.64], ["TopMetal2", 677.44, 2844.64],
    ["TopMetal2", 1915.32, 5.00], ["TopMetal2", 1931.32, 5.00], ["TopMetal2", 1947.32, 5.00],
    ["TopMetal2", 1915.32, 2844.64], ["TopMetal2", 1931.32, 2844.64], ["TopMetal2", 1947.32, 2844.64],
    ["TopMetal2", 3185.20, 5.00], ["TopMetal2", 3201.20, 5.00], ["TopMetal2", 3217.20, 5.00],
    ["TopMetal2", 3185.20, 2844.64], ["TopMetal2", 3201.20, 2844.64], ["TopMetal2", 3217.20, 2844.64],
]
