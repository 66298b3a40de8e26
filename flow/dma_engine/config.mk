# Engine partition, hardened once and placed four times

export DESIGN_NAME = dma_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Outline: eight lane columns of one SRAM and its pin channel set the width. The
# channels are 6 um wide because 5 um ones overflowed at the foot of the SRAM band
# in the first global route. The outline is fixed at the one that 47% utilization
# gave at RTL freeze (117.072 x 168.21 um), since the height from the netlist's
# estimate follows every change of the RTL.
export SRAM_WIDTH          = 8.36
export SRAM_CHANNEL        = 6.0
export CORE_AREA           = 1.08 1.08 115.992 167.13
export DIE_AREA            = 0 0 117.072 168.21
export CORE_WIDTH          = 114.88
export OUTLINE_UTILIZATION = 0.47
export OUTLINE_MARGIN      = 1.08
export MACRO_ROWS_HALO_X   = $(SRAM_CHANNEL)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_engine.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn_partition.tcl

# Pins and layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_engine.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5
export MAX_ROUTING_LAYER    = M6

# Placement
export PLACE_DENSITY = 0.62
# The tree, hold buffers and the electrical ECO add cells after the spares are
# placed, so the clusters are sized for the routed cell area
export SPARE_AREA_GROWTH = 0.16
export SPARE_CLOCK   = clk
export SPARE_CLUSTER = SDFHx1 SDFHx1 ICGx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 XOR2x2 NAND2x1 NOR2x1
export SCAN_CHAINS   = clk:0,1,2,3

# Routing: a strip of four rows under the SRAM band and its channels is kept
# free of cells
export SRAM_FOOT_KEEPOUT = 1.08

# The register file's pins are 24 nm squares 24 nm from its supply rails on
# M4, so a via dropped onto one breaks spacing to the rail. M5 is kept clear
# along the pin edge, and the pins are entered along M4.
export SRAM_PIN_EDGE_BLOCKAGE = M5

# Electrical ECO
# Setup and hold are repaired again on the extracted wires.
export ECO_TIMING_REPAIR = 1
export ECO_SETUP_MARGIN  = 10
export ECO_HOLD_MARGIN   = 10
export ECO_PASSES        = 3
