PART_JSON ?= designs/prf_part.json
PART := $(BUILD)/prf_part

$(PART)/%: export DESIGN = prf_part
$(PART)/%: export DESIGN_JSON = $(PART_JSON)
$(PART)/%: export OUT = $(PART)
$(PART)/%: export SDC = constraints/prf_part.flow.sdc
$(PART)/%: export MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
$(PART)/%: export BLOCKS =
$(PART)/%: export BLOCK_LEFS =
$(PART)/%: export BLOCK_LIBS =

# SYNTHESIS
$(PART)/%: export CORE_PERIOD = 8.333
$(PART)/%: export KEEP_COST = 3000
$(PART)/%: export ADDER_MAP =
# Written out, so that the top's setting does not reach a partition stage that a top target rebuilds.
$(PART)/%: export FSM_RECODING = 0

# FLOORPLAN
$(PART)/%: export UTILIZATION = 0.53
$(PART)/%: export ROUTING_LAYERS = Metal2-Metal5

# ROUTING
# Metal2 is kept far below its tracks, since a crowded Metal2 is what slows detailed routing here.
$(PART)/%: export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# PLACEMENT AND SCAN
$(PART)/%: export PLACE_DENSITY = 0.60
$(PART)/%: export SCAN_CHAINS = clk_core 4
