# Top level: five hardened partitions in a row over a strip of top logic

export DESIGN_NAME = dma_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partitions by the abstracts, timing views and layouts of their routed hand-off
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/handoff
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/dma_engine/dma_engine.lef \
                         $(PARTITION_VIEWS)/dma_frontend/dma_frontend.lef
export MACRO_SLOW_LIBS = $(PARTITION_VIEWS)/dma_engine/dma_engine_slow.lib \
                         $(PARTITION_VIEWS)/dma_frontend/dma_frontend_slow.lib
export MACRO_FAST_LIBS = $(PARTITION_VIEWS)/dma_engine/dma_engine_fast.lib \
                         $(PARTITION_VIEWS)/dma_frontend/dma_frontend_fast.lib
export MACRO_TYP_LIBS  = $(PARTITION_VIEWS)/dma_engine/dma_engine_typ.lib \
                         $(PARTITION_VIEWS)/dma_frontend/dma_frontend_typ.lib
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/dma_engine/dma_engine.gds \
                         $(PARTITION_VIEWS)/dma_frontend/dma_frontend.gds

# Outline: the strip is sized by the wires that run along it, the channels by the
# specification's limit of 12 um. A strip of 65 um overflowed badly under u_engine1
# and u_engine2 in the first global route, and 105 um was the height from which a
# taller strip gained little.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline_top.tcl
export TOP_STRIP_HEIGHT    = 105.0
export TOP_CHANNEL         = 8.0
export TOP_WEST_CHANNEL    = 8.0
export TOP_NORTH_MARGIN    = 2.0
export OUTLINE_MARGIN      = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/m7_reserve.tcl
export M7_STRAP_PITCH      = 10.8
export M7_STRAP_OFFSET     = 2.0

# Pins and layers
# Every signal pin is fixed where the pin table puts it, so the pin placer
# moves none. The table is written by scripts/pin_places.py.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_top.tcl
export PIN_PLACES           = $(FLOW_DIR)/dma_top/pin_places.tsv
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M3 M5
export MAX_ROUTING_LAYER    = M7

# Placement
export PLACE_DENSITY         = 0.30
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc_top.tcl
# The nets on which B0's respin makes its changes (flow/b0_respin.tcl)
export KEEP_NETS = u_write_arbiter.engine0_write_request u_write_arbiter.engine1_write_request \
                   u_write_arbiter.engine2_write_request u_write_arbiter.engine3_write_request \
                   u_write_arbiter.write_pointer_update u_write_arbiter.wrreq_hint_next \
                   u_register_block.control_write
export SPARE_CLOCK   = clk
# The top's cell area grows by a third to a half after the clusters are placed,
# most of it hold buffers and the slew repair of global route's long wires. The
# clusters that the 20 um grid needs hold the 2% in gates, so each cluster
# carries about as many gates as a partition's but only one flop.
export SPARE_AREA_GROWTH = 0.45
export SPARE_CLUSTER = SDFHx1 ICGx1 NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x2 NAND2x1 NOR2x1 INVx1
export SCAN_CHAINS   = clk:20 regclk:21
export SCAN_NOT_LAST = stage1

# Electrical ECO: hold buffers that the extracted layout shows to be needless
# on failing setup paths are removed
export ECO_HOLD_RELEASE = 1
# and setup and hold are repaired again on the extracted wires
export ECO_TIMING_REPAIR = 1
export ECO_SETUP_MARGIN  = 10
export ECO_HOLD_MARGIN   = 10

export ECO_PASSES        = 3
# A wire to one load longer than this gets a repeater at its middle in the ECO
export ECO_REPEAT_DISTANCE = 100
