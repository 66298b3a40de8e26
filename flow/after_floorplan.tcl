source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/sram_ties.tcl
source $::env(FLOW_DIR)/place_regions.tcl
