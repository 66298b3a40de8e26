# Front end partition

export DESIGN_NAME = dma_frontend
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Outline, fixed with the RTL: three SRAMs stacked on each side set the
# height, plus one row that holds the step onto the M4 track grid and the two
# gaps in the stack. The width is the one that 52% utilization gives after
# routing: the width from the netlist's estimate ended at 53.6% (111.672 um of
# core), and 2094 sites (113.076 um) widen it by 1.404 um.
export CORE_AREA           = 1.08 1.08 114.156 141.75
export DIE_AREA            = 0 0 115.236 142.83
export CORE_HEIGHT         = 140.67
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_MARGIN      = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_frontend.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn_partition.tcl

# An SRAM's M4 blockage is wide metal, which must stand 72 nm from any other M4
# shape, the SRAM below and wires at the first pin above included, so the stack
# leaves 72 nm rounded up to the M4 track pitch (96 nm) between macros.
export SRAM_STACK_GAP = 0.072

# Pins and layers: submission wires cross the west column on M6
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_frontend.tcl
export IO_PLACER_H          = M6
export IO_PLACER_V          = M3 M5

# Submission pins spread over the whole west edge, four tracks apart, because
# packed near their flops they crowded M6 over the lower SRAMs
export PLACE_PINS_ARGS      = -min_distance 4 -min_distance_in_tracks
export MAX_ROUTING_LAYER    = M6

# Placement
export PLACE_DENSITY = 0.62
# The tree, hold buffers and the electrical ECO add cells after the spares are
# placed, so the clusters are sized for the routed cell area
export SPARE_AREA_GROWTH = 0.18
export SPARE_CLOCK   = clk
export SPARE_CLUSTER = SDFHx1 SDFHx1 ICGx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 XOR2x2 NAND2x1 NOR2x1
export SCAN_CHAINS   = clk:0,1,2,3

# Electrical ECO
# Setup and hold are repaired again on the extracted wires.
export ECO_TIMING_REPAIR = 1
export ECO_SETUP_MARGIN  = 10
export ECO_HOLD_MARGIN   = 10
export ECO_PASSES        = 3
