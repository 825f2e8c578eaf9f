TOP_JSON ?= designs/prf_top.json
TOP := $(BUILD)/prf_top

$(TOP)/%: export DESIGN = prf_top
$(TOP)/%: export DESIGN_JSON = $(TOP_JSON)
$(TOP)/%: export OUT = $(TOP)
$(TOP)/%: export SDC = constraints/prf_top.flow.sdc
$(TOP)/%: export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
$(TOP)/%: export BLOCKS = prf_part
$(TOP)/%: export BLOCK_LIBS = $(PART)/prf_part_slow.lib $(PART)/prf_part_fast.lib

# SYNTHESIS
# Kogge-Stone carry chains take the solver's 88-bit adders and the Booth multipliers' final adds from
# -1.38 to -0.44 ns at placement, for 2,700 more cells.
$(TOP)/%: export CORE_PERIOD = 8.333
$(TOP)/%: export KEEP_COST = 3000
$(TOP)/%: export ADDER_MAP = +/choices/kogge-stone.v
# The pass controller's state decode lies on the path from grad_valid, which a one-hot state register
# takes from -0.60 to -0.20 ns at placement, so the top lets Yosys recode its state machines.
$(TOP)/%: export FSM_RECODING = 1

# FLOORPLAN
$(TOP)/%: export BLOCK_LEFS = $(PART)/prf_part.lef
$(TOP)/%: export ROUTING_LAYERS = Metal2-Metal5

# ROUTING
# The wafer-map bus takes 256 vertical tracks along the corridor on Metal2 and Metal4, which the
# partition's Metal2 setting would leave short at the stage flops.
$(TOP)/%: export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
$(TOP)/%: export SCAN_CHAINS = clk_core 16 clk_ahb 4

# PLACEMENT
$(TOP)/%: export PLACE_DENSITY = 0.60
