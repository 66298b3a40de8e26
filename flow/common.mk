# Flow settings common to every level, read by OpenROAD-flow-scripts ahead of the platform

export PLATFORM     = asap7
export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries: LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
# The typical corner serves only the hand-off views that power analysis reads
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(or $(MACRO_TYP_LIBS),$(MACRO_SLOW_LIBS))
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# Synthesis result and constraints of the project's own synthesis
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/after_floorplan.tcl
export OUTLINE_GROWTH     = 0.10
export SRAM_HOLD_BUFFERS  = 2
export TIE_SEPARATION     = 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MACRO_PLACE_HALO   = 1 1

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/after_detail_place.tcl
export PLACE_SETUP_MARGIN     = 0

# Spares
export SPARE_AREA_SHARE = 0.02
export SPARE_DISTANCE   = 20

# Routing layers: signals start at M2 so that M1 holds only cell pins and rails
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Repair after the tree
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 20
export SKIP_REPORT_METRICS = 1

# Slews are judged on extracted wires, which run longer than the estimates
# that repair sees, so design repair after the tree keeps 30% of each limit
# in hand
export SLEW_MARGIN = 30

# Clock tree
# The tree is built from LVT buffers only. TREE_LIMITS bounds its skew and
# slew, so that the port registers stay near the mean arrival that the port
# budgets count from.
export PRE_CTS_TCL            = $(FLOW_DIR)/before_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/after_cts.tcl
export CLOCK_TREE_SDC         = $(FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -repair_clock_nets $(TREE_LIMITS) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl

# Finishing
# The register file ships with no layout, so the merge takes it as empty.
export GDS_ALLOW_EMPTY = fake.*
